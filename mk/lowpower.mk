# Low-power revision of the 900 MHz block: wgacc_part_lp and wgacc_lp, with gated SRAM clocks
#
# The sources are the base RTL with the ECO 1 patches and the revision's own patch, in a
# copy under $(LP_SRC). That copy is a project root of its own for the benches, and
# its build/wgacc and build/wgacc_part are the revision's folders.

LP := $(BUILD)/wgacc_lp
LP_SRC := $(LP)/src
LP_PATCHES := eco/rtl.patch eco/bench.patch lp/rtl.patch
LP_COPIED := rtl tb sim tools model designs

$(LP)/stamps/sources: STAMP_SETTINGS = $(LP_COPIED)
$(LP)/stamps/sources: $(LP_PATCHES) $(shell git ls-files $(LP_COPIED) 2>/dev/null) FORCE
	$(stamp)

$(LP_SRC)/applied: $(LP)/stamps/sources
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/build
	cp -r $(LP_COPIED) $(LP_SRC)/
	$(foreach patch,$(LP_PATCHES),patch -d $(LP_SRC) -p1 --no-backup-if-mismatch -s < $(patch);)
	ln -s ../.. $(LP_SRC)/build/wgacc
	ln -s $(abspath $(BUILD))/wgacc_part_lp $(LP_SRC)/build/wgacc_part
	touch $@

.PHONY: lp-sources
lp-sources: $(LP_SRC)/applied

