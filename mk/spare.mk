# Spare-cell base of the 1 GHz grade: wgacc_part_1g_spare and wgacc_1g_spare, built beside it
#
# The sources are the grade's, with the spare bench patch, in a copy under $(SPARE_SRC). That copy
# is a project root of its own for the benches, and its build/wgacc and build/wgacc_part are the
# spare levels' folders.

SPARE := $(BUILD)/wgacc_1g_spare
SPARE_SRC := $(SPARE)/src
SPARE_PATCHES := $(GRADE_PATCHES) spare/bench.patch

$(SPARE)/stamps/sources: STAMP_SETTINGS = $(GRADE_COPIED)
$(SPARE)/stamps/sources: $(SPARE_PATCHES) $(shell git ls-files $(GRADE_COPIED) 2>/dev/null) FORCE
	$(stamp)

$(SPARE_SRC)/applied: $(SPARE)/stamps/sources
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)/build
	cp -r $(GRADE_COPIED) $(SPARE_SRC)/
	$(foreach patch,$(SPARE_PATCHES),patch -d $(SPARE_SRC) -p1 --no-backup-if-mismatch -s < $(patch);)
	ln -s ../.. $(SPARE_SRC)/build/wgacc
	ln -s $(abspath $(BUILD))/wgacc_part_1g_spare $(SPARE_SRC)/build/wgacc_part
	touch $@

.PHONY: spare-sources
spare-sources: $(SPARE_SRC)/applied

include flow/wgacc_part_1g_spare/libraries.mk flow/wgacc_1g_spare/libraries.mk

# The groups' places come from the grade's placement of the same netlist, before the layout of
# the spare level starts.
SPARE_PLAN_LEF = $(TECH_LEF) $(call level_cell_lef,$(1)) $(foreach m,$(wgacc_part_MACROS) $(wgacc_MACROS),$(LEF_DIR)/$(m).lef)
$(BUILD)/wgacc_part_1g_spare/spare_plan.tcl: $(BUILD)/wgacc_part_1g/placed.def scripts/spare_plan.py scripts/units.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $< $(foreach lef,$(call SPARE_PLAN_LEF,wgacc_part_1g),--lef $(lef)) \
	  --output $@ > $(@D)/spare_plan.log 2>&1 || { cat $(@D)/spare_plan.log; exit 1; }
	@sed -n 2p $@
$(BUILD)/wgacc_1g_spare/spare_plan.tcl: $(BUILD)/wgacc_1g/placed.def scripts/spare_plan.py scripts/units.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $< $(foreach lef,$(call SPARE_PLAN_LEF,wgacc_1g) $(PART_1G_VIEW).lef,--lef $(lef)) \
	  --west-of wgacc_part --links ingress_ready,egress_valid --reset 'u_reset_control\.' --hclk \
	  --output $@ > $(@D)/spare_plan.log 2>&1 || { cat $(@D)/spare_plan.log; exit 1; }
	@sed -n 2p $@

