# wgacc_2x2: the 900 MHz top in a 3:2 outline around the released partition, in two rows
#
# The sources are the base RTL with the ECO 1 patches, in a copy under
# $(DERIVATIVE_SRC). That copy is a project root of its own for the benches, and its build/wgacc
# is the derivative's folder and build/wgacc_part the released partition's.

DERIVATIVE := $(BUILD)/wgacc_2x2
DERIVATIVE_SRC := $(DERIVATIVE)/src
DERIVATIVE_PATCHES := eco/rtl.patch eco/bench.patch
DERIVATIVE_COPIED := rtl tb sim tools model designs

$(DERIVATIVE)/stamps/sources: STAMP_SETTINGS = $(DERIVATIVE_COPIED)
$(DERIVATIVE)/stamps/sources: $(DERIVATIVE_PATCHES) $(shell git ls-files $(DERIVATIVE_COPIED) 2>/dev/null) FORCE
	$(stamp)

$(DERIVATIVE_SRC)/applied: $(DERIVATIVE)/stamps/sources
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)/build
	cp -r $(DERIVATIVE_COPIED) $(DERIVATIVE_SRC)/
	$(foreach patch,$(DERIVATIVE_PATCHES),patch -d $(DERIVATIVE_SRC) -p1 --no-backup-if-mismatch -s < $(patch);)
	ln -s ../.. $(DERIVATIVE_SRC)/build/wgacc
	ln -s $(abspath $(BUILD))/wgacc_part $(DERIVATIVE_SRC)/build/wgacc_part
	touch $@

.PHONY: derivative-sources
derivative-sources: $(DERIVATIVE_SRC)/applied