# partition
PART_LP_VIEW := $(BUILD)/wgacc_part_lp/abstract/wgacc_part_lp
wgacc_part_lp_TOP := wgacc_part
wgacc_part_lp_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(wgacc_part_RTL))
wgacc_part_lp_MACROS := $(wgacc_part_MACROS)
wgacc_part_lp_FLOW_INPUTS := $(wildcard flow/wgacc_part/*.tcl)

# top, with the revision's partition as a black box until its views exist
wgacc_lp_TOP := wgacc
wgacc_lp_MACROS := $(wgacc_MACROS)
wgacc_lp_BLACKBOXES := $(if $(wildcard $(PART_LP_VIEW)_slow.lib),,wgacc_part)
wgacc_lp_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(filter-out $(wgacc_part_RTL),$(wildcard rtl/*.sv)) \
  rtl/wgacc_pkg.sv rtl/wgacc_clock_gate.sv rtl/wgacc_drain_monitor.sv $(if $(wgacc_lp_BLACKBOXES),rtl/wgacc_part.sv))
wgacc_lp_VIEWS := $(if $(wgacc_lp_BLACKBOXES),,$(PART_LP_VIEW).lef)
wgacc_lp_VIEW_LIBERTY := $(if $(wgacc_lp_BLACKBOXES),,$(PART_LP_VIEW)_slow.lib)
wgacc_lp_FAST_VIEW_LIBERTY := $(if $(wgacc_lp_BLACKBOXES),,$(PART_LP_VIEW)_fast.lib)
wgacc_lp_GDS := $(BUILD)/wgacc_part_lp/final.gds
wgacc_lp_FLOW_INPUTS := $(wildcard flow/wgacc/*.tcl)

LP_LEVELS := wgacc_part_lp wgacc_lp
ECO_LEVELS += $(LP_LEVELS)
POWER_LEVELS += $(LP_LEVELS)

$(sort $(wgacc_part_lp_RTL) $(wgacc_lp_RTL)): $(LP_SRC)/applied ;

$(foreach level,$(LP_LEVELS),$(eval $(call synthesis,$(level))))
$(foreach level,$(LP_LEVELS),$(eval $(call layout_level,$(level))))
$(eval $(call partition_views,wgacc_part_lp,$(PART_LP_VIEW)))

.PHONY: part-lp top-lp abstract-lp layout-part-lp layout-lp
part-lp: $(BUILD)/wgacc_part_lp/reports/timing.txt $(BUILD)/wgacc_part_lp/placed.def
abstract-lp: $(PART_LP_VIEW)_fast.lib $(PART_LP_VIEW)_typical.lib
layout-part-lp: $(BUILD)/wgacc_part_lp/final.gds abstract-lp

# The top reads the partition's views, so it runs in a second call that sees them.
top-lp: abstract-lp
	$(MAKE) $(BUILD)/wgacc_lp/reports/timing.txt $(BUILD)/wgacc_lp/placed.def
layout-lp: layout-part-lp
	$(MAKE) $(BUILD)/wgacc_lp/final.gds
layout: layout-lp

# hand-off views, as the grade's, one corner a session with the revision's partition view of the
# same corner, in folders named by level
TOP_LP_VIEW := $(LP)/abstract/wgacc_lp
wgacc_part_lp_ABSTRACT := $(PART_LP_VIEW)
wgacc_lp_ABSTRACT := $(TOP_LP_VIEW)
TOP_LP_ROUTED := $(call routed,wgacc_lp).odb
top_lp_corner_liberty = $(LIB_DIR)/fakeram_256x128.lib $(PART_LP_VIEW)_$(1).lib
$(eval $(call layout_stage,wgacc_lp,abstract,$(TOP_LP_ROUTED),$(TOP_LP_VIEW)_slow.lib))
$(TOP_LP_VIEW)_fast.lib: $(TOP_LP_VIEW)_slow.lib
	$(call stage_env,wgacc_lp,abstract,$(TOP_LP_ROUTED)) LIBERTY="$(call level_ff,wgacc_lp)" \
	  MACRO_LIBERTY="$(call top_lp_corner_liberty,fast)" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(LP)/logs/abstract_fast.log 2>&1
$(TOP_LP_VIEW)_typical.lib: $(TOP_LP_VIEW)_slow.lib
	$(call stage_env,wgacc_lp,abstract,$(TOP_LP_ROUTED)) LIBERTY="$(call level_tt,wgacc_lp)" \
	  MACRO_LIBERTY="$(call top_lp_corner_liberty,typical)" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(LP)/logs/abstract_typical.log 2>&1

$(foreach level,$(LP_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff,$(level),$(mode)))))
$(foreach level,$(LP_LEVELS),$(eval $(call level_views,$(level))))
view-files: $(foreach level,$(LP_LEVELS),$(VIEWS)/$(level)/files.txt) $(VIEWS)/wgacc_lp/released_lef.txt

# A drop-in part: the revision's top LEF has the released top's outline and pins.
$(VIEWS)/wgacc_lp/released_lef.txt: $(VIEWS)/wgacc_lp/files.txt $(VIEWS)/wgacc/files.txt scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS)/wgacc/wgacc.lef $(VIEWS)/wgacc_lp/wgacc_lp.lef > $@.log 2>&1 || \
	  { cat $@.log; exit 1; }
	mv $@.log $@
	@cat $@
VIEW_SOURCES += $(foreach level,$(LP_LEVELS),--source $(level)=$(call routed,$(level)).odb)

# Sign-off of both levels and the project's own checks, run from the revision's source root,
# whose build/ folders are the revision's levels: scan flush, four-state reset and latency on the
# final netlists, latency on the RTL, the probe bench, the gate test, the crossing bench (tile
# drained and link tests) on the RTL and the final netlists, hold buffers by class, the analysis
# across both levels and the static drop of each rail summed over both levels.
SIGNOFF_LEVELS += $(LP_LEVELS)
OWN_CHECKS += own-checks-lp
LP_ANALYSIS := $(LP)/analysis
LP_ANALYSIS_SETTINGS := ANALYSIS_TOP=wgacc_lp ANALYSIS_PART=wgacc_part_lp ANALYSIS_LEVELS="$(LP_LEVELS)" \
  ANALYSIS_TOP_CONSTRAINTS=wgacc_lp ANALYSIS_TOP_VIEW=wgacc_lp PART_LIBERTY_DIR=$(BUILD)/wgacc_part_lp/abstract \
  ANALYSIS=$(LP_ANALYSIS) BUS_PLAN=$(LP_ANALYSIS)/bus_plan.rst ANALYSIS_LATENCY=$(LP)/latency_netlist.log

# Hold buffers at the register-file and store inputs stay within the 1 GHz grade's (40 and 162).
.PHONY: own-checks-lp analysis-lp crossing-lp crossing-lp-rtl
own-checks-lp: layout-lp
	status=0; \
	for link in $(LP_SRC)/build/wgacc $(LP_SRC)/build/wgacc_part; do echo "$$link -> $$(readlink -f $$link)"; done; \
	$(LP_SRC)/tb/scan/run.sh --stage final > $(LP)/scan.log 2>&1 || status=1; tail -n 1 $(LP)/scan.log; \
	$(LP_SRC)/tb/xprop/run.sh --netlist final > $(LP)/xprop.log 2>&1 || status=1; tail -n 1 $(LP)/xprop.log; \
	$(LP_SRC)/tb/latency/run.sh > $(LP)/latency.log 2>&1 || status=1; tail -n 1 $(LP)/latency.log; \
	$(LP_SRC)/tb/latency/run_netlist.sh > $(LP)/latency_netlist.log 2>&1 || status=1; \
	tail -n 1 $(LP)/latency_netlist.log; \
	$(LP_SRC)/tb/probe/run.sh > $(LP)/probe.log 2>&1 || status=1; tail -n 1 $(LP)/probe.log; \
	$(MAKE) gate-test-lp > $(LP)/gate_test.log 2>&1 || status=1; tail -n 3 $(LP)/gate_test.log; \
	$(MAKE) crossing-lp > $(LP)/crossing.log 2>&1 || status=1; tail -n 3 $(LP)/crossing.log; \
	$(MAKE) hold-buffers HOLD_LEVELS="wgacc_part_1g wgacc_1g $(LP_LEVELS)" > $(LP)/hold_buffers.log 2>&1 || status=1; \
	grep -h '^total' $(foreach level,$(LP_LEVELS),$(BUILD)/$(level)/reports/hold_buffers.txt); \
	$(MAKE) analysis-lp > $(LP)/analysis.log 2>&1 || status=1; tail -n 1 $(LP)/analysis.log; \
	python3 scripts/ir_sums.py --partition $(BUILD)/signoff/wgacc_part_lp/report.json \
	  --top $(BUILD)/signoff/wgacc_lp/report.json > $(LP)/ir_sums.log 2>&1 || status=1; tail -n 1 $(LP)/ir_sums.log; \
	exit $$status

analysis-lp:
	$(MAKE) analysis $(LP_ANALYSIS_SETTINGS)

# The crossing bench on the revision's RTL at the released clocks: the tile drained tests and the
# link tests, then the link tests on its final netlists.
crossing-lp-rtl: $(LP_SRC)/applied
	TESTS="crossing link_pulse link_line" OUT=$(LP)/crossing eco/tests/crossing/run.sh $(LP_SRC)/rtl

crossing-lp: crossing-lp-rtl
	TESTS="link_pulse link_line" NETLIST=$(LP)/final.v PART_NETLIST=$(BUILD)/wgacc_part_lp/final.v \
	  OUT=$(LP)/crossing_netlist eco/tests/crossing/run.sh $(LP_SRC)/rtl

# placement pictures of both levels, with the SRAM clock gates and their leaf buffers marked
.PHONY: pictures-lp
pictures-lp:
	@mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/wgacc_part_lp/final.def --width 700 \
	  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,wgacc_part_lp) $(LEF_DIR)/fakeregfile_128x64.lef $(PART_LP_VIEW).lef,--lef $(lef)) \
	  --highlight 'SRAM clock gates=g_bank.*u_clock_gate' --highlight 'SRAM leaf and delay buffers=clkbuf_sram_' --ring-highlights \
	  --output $(PICTURES)/wgacc_part_lp.png > $(PICTURES)/wgacc_part_lp.log 2>&1
	$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/wgacc_lp/final.def --width 1600 \
	  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,wgacc_lp) $(LEF_DIR)/fakeram_256x128.lef $(PART_LP_VIEW).lef,--lef $(lef)) \
	  --highlight 'SRAM clock gates=u_activation_store.u_(low|high)_gate' --highlight 'SRAM leaf and delay buffers=clkbuf_sram_' --ring-highlights \
	  --output $(PICTURES)/wgacc_lp.png > $(PICTURES)/wgacc_lp.log 2>&1
pictures: pictures-lp

# sign-off's early checks of the revision: the partition's placed DEF, and the top's placed DEF or,
# until the top is placed, its synthesis
.PHONY: early-lp
early-lp: $(BUILD)/wgacc_part_lp/placed.def $(BUILD)/wgacc_lp/synth.v
	signoff run signoff/wgacc_part_lp.toml --early $(BUILD)/wgacc_part_lp/placed.def
	signoff run signoff/wgacc_lp.toml --early \
	  $(if $(wildcard $(BUILD)/wgacc_lp/placed.def),$(BUILD)/wgacc_lp/placed.def,$(BUILD)/wgacc_lp/synth.v)