# partition
PART_SPARE_VIEW := $(BUILD)/wgacc_part_1g_spare/abstract/wgacc_part_1g_spare
wgacc_part_1g_spare_TOP := wgacc_part
wgacc_part_1g_spare_RTL := $(patsubst rtl/%,$(SPARE_SRC)/rtl/%,$(wgacc_part_RTL))
wgacc_part_1g_spare_MACROS := $(wgacc_part_MACROS)
wgacc_part_1g_spare_FLOW_INPUTS := $(wildcard flow/wgacc_part/*.tcl flow/wgacc_part_1g/*.tcl) flow/spares.tcl \
  $(BUILD)/wgacc_part_1g_spare/spare_plan.tcl

# top, with the spare partition as a black box until its views exist
wgacc_1g_spare_TOP := wgacc
wgacc_1g_spare_MACROS := $(wgacc_MACROS)
wgacc_1g_spare_BLACKBOXES := $(if $(wildcard $(PART_SPARE_VIEW)_slow.lib),,wgacc_part)
wgacc_1g_spare_RTL := $(patsubst rtl/%,$(SPARE_SRC)/rtl/%,$(filter-out $(wgacc_part_RTL),$(wildcard rtl/*.sv)) \
  rtl/wgacc_pkg.sv rtl/wgacc_clock_gate.sv rtl/wgacc_drain_monitor.sv $(if $(wgacc_1g_spare_BLACKBOXES),rtl/wgacc_part.sv))
wgacc_1g_spare_VIEWS := $(if $(wgacc_1g_spare_BLACKBOXES),,$(PART_SPARE_VIEW).lef)
wgacc_1g_spare_VIEW_LIBERTY := $(if $(wgacc_1g_spare_BLACKBOXES),,$(PART_SPARE_VIEW)_slow.lib)
wgacc_1g_spare_FAST_VIEW_LIBERTY := $(if $(wgacc_1g_spare_BLACKBOXES),,$(PART_SPARE_VIEW)_fast.lib)
wgacc_1g_spare_GDS := $(BUILD)/wgacc_part_1g_spare/final.gds
wgacc_1g_spare_FLOW_INPUTS := $(wildcard flow/wgacc/*.tcl flow/wgacc_1g/*.tcl) flow/spares.tcl \
  $(BUILD)/wgacc_1g_spare/spare_plan.tcl

SPARE_LEVELS := wgacc_part_1g_spare wgacc_1g_spare
ECO_LEVELS += $(SPARE_LEVELS)
POWER_LEVELS += $(SPARE_LEVELS)

$(sort $(wgacc_part_1g_spare_RTL) $(wgacc_1g_spare_RTL)): $(SPARE_SRC)/applied ;

$(foreach level,$(SPARE_LEVELS),$(eval $(call synthesis,$(level))))
$(foreach level,$(SPARE_LEVELS),$(eval $(call layout_level,$(level))))
$(eval $(call partition_views,wgacc_part_1g_spare,$(PART_SPARE_VIEW)))

.PHONY: part-spare top-spare abstract-spare layout-part-spare layout-spare
part-spare: $(BUILD)/wgacc_part_1g_spare/reports/timing.txt $(BUILD)/wgacc_part_1g_spare/placed.def
abstract-spare: $(PART_SPARE_VIEW)_fast.lib $(PART_SPARE_VIEW)_typical.lib
layout-part-spare: $(BUILD)/wgacc_part_1g_spare/final.gds abstract-spare

# The top reads the partition's views, so it runs in a second call that sees them.
top-spare: abstract-spare
	$(MAKE) $(BUILD)/wgacc_1g_spare/reports/timing.txt $(BUILD)/wgacc_1g_spare/placed.def
layout-spare: layout-part-spare layout-1g
	$(MAKE) $(BUILD)/wgacc_1g_spare/final.gds
layout: layout-spare

# hand-off views, as the grade's
TOP_SPARE_VIEW := $(BUILD)/wgacc_1g_spare/abstract/wgacc_1g_spare
wgacc_part_1g_spare_ABSTRACT := $(PART_SPARE_VIEW)
wgacc_1g_spare_ABSTRACT := $(TOP_SPARE_VIEW)
TOP_SPARE_ROUTED := $(call routed,wgacc_1g_spare).odb
top_spare_corner_liberty = $(LIB_DIR)/fakeram_256x128.lib $(PART_SPARE_VIEW)_$(1).lib
$(eval $(call layout_stage,wgacc_1g_spare,abstract,$(TOP_SPARE_ROUTED),$(TOP_SPARE_VIEW)_slow.lib))
$(TOP_SPARE_VIEW)_fast.lib: $(TOP_SPARE_VIEW)_slow.lib
	$(call stage_env,wgacc_1g_spare,abstract,$(TOP_SPARE_ROUTED)) LIBERTY="$(call level_ff,wgacc_1g_spare)" \
	  MACRO_LIBERTY="$(call top_spare_corner_liberty,fast)" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(BUILD)/wgacc_1g_spare/logs/abstract_fast.log 2>&1
$(TOP_SPARE_VIEW)_typical.lib: $(TOP_SPARE_VIEW)_slow.lib
	$(call stage_env,wgacc_1g_spare,abstract,$(TOP_SPARE_ROUTED)) LIBERTY="$(call level_tt,wgacc_1g_spare)" \
	  MACRO_LIBERTY="$(call top_spare_corner_liberty,typical)" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(BUILD)/wgacc_1g_spare/logs/abstract_typical.log 2>&1

$(foreach level,$(SPARE_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff,$(level),$(mode)))))
$(foreach level,$(SPARE_LEVELS),$(eval $(call level_views,$(level))))
view-files: $(foreach level,$(SPARE_LEVELS),$(VIEWS)/$(level)/files.txt) $(VIEWS)/wgacc_1g_spare/released_lef.txt

# A drop-in part: the spare top's LEF has the released top's outline and pins.
$(VIEWS)/wgacc_1g_spare/released_lef.txt: $(VIEWS)/wgacc_1g_spare/files.txt $(VIEWS)/wgacc/files.txt scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS)/wgacc/wgacc.lef $(VIEWS)/wgacc_1g_spare/wgacc_1g_spare.lef > $@.log 2>&1 || \
	  { cat $@.log; exit 1; }
	mv $@.log $@
	@cat $@
VIEW_SOURCES += $(foreach level,$(SPARE_LEVELS),--source $(level)=$(call routed,$(level)).odb)

# The spare report of each level: groups, cells, ties, clocks and reach.
SPARE_REPORT_LEF = $(TECH_LEF) $(call level_cell_lef,$(1)) $(foreach m,$($(1)_MACROS),$(LEF_DIR)/$(m).lef) $($(1)_VIEWS)
SPARE_CHECK_wgacc_1g_spare := --west-of wgacc_part --links ingress_ready,egress_valid --reset-unit 'u_reset_control\.'
define spare_report
$(BUILD)/$(1)/reports/spares.txt: $(2) scripts/spares.py scripts/units.py FORCE
	@mkdir -p $$(@D)
	python3 scripts/spares.py --level $$($(1)_TOP) --def $(2) $$(foreach lef,$$(call SPARE_REPORT_LEF,$(1)),--lef $$(lef)) \
	  $$(SPARE_CHECK_$(1)) $(3) --output $$@ > $(BUILD)/$(1)/logs/spares.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/spares.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/spares.log
endef
$(eval $(call spare_report,wgacc_part_1g_spare,$(BUILD)/wgacc_part_1g_spare/final.def))
$(eval $(call spare_report,wgacc_1g_spare,$(BUILD)/wgacc_1g_spare/final.def))
.PHONY: spares
spares: $(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/reports/spares.txt)

# Sign-off of both levels and the project's own checks from the spare source root: scan flush,
# four-state reset and latency on the final netlists, latency on the RTL, the crossing bench at
# the grade's periods, the spare report, hold buffers by class, the analysis across both levels
# and the static drop of each rail summed over both levels.
SIGNOFF_LEVELS += $(SPARE_LEVELS)
OWN_CHECKS += own-checks-spare
SPARE_ANALYSIS := $(SPARE)/analysis
SPARE_ANALYSIS_SETTINGS := ANALYSIS_TOP=wgacc_1g_spare ANALYSIS_PART=wgacc_part_1g_spare \
  ANALYSIS_LEVELS="$(SPARE_LEVELS)" ANALYSIS_TOP_CONSTRAINTS=wgacc_1g_spare ANALYSIS_TOP_VIEW=wgacc_1g_spare \
  PART_LIBERTY_DIR=$(BUILD)/wgacc_part_1g_spare/abstract ANALYSIS=$(SPARE_ANALYSIS) \
  BUS_PLAN=$(SPARE_ANALYSIS)/bus_plan.rst ANALYSIS_LATENCY=$(SPARE)/latency_netlist.log

.PHONY: own-checks-spare analysis-spare crossing-spare
own-checks-spare: layout-spare
	status=0; \
	for link in $(SPARE_SRC)/build/wgacc $(SPARE_SRC)/build/wgacc_part; do echo "$$link -> $$(readlink -f $$link)"; done; \
	$(SPARE_SRC)/tb/scan/run.sh --stage final > $(SPARE)/scan.log 2>&1 || status=1; tail -n 1 $(SPARE)/scan.log; \
	$(SPARE_SRC)/tb/xprop/run.sh --netlist final > $(SPARE)/xprop.log 2>&1 || status=1; tail -n 1 $(SPARE)/xprop.log; \
	$(SPARE_SRC)/tb/latency/run.sh > $(SPARE)/latency.log 2>&1 || status=1; tail -n 1 $(SPARE)/latency.log; \
	$(SPARE_SRC)/tb/latency/run_netlist.sh > $(SPARE)/latency_netlist.log 2>&1 || status=1; \
	tail -n 1 $(SPARE)/latency_netlist.log; \
	$(MAKE) crossing-spare > $(SPARE)/crossing.log 2>&1 || status=1; tail -n 1 $(SPARE)/crossing.log; \
	$(MAKE) spares > $(SPARE)/spares.log 2>&1 || status=1; tail -n 2 $(SPARE)/spares.log; \
	$(MAKE) hold-buffers HOLD_LEVELS="$(GRADE_LEVELS) $(SPARE_LEVELS)" > $(SPARE)/hold_buffers.log 2>&1 || status=1; \
	grep -h '^total' $(foreach level,$(GRADE_LEVELS) $(SPARE_LEVELS),$(BUILD)/$(level)/reports/hold_buffers.txt); \
	$(MAKE) analysis-spare > $(SPARE)/analysis.log 2>&1 || status=1; tail -n 1 $(SPARE)/analysis.log; \
	python3 scripts/ir_sums.py --partition $(BUILD)/signoff/wgacc_part_1g_spare/report.json \
	  --top $(BUILD)/signoff/wgacc_1g_spare/report.json > $(SPARE)/ir_sums.log 2>&1 || status=1; tail -n 1 $(SPARE)/ir_sums.log; \
	exit $$status

crossing-spare: $(SPARE_SRC)/applied
	CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 OUT=$(SPARE)/crossing eco/tests/crossing/run.sh $(SPARE_SRC)/rtl

analysis-spare:
	$(MAKE) analysis $(SPARE_ANALYSIS_SETTINGS)

# placement pictures of both spare levels with the groups drawn apart
pictures-spare:
	@mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/wgacc_part_1g_spare/final.def --width 700 \
	  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,wgacc_part_1g_spare) $(LEF_DIR)/fakeregfile_128x64.lef $(PART_SPARE_VIEW).lef,--lef $(lef)) \
	  --highlight 'spare groups=spare_' --output $(PICTURES)/wgacc_part_1g_spare.png > $(PICTURES)/wgacc_part_1g_spare.log 2>&1
	$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/wgacc_1g_spare/final.def --width 1600 \
	  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,wgacc_1g_spare) $(LEF_DIR)/fakeram_256x128.lef $(PART_SPARE_VIEW).lef,--lef $(lef)) \
	  --highlight 'spare groups=spare_' --output $(PICTURES)/wgacc_1g_spare.png > $(PICTURES)/wgacc_1g_spare.log 2>&1
pictures: pictures-spare

# sign-off's early checks of the spare levels: the partition's placed DEF, and the top's placed
# DEF or, until the top is placed, its synthesis
.PHONY: early-spare
early-spare: $(BUILD)/wgacc_part_1g_spare/placed.def $(BUILD)/wgacc_1g_spare/synth.v
	signoff run signoff/wgacc_part_1g_spare.toml --early $(BUILD)/wgacc_part_1g_spare/placed.def
	signoff run signoff/wgacc_1g_spare.toml --early \
	  $(if $(wildcard $(BUILD)/wgacc_1g_spare/placed.def),$(BUILD)/wgacc_1g_spare/placed.def,$(BUILD)/wgacc_1g_spare/synth.v)