# the top alone, with the released partition as a black box until its views exist
wgacc_2x2_TOP := wgacc
wgacc_2x2_MACROS := $(wgacc_MACROS)
wgacc_2x2_BLACKBOXES := $(wgacc_BLACKBOXES)
wgacc_2x2_RTL := $(patsubst rtl/%,$(DERIVATIVE_SRC)/rtl/%,$(wgacc_RTL)) $(DERIVATIVE_SRC)/rtl/wgacc_drain_monitor.sv
wgacc_2x2_VIEWS := $(wgacc_VIEWS)
wgacc_2x2_VIEW_LIBERTY := $(wgacc_VIEW_LIBERTY)
wgacc_2x2_FAST_VIEW_LIBERTY := $(wgacc_FAST_VIEW_LIBERTY)
wgacc_2x2_GDS := $(wgacc_GDS)
wgacc_2x2_FLOW_INPUTS := $(wildcard flow/wgacc/*.tcl)

ECO_LEVELS += wgacc_2x2
$(wgacc_2x2_RTL): $(DERIVATIVE_SRC)/applied ;

$(eval $(call synthesis,wgacc_2x2))
$(eval $(call layout_level,wgacc_2x2))

.PHONY: top-2x2 layout-2x2
top-2x2: abstract
	$(MAKE) $(DERIVATIVE)/reports/timing.txt $(DERIVATIVE)/placed.def
layout-2x2: layout-part
	$(MAKE) $(DERIVATIVE)/final.gds
layout: layout-2x2

# hand-off views, as the grade's top, one corner a session with the partition's view of the same
# corner, in a folder named by the level
TOP_2X2_VIEW := $(DERIVATIVE)/abstract/wgacc_2x2
wgacc_2x2_ABSTRACT := $(TOP_2X2_VIEW)
TOP_2X2_ROUTED := $(call routed,wgacc_2x2).odb
$(eval $(call layout_stage,wgacc_2x2,abstract,$(TOP_2X2_ROUTED),$(TOP_2X2_VIEW)_slow.lib))
$(TOP_2X2_VIEW)_fast.lib: $(TOP_2X2_VIEW)_slow.lib
	$(call stage_env,wgacc_2x2,abstract,$(TOP_2X2_ROUTED)) LIBERTY="$(FF_LIBERTY)" \
	  MACRO_LIBERTY="$(call top_corner_liberty,fast)" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(DERIVATIVE)/logs/abstract_fast.log 2>&1
$(TOP_2X2_VIEW)_typical.lib: $(TOP_2X2_VIEW)_slow.lib
	$(call stage_env,wgacc_2x2,abstract,$(TOP_2X2_ROUTED)) LIBERTY="$(TT_LIBERTY)" \
	  MACRO_LIBERTY="$(call top_corner_liberty,typical)" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(DERIVATIVE)/logs/abstract_typical.log 2>&1

$(foreach mode,$(VIEW_MODES),$(eval $(call handoff,wgacc_2x2,$(mode))))
$(eval $(call level_views,wgacc_2x2))
view-files: $(VIEWS)/wgacc_2x2/files.txt
VIEW_SOURCES += --source wgacc_2x2=$(TOP_2X2_ROUTED)

# Sign-off and the project's own checks from the derivative's source root: scan flush, four-state
# reset and latency on the final netlists, latency on the RTL, the crossing bench (tile drained
# and link tests) on the RTL and the final netlists, hold buffers by class, the analysis across the
# released partition and the derivative, and the static drop of each rail summed over both levels.
SIGNOFF_LEVELS += wgacc_2x2
OWN_CHECKS += own-checks-2x2
DERIVATIVE_ANALYSIS := $(DERIVATIVE)/analysis
DERIVATIVE_ANALYSIS_SETTINGS := ANALYSIS_TOP=wgacc_2x2 ANALYSIS_LEVELS="wgacc_part wgacc_2x2" \
  ANALYSIS_TOP_CONSTRAINTS=wgacc_2x2 ANALYSIS_TOP_VIEW=wgacc_2x2 ANALYSIS=$(DERIVATIVE_ANALYSIS) \
  BUS_PLAN=$(DERIVATIVE_ANALYSIS)/bus_plan.rst ANALYSIS_LATENCY=$(DERIVATIVE)/latency_netlist.log

.PHONY: own-checks-2x2 analysis-2x2 crossing-2x2 crossing-2x2-rtl
own-checks-2x2: layout-2x2
	status=0; \
	for link in $(DERIVATIVE_SRC)/build/wgacc $(DERIVATIVE_SRC)/build/wgacc_part; do echo "$$link -> $$(readlink -f $$link)"; done; \
	$(DERIVATIVE_SRC)/tb/scan/run.sh --stage final > $(DERIVATIVE)/scan.log 2>&1 || status=1; tail -n 1 $(DERIVATIVE)/scan.log; \
	$(DERIVATIVE_SRC)/tb/xprop/run.sh --netlist final > $(DERIVATIVE)/xprop.log 2>&1 || status=1; tail -n 1 $(DERIVATIVE)/xprop.log; \
	$(DERIVATIVE_SRC)/tb/latency/run.sh > $(DERIVATIVE)/latency.log 2>&1 || status=1; tail -n 1 $(DERIVATIVE)/latency.log; \
	$(DERIVATIVE_SRC)/tb/latency/run_netlist.sh > $(DERIVATIVE)/latency_netlist.log 2>&1 || status=1; \
	tail -n 1 $(DERIVATIVE)/latency_netlist.log; \
	$(MAKE) crossing-2x2 > $(DERIVATIVE)/crossing.log 2>&1 || status=1; tail -n 3 $(DERIVATIVE)/crossing.log; \
	$(MAKE) hold-buffers HOLD_LEVELS="wgacc_eco1 wgacc_2x2" > $(DERIVATIVE)/hold_buffers.log 2>&1 || status=1; \
	grep -h '^total' $(BUILD)/wgacc_eco1/reports/hold_buffers.txt $(DERIVATIVE)/reports/hold_buffers.txt; \
	$(MAKE) analysis-2x2 > $(DERIVATIVE)/analysis.log 2>&1 || status=1; tail -n 1 $(DERIVATIVE)/analysis.log; \
	$(MAKE) hop-report-2x2 congestion-2x2 > $(DERIVATIVE)/global_route_reports.log 2>&1 || status=1; \
	tail -n 1 $(DERIVATIVE)/reports/hops.txt $(DERIVATIVE)/reports/congestion_regions.txt; \
	python3 scripts/ir_sums.py --partition $(BUILD)/signoff/wgacc_part/report.json \
	  --top $(BUILD)/signoff/wgacc_2x2/report.json > $(DERIVATIVE)/ir_sums.log 2>&1 || status=1; tail -n 1 $(DERIVATIVE)/ir_sums.log; \
	exit $$status

analysis-2x2:
	$(MAKE) analysis $(DERIVATIVE_ANALYSIS_SETTINGS)

# The crossing bench on the derivative's RTL at the released clocks: the tile drained tests and
# the link tests, then the link tests on its final netlists.
crossing-2x2-rtl: $(DERIVATIVE_SRC)/applied
	TESTS="crossing link_pulse link_line" OUT=$(DERIVATIVE)/crossing eco/tests/crossing/run.sh $(DERIVATIVE_SRC)/rtl

crossing-2x2: crossing-2x2-rtl
	TESTS="link_pulse link_line" NETLIST=$(DERIVATIVE)/final.v PART_NETLIST=$(BUILD)/wgacc_part/final.v \
	  OUT=$(DERIVATIVE)/crossing_netlist eco/tests/crossing/run.sh $(DERIVATIVE_SRC)/rtl
