# wgacc_eco1: the released top with ECO 1 (STATUS.tile_drained)
#
# The RTL and bench patches of ECO 1 are applied to a copy under $(ECO1)/src, which is also a
# project root of its own for the benches, with its build/ pointing at this level's layout and
# the released partition.

ECO1 := $(BUILD)/wgacc_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_COPIED := rtl tb sim tools model designs

# patched copy
$(ECO1)/stamps/sources: STAMP_SETTINGS = $(ECO1_COPIED)
$(ECO1)/stamps/sources: $(ECO1_PATCHES) $(shell git ls-files $(ECO1_COPIED) 2>/dev/null) FORCE
	$(stamp)

$(ECO1_SRC)/applied: $(ECO1)/stamps/sources
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/build
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	$(foreach patch,$(ECO1_PATCHES),patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $(patch);)
	ln -s ../.. $(ECO1_SRC)/build/wgacc
	ln -s $(abspath $(BUILD))/wgacc_part $(ECO1_SRC)/build/wgacc_part
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/applied

# The top with the ECO 1 RTL, laid out anew in the released top's floorplan around the released
# partition. The ECO stage on the released top's routed database (eco/eco1.tcl, with
# scripts/eco_cones.py) is kept in the tree but no longer built; it runs at release 1.6.
wgacc_eco1_TOP := wgacc
wgacc_eco1_MACROS := $(wgacc_MACROS)
wgacc_eco1_BLACKBOXES := $(wgacc_BLACKBOXES)
wgacc_eco1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(wgacc_RTL)) $(ECO1_SRC)/rtl/wgacc_drain_monitor.sv
wgacc_eco1_VIEWS := $(wgacc_VIEWS)
wgacc_eco1_VIEW_LIBERTY := $(wgacc_VIEW_LIBERTY)
wgacc_eco1_FAST_VIEW_LIBERTY := $(wgacc_FAST_VIEW_LIBERTY)
wgacc_eco1_GDS := $(wgacc_GDS)
wgacc_eco1_FLOW_INPUTS := $(wildcard flow/wgacc/*.tcl)

ECO_LEVELS += wgacc_eco1
$(wgacc_eco1_RTL): $(ECO1_SRC)/applied ;

$(eval $(call synthesis,wgacc_eco1))
$(eval $(call layout_level,wgacc_eco1))

ECO1_LEF := $(CELL_LEF) $(foreach m,$(wgacc_MACROS),$(LEF_DIR)/$(m).lef) $(PART_VIEW).lef

.PHONY: layout-eco1
layout-eco1: layout-part
	$(MAKE) $(ECO1)/final.gds
layout: layout-eco1

# sign-off and the project's own checks on the ECO's top: scan flush, four-state reset and
# latency on its final netlist, latency on its RTL, and the analysis across both levels, run
# from the patched copy, whose build/ sees the ECO's layout as the top
SIGNOFF_LEVELS += wgacc_eco1
OWN_CHECKS += own-checks-eco1
ECO1_ANALYSIS := $(ECO1)/analysis

.PHONY: own-checks-eco1 crossing-eco1
own-checks-eco1: layout-eco1
	status=0; \
	$(ECO1_SRC)/tb/scan/run.sh --stage final > $(ECO1)/scan.log 2>&1 || status=1; tail -n 1 $(ECO1)/scan.log; \
	$(ECO1_SRC)/tb/xprop/run.sh --netlist final > $(ECO1)/xprop.log 2>&1 || status=1; tail -n 1 $(ECO1)/xprop.log; \
	$(ECO1_SRC)/tb/latency/run.sh > $(ECO1)/latency.log 2>&1 || status=1; tail -n 1 $(ECO1)/latency.log; \
	$(ECO1_SRC)/tb/latency/run_netlist.sh > $(ECO1)/latency_netlist.log 2>&1 || status=1; \
	tail -n 1 $(ECO1)/latency_netlist.log; \
	$(MAKE) crossing-eco1 > $(ECO1)/crossing.log 2>&1 || status=1; tail -n 1 $(ECO1)/crossing.log; \
	$(MAKE) analysis ANALYSIS_TOP=wgacc_eco1 ANALYSIS=$(ECO1_ANALYSIS) BUS_PLAN=$(ECO1_ANALYSIS)/bus_plan.rst \
	  ANALYSIS_LATENCY=$(ECO1)/latency_netlist.log > $(ECO1)/analysis.log 2>&1 || status=1; \
	tail -n 1 $(ECO1)/analysis.log; \
	exit $$status

# the crossing bench on the RTL with ECO 1 (tile drained tests and link tests) and the link tests
# on the final netlists
crossing-eco1: $(ECO1_SRC)/applied
	TESTS="crossing link_pulse link_line" OUT=$(ECO1)/crossing eco/tests/crossing/run.sh $(ECO1_SRC)/rtl
	TESTS="link_pulse link_line" NETLIST=$(ECO1)/final.v PART_NETLIST=$(BUILD)/wgacc_part/final.v \
	  OUT=$(ECO1)/crossing_netlist eco/tests/crossing/run.sh $(ECO1_SRC)/rtl

# Hand-off views of the ECO's top, as the released top's but from the ECO's database. The files
# keep the module's name, wgacc, in a folder of their own.
ECO1_VIEW := $(ECO1)/abstract/wgacc
ECO1_VIEWS := $(VIEWS)/wgacc_eco1
ECO1_ROUTED := $(call routed,wgacc_eco1).odb
eco1_env = $(call stage_env,wgacc,abstract,$(ECO1_ROUTED)) BUILD_DIR=$(ECO1)

$(ECO1_VIEW)_slow.lib: $(ECO1_ROUTED) flow/abstract.tcl flow/abstract_lef.tcl constraints/wgacc_func.sdc
	@mkdir -p $(ECO1)/logs
	$(eco1_env) $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(ECO1)/logs/abstract.log 2>&1
$(ECO1_VIEW)_fast.lib: $(ECO1_VIEW)_slow.lib
	$(eco1_env) LIBERTY="$(FF_LIBERTY)" MACRO_LIBERTY="$(call top_corner_liberty,fast)" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(ECO1)/logs/abstract_fast.log 2>&1
$(ECO1_VIEW)_typical.lib: $(ECO1_VIEW)_slow.lib
	$(eco1_env) LIBERTY="$(TT_LIBERTY)" MACRO_LIBERTY="$(call top_corner_liberty,typical)" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(ECO1)/logs/abstract_typical.log 2>&1

define eco1_handoff
$(ECO1_VIEWS)/wgacc_$(1).sdc: $(ECO1_VIEW)_slow.lib flow/handoff.tcl constraints/wgacc_$(1).sdc
	@mkdir -p $(ECO1_VIEWS)
	$(call stage_env,wgacc,handoff,$(ECO1_ROUTED)) BUILD_DIR=$(ECO1) SDC=constraints/wgacc_$(1).sdc MODE=$(1) \
	  FAST_LIBERTY="$(FF_LIBERTY)" FAST_MACRO_LIBERTY="$(foreach m,$(wgacc_MACROS),$(LIB_DIR)/$(m).lib) $(wgacc_FAST_VIEW_LIBERTY)" \
	  VIEWS_DIR=$(ECO1_VIEWS) SPEF=$(ECO1_VIEW).spef COMMIT=$(COMMIT) \
	  $(PLACE_ROUTE_RUN) flow/handoff.tcl > $(ECO1)/logs/handoff_$(1).log 2>&1
	$(call stage_env,wgacc,handoff,$(ECO1_ROUTED)) BUILD_DIR=$(ECO1) SDC=constraints/wgacc_$(1).sdc MODE=$(1) CHECK=1 \
	  FAST_LIBERTY="$(FF_LIBERTY)" FAST_MACRO_LIBERTY="$(foreach m,$(wgacc_MACROS),$(LIB_DIR)/$(m).lib) $(wgacc_FAST_VIEW_LIBERTY)" \
	  VIEWS_DIR=$(ECO1_VIEWS) SPEF=$(ECO1_VIEW).spef \
	  $(PLACE_ROUTE_RUN) flow/handoff.tcl > $(ECO1)/logs/handoff_$(1)_check.log 2>&1
	@tail -n 1 $(ECO1)/logs/handoff_$(1)_check.log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call eco1_handoff,$(mode))))

$(ECO1_VIEWS)/files.txt: $(ECO1)/final.gds $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEW)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS)/wgacc_$(mode).sdc)
	cp $(ECO1)/final.gds $(ECO1_VIEWS)/wgacc.gds
	cp $(ECO1_VIEW).lef $(ECO1_VIEWS)/wgacc.lef
	cp $(ECO1_VIEW).spef $(ECO1_VIEWS)/wgacc.spef
	$(foreach corner,$(VIEW_CORNERS),cp $(ECO1_VIEW)_$(corner).lib $(ECO1_VIEWS)/wgacc_$(corner).lib;)
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(ECO1_VIEWS)/wgacc.lef --gds $(ECO1_VIEWS)/wgacc.gds \
	  --def $(ECO1)/final.def \
	  --layer-map $(PLATFORM)/KLayout/asap7.lyt > $(ECO1)/logs/check_abstract.log 2>&1 || \
	  { cat $(ECO1)/logs/check_abstract.log; exit 1; }
	@tail -n 1 $(ECO1)/logs/check_abstract.log
	cd $(ECO1_VIEWS) && ls wgacc.* wgacc_* > files.txt

view-files: $(ECO1_VIEWS)/files.txt
VIEW_SOURCES += --source wgacc_eco1=$(ECO1_ROUTED) --name wgacc_eco1=wgacc

# the west end of the ECO's top with the new cells drawn apart
ECO1_CELLS := eco1_|u_drain_monitor\.|u_control\.(u_drained_sync\.|drained_toggle_seen|u_ahb_slave\.tile_drained)
.PHONY: pictures-eco1
pictures-eco1:
	@mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/picture.py --def $(ECO1)/final.def --width 1100 \
	  $(foreach lef,$(TECH_LEF) $(ECO1_LEF),--lef $(lef)) --highlight 'ECO 1 cells=($(ECO1_CELLS))' \
	  --window 0,0,100,96.12 --output $(PICTURES)/wgacc_eco1_west.png > $(PICTURES)/wgacc_eco1_west.log 2>&1
pictures: pictures-eco1
