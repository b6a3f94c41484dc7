# Speed grade 1 GHz: wgacc_part_1g and wgacc_1g, built beside the released levels
#
# The grade's sources are the released RTL and benches with the ECO 1 patches and then the
# grade's own, in a copy under $(GRADE_SRC). That copy is a project root of its own for the
# benches, and its build/wgacc and build/wgacc_part are the 1 GHz levels' folders.

GRADE := $(BUILD)/wgacc_1g
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := eco/rtl.patch eco/bench.patch grade1g/rtl.patch grade1g/bench.patch
GRADE_COPIED := rtl tb sim tools model designs

$(GRADE)/stamps/sources: STAMP_SETTINGS = $(GRADE_COPIED)
$(GRADE)/stamps/sources: $(GRADE_PATCHES) $(shell git ls-files $(GRADE_COPIED) 2>/dev/null) FORCE
	$(stamp)

$(GRADE_SRC)/applied: $(GRADE)/stamps/sources
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/build
	cp -r $(GRADE_COPIED) $(GRADE_SRC)/
	$(foreach patch,$(GRADE_PATCHES),patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch -s < $(patch);)
	ln -s ../.. $(GRADE_SRC)/build/wgacc
	ln -s $(abspath $(BUILD))/wgacc_part_1g $(GRADE_SRC)/build/wgacc_part
	touch $@

.PHONY: grade1g-sources
grade1g-sources: $(GRADE_SRC)/applied

include flow/wgacc_part_1g/libraries.mk flow/wgacc_1g/libraries.mk

# partition
PART_1G_VIEW := $(BUILD)/wgacc_part_1g/abstract/wgacc_part_1g
wgacc_part_1g_TOP := wgacc_part
wgacc_part_1g_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(wgacc_part_RTL))
wgacc_part_1g_MACROS := $(wgacc_part_MACROS)
wgacc_part_1g_FLOW_INPUTS := $(wildcard flow/wgacc_part/*.tcl)

# top, from the ECO 1 RTL, with the grade's partition as a black box until its views exist
wgacc_1g_TOP := wgacc
wgacc_1g_MACROS := $(wgacc_MACROS)
wgacc_1g_BLACKBOXES := $(if $(wildcard $(PART_1G_VIEW)_slow.lib),,wgacc_part)
wgacc_1g_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(filter-out $(wgacc_part_RTL),$(wildcard rtl/*.sv)) \
  rtl/wgacc_pkg.sv rtl/wgacc_clock_gate.sv rtl/wgacc_drain_monitor.sv $(if $(wgacc_1g_BLACKBOXES),rtl/wgacc_part.sv))
wgacc_1g_VIEWS := $(if $(wgacc_1g_BLACKBOXES),,$(PART_1G_VIEW).lef)
wgacc_1g_VIEW_LIBERTY := $(if $(wgacc_1g_BLACKBOXES),,$(PART_1G_VIEW)_slow.lib)
wgacc_1g_FAST_VIEW_LIBERTY := $(if $(wgacc_1g_BLACKBOXES),,$(PART_1G_VIEW)_fast.lib)
wgacc_1g_GDS := $(BUILD)/wgacc_part_1g/final.gds
wgacc_1g_FLOW_INPUTS := $(wildcard flow/wgacc/*.tcl)

GRADE_LEVELS := wgacc_part_1g wgacc_1g
ECO_LEVELS += $(GRADE_LEVELS)
POWER_LEVELS += $(GRADE_LEVELS)

$(sort $(wgacc_part_1g_RTL) $(wgacc_1g_RTL)): $(GRADE_SRC)/applied ;

$(foreach level,$(GRADE_LEVELS),$(eval $(call synthesis,$(level))))
$(foreach level,$(GRADE_LEVELS),$(eval $(call layout_level,$(level))))
$(eval $(call partition_views,wgacc_part_1g,$(PART_1G_VIEW)))

.PHONY: part-1g top-1g abstract-1g layout-part-1g layout-1g
part-1g: $(BUILD)/wgacc_part_1g/reports/timing.txt $(BUILD)/wgacc_part_1g/placed.def
abstract-1g: $(PART_1G_VIEW)_fast.lib $(PART_1G_VIEW)_typical.lib
layout-part-1g: $(BUILD)/wgacc_part_1g/final.gds abstract-1g

# The top reads the partition's views, so it runs in a second call that sees them.
top-1g: abstract-1g
	$(MAKE) $(BUILD)/wgacc_1g/reports/timing.txt $(BUILD)/wgacc_1g/placed.def
layout-1g: layout-part-1g
	$(MAKE) $(BUILD)/wgacc_1g/final.gds
layout: layout-1g

# Hand-off views of the grade, in folders of their own and named by level: the top's abstract,
# one corner a session with the grade's partition views of the same corner, then the views of
# both levels as the released levels' are made.
TOP_1G_VIEW := $(BUILD)/wgacc_1g/abstract/wgacc_1g
wgacc_part_1g_ABSTRACT := $(PART_1G_VIEW)
wgacc_1g_ABSTRACT := $(TOP_1G_VIEW)
TOP_1G_ROUTED := $(call routed,wgacc_1g).odb
top_1g_corner_liberty = $(LIB_DIR)/fakeram_256x128.lib $(PART_1G_VIEW)_$(1).lib
$(eval $(call layout_stage,wgacc_1g,abstract,$(TOP_1G_ROUTED),$(TOP_1G_VIEW)_slow.lib))
$(TOP_1G_VIEW)_fast.lib: $(TOP_1G_VIEW)_slow.lib
	$(call stage_env,wgacc_1g,abstract,$(TOP_1G_ROUTED)) LIBERTY="$(call level_ff,wgacc_1g)" \
	  MACRO_LIBERTY="$(call top_1g_corner_liberty,fast)" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(BUILD)/wgacc_1g/logs/abstract_fast.log 2>&1
$(TOP_1G_VIEW)_typical.lib: $(TOP_1G_VIEW)_slow.lib
	$(call stage_env,wgacc_1g,abstract,$(TOP_1G_ROUTED)) LIBERTY="$(call level_tt,wgacc_1g)" \
	  MACRO_LIBERTY="$(call top_1g_corner_liberty,typical)" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(BUILD)/wgacc_1g/logs/abstract_typical.log 2>&1

$(foreach level,$(GRADE_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff,$(level),$(mode)))))
$(foreach level,$(GRADE_LEVELS),$(eval $(call level_views,$(level))))
view-files: $(foreach level,$(GRADE_LEVELS),$(VIEWS)/$(level)/files.txt) $(VIEWS)/wgacc_1g/released_lef.txt

# A drop-in part: the grade's top LEF has the released top's outline and pins.
$(VIEWS)/wgacc_1g/released_lef.txt: $(VIEWS)/wgacc_1g/files.txt $(VIEWS)/wgacc/files.txt scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS)/wgacc/wgacc.lef $(VIEWS)/wgacc_1g/wgacc_1g.lef > $@.log 2>&1 || \
	  { cat $@.log; exit 1; }
	mv $@.log $@
	@cat $@
VIEW_SOURCES += $(foreach level,$(GRADE_LEVELS),--source $(level)=$(call routed,$(level)).odb)

# Sign-off of both levels and the project's own checks, run from the grade's source root, whose
# build/ folders are the grade's levels: scan flush, four-state reset and latency on the final
# netlists, latency on the RTL, the tile drained crossing at the grade's periods, hold buffers by
# class, the analysis across both levels and the static drop of each rail summed over both levels
# from their sign-off reports.
SIGNOFF_LEVELS += $(GRADE_LEVELS)
OWN_CHECKS += own-checks-1g
GRADE_ANALYSIS := $(GRADE)/analysis
GRADE_ANALYSIS_SETTINGS := ANALYSIS_TOP=wgacc_1g ANALYSIS_PART=wgacc_part_1g ANALYSIS_LEVELS="$(GRADE_LEVELS)" \
  ANALYSIS_TOP_CONSTRAINTS=wgacc_1g ANALYSIS_TOP_VIEW=wgacc_1g PART_LIBERTY_DIR=$(BUILD)/wgacc_part_1g/abstract \
  ANALYSIS=$(GRADE_ANALYSIS) BUS_PLAN=$(GRADE_ANALYSIS)/bus_plan.rst ANALYSIS_LATENCY=$(GRADE)/latency_netlist.log

.PHONY: own-checks-1g analysis-1g crossing-1g crossing-1g-rtl
own-checks-1g: layout-1g
	status=0; \
	for link in $(GRADE_SRC)/build/wgacc $(GRADE_SRC)/build/wgacc_part; do echo "$$link -> $$(readlink -f $$link)"; done; \
	$(GRADE_SRC)/tb/scan/run.sh --stage final > $(GRADE)/scan.log 2>&1 || status=1; tail -n 1 $(GRADE)/scan.log; \
	$(GRADE_SRC)/tb/xprop/run.sh --netlist final > $(GRADE)/xprop.log 2>&1 || status=1; tail -n 1 $(GRADE)/xprop.log; \
	$(GRADE_SRC)/tb/latency/run.sh > $(GRADE)/latency.log 2>&1 || status=1; tail -n 1 $(GRADE)/latency.log; \
	$(GRADE_SRC)/tb/latency/run_netlist.sh > $(GRADE)/latency_netlist.log 2>&1 || status=1; \
	tail -n 1 $(GRADE)/latency_netlist.log; \
	$(MAKE) crossing-1g > $(GRADE)/crossing.log 2>&1 || status=1; tail -n 1 $(GRADE)/crossing.log; \
	$(MAKE) hold-buffers HOLD_LEVELS="wgacc_part wgacc $(GRADE_LEVELS)" > $(GRADE)/hold_buffers.log 2>&1 || status=1; \
	grep -h '^total' $(foreach level,wgacc_part wgacc $(GRADE_LEVELS),$(BUILD)/$(level)/reports/hold_buffers.txt); \
	$(MAKE) analysis-1g > $(GRADE)/analysis.log 2>&1 || status=1; tail -n 1 $(GRADE)/analysis.log; \
	python3 scripts/ir_sums.py --partition $(BUILD)/signoff/wgacc_part_1g/report.json \
	  --top $(BUILD)/signoff/wgacc_1g/report.json > $(GRADE)/ir_sums.log 2>&1 || status=1; tail -n 1 $(GRADE)/ir_sums.log; \
	exit $$status

crossing-1g-rtl: $(GRADE_SRC)/applied
	CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS="crossing link_pulse link_line" OUT=$(GRADE)/crossing \
	  eco/tests/crossing/run.sh $(GRADE_SRC)/rtl

crossing-1g: crossing-1g-rtl
	CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS="link_pulse link_line" NETLIST=$(GRADE)/final.v \
	  PART_NETLIST=$(BUILD)/wgacc_part_1g/final.v OUT=$(GRADE)/crossing_netlist eco/tests/crossing/run.sh $(GRADE_SRC)/rtl

analysis-1g:
	$(MAKE) analysis $(GRADE_ANALYSIS_SETTINGS)

# placement pictures of both levels of the grade
pictures-1g:
	@mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/wgacc_part_1g/final.def --width 700 \
	  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,wgacc_part_1g) $(LEF_DIR)/fakeregfile_128x64.lef $(PART_1G_VIEW).lef,--lef $(lef)) \
	  --output $(PICTURES)/wgacc_part_1g.png > $(PICTURES)/wgacc_part_1g.log 2>&1
	$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/wgacc_1g/final.def --width 1600 \
	  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,wgacc_1g) $(LEF_DIR)/fakeram_256x128.lef $(PART_1G_VIEW).lef,--lef $(lef)) \
	  --output $(PICTURES)/wgacc_1g.png > $(PICTURES)/wgacc_1g.log 2>&1
pictures: pictures-1g

# sign-off's early checks of the grade: the partition's placed DEF, and the top's placed DEF or,
# until the top is placed, its synthesis
.PHONY: early-1g
early-1g: $(BUILD)/wgacc_part_1g/placed.def $(BUILD)/wgacc_1g/synth.v
	signoff run signoff/wgacc_part_1g.toml --early $(BUILD)/wgacc_part_1g/placed.def
	signoff run signoff/wgacc_1g.toml --early \
	  $(if $(wildcard $(BUILD)/wgacc_1g/placed.def),$(BUILD)/wgacc_1g/placed.def,$(BUILD)/wgacc_1g/synth.v)
