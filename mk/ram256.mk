# Derivative wgacc_lp_ram256: the low-power top with its activation store on one 256x256 macro,
# around the low-power revision's partition
#
# The sources are the low-power revision's with the derivative's own patch, in a copy under
# $(RAM256_SRC), which is a project root of its own for the benches. Its build/wgacc is the
# derivative's folder and its build/wgacc_part is wgacc_part_lp's.

RAM256 := $(BUILD)/wgacc_lp_ram256
RAM256_SRC := $(RAM256)/src
RAM256_PATCHES := $(LP_PATCHES) ram256/rtl.patch ram256/bench.patch
RAM256_MODELS := $(wildcard ram256/sim/macros/*.sv)

# The store master and the number of store macros are named once, in the level's settings.
level_setting = $(shell echo 'source flow/$(1)/settings.tcl; puts [set $(2)]' | tclsh)
RAM256_STORE := $(call level_setting,wgacc_lp_ram256,store_master)
RAM256_STORES := $(call level_setting,wgacc_lp_ram256,store_macros)

$(RAM256)/stamps/sources: STAMP_SETTINGS = $(LP_COPIED)
$(RAM256)/stamps/sources: $(RAM256_PATCHES) $(RAM256_MODELS) $(shell git ls-files $(LP_COPIED) 2>/dev/null) FORCE
	$(stamp)

# The patch removes the 256x128 wrapper, and the 256x128 model goes with it.
$(RAM256_SRC)/applied: $(RAM256)/stamps/sources
	rm -rf $(RAM256_SRC)
	mkdir -p $(RAM256_SRC)/build
	cp -r $(LP_COPIED) $(RAM256_SRC)/
	$(foreach patch,$(RAM256_PATCHES),patch -d $(RAM256_SRC) -p1 -E --no-backup-if-mismatch -s < $(patch);)
	rm $(RAM256_SRC)/sim/macros/fakeram_256x128.sv
	cp $(RAM256_MODELS) $(RAM256_SRC)/sim/macros/
	ln -s ../.. $(RAM256_SRC)/build/wgacc
	ln -s $(abspath $(BUILD))/wgacc_part_lp $(RAM256_SRC)/build/wgacc_part
	touch $@

.PHONY: ram256-sources
ram256-sources: $(RAM256_SRC)/applied

# top, with the low-power partition as a black box until its views exist
wgacc_lp_ram256_TOP := wgacc
wgacc_lp_ram256_MACROS := $(RAM256_STORE)
wgacc_lp_ram256_BLACKBOXES := $(wgacc_lp_BLACKBOXES)
wgacc_lp_ram256_RTL := $(patsubst $(LP_SRC)/%,$(RAM256_SRC)/%,$(filter-out %/wgacc_ram_256x128.sv,$(wgacc_lp_RTL))) \
  $(RAM256_SRC)/rtl/wgacc_ram_256x256.sv
wgacc_lp_ram256_VIEWS := $(wgacc_lp_VIEWS)
wgacc_lp_ram256_VIEW_LIBERTY := $(wgacc_lp_VIEW_LIBERTY)
wgacc_lp_ram256_FAST_VIEW_LIBERTY := $(wgacc_lp_FAST_VIEW_LIBERTY)
wgacc_lp_ram256_GDS := $(wgacc_lp_GDS)
wgacc_lp_ram256_FLOW_INPUTS := $(wildcard flow/wgacc/*.tcl flow/wgacc_lp/*.tcl)

ECO_LEVELS += wgacc_lp_ram256
POWER_LEVELS += wgacc_lp_ram256

$(wgacc_lp_ram256_RTL): $(RAM256_SRC)/applied ;

$(eval $(call synthesis,wgacc_lp_ram256))
$(eval $(call layout_level,wgacc_lp_ram256))

# Detailed routing starts only with no overflowing gcell by the store (congestion-ram256).
.PHONY: congestion-ram256-routed
congestion-ram256-routed: $(RAM256)/global_route.odb
	$(MAKE) congestion-ram256
$(RAM256)/detail_route.odb: | congestion-ram256-routed

.PHONY: top-ram256 layout-ram256
top-ram256: abstract-lp
	$(MAKE) $(RAM256)/reports/timing.txt $(RAM256)/placed.def
layout-ram256: layout-part-lp
	$(MAKE) $(RAM256)/final.gds $(RAM256)/frozen_start.def
layout: layout-ram256

# Sign-off holds the derivative to the released top's ports, pins, outline and upper grid. It reads
# that top's DEF with the derivative's libraries, which have no fakeram_256x128, so it reads a
# copy without the two store halves.
$(RAM256)/frozen_start.def: $(BUILD)/wgacc/final.def scripts/frozen_start.py
	python3 scripts/frozen_start.py $< --drop-master fakeram_256x128 --output $@

# hand-off views, as the low-power top's
TOP_RAM256_VIEW := $(RAM256)/abstract/wgacc_lp_ram256
wgacc_lp_ram256_ABSTRACT := $(TOP_RAM256_VIEW)
TOP_RAM256_ROUTED := $(call routed,wgacc_lp_ram256).odb
top_ram256_corner_liberty = $(LIB_DIR)/$(RAM256_STORE).lib $(PART_LP_VIEW)_$(1).lib
$(eval $(call layout_stage,wgacc_lp_ram256,abstract,$(TOP_RAM256_ROUTED),$(TOP_RAM256_VIEW)_slow.lib))
$(TOP_RAM256_VIEW)_fast.lib: $(TOP_RAM256_VIEW)_slow.lib
	$(call stage_env,wgacc_lp_ram256,abstract,$(TOP_RAM256_ROUTED)) LIBERTY="$(call level_ff,wgacc_lp_ram256)" \
	  MACRO_LIBERTY="$(call top_ram256_corner_liberty,fast)" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(RAM256)/logs/abstract_fast.log 2>&1
$(TOP_RAM256_VIEW)_typical.lib: $(TOP_RAM256_VIEW)_slow.lib
	$(call stage_env,wgacc_lp_ram256,abstract,$(TOP_RAM256_ROUTED)) LIBERTY="$(call level_tt,wgacc_lp_ram256)" \
	  MACRO_LIBERTY="$(call top_ram256_corner_liberty,typical)" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(RAM256)/logs/abstract_typical.log 2>&1

$(foreach mode,$(VIEW_MODES),$(eval $(call handoff,wgacc_lp_ram256,$(mode))))
$(eval $(call level_views,wgacc_lp_ram256))
view-files: $(VIEWS)/wgacc_lp_ram256/files.txt $(VIEWS)/wgacc_lp_ram256/released_lef.txt

# A drop-in part: the derivative's LEF has the low-power top's outline and pins.
$(VIEWS)/wgacc_lp_ram256/released_lef.txt: $(VIEWS)/wgacc_lp_ram256/files.txt $(VIEWS)/wgacc_lp/files.txt scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS)/wgacc_lp/wgacc_lp.lef $(VIEWS)/wgacc_lp_ram256/wgacc_lp_ram256.lef > $@.log 2>&1 || \
	  { cat $@.log; exit 1; }
	mv $@.log $@
	@cat $@
VIEW_SOURCES += --source wgacc_lp_ram256=$(call routed,wgacc_lp_ram256).odb

SIGNOFF_LEVELS += wgacc_lp_ram256

# The project's own checks, run from the derivative's source root, whose build/ folders are the
# derivative's and wgacc_part_lp's: scan flush, four-state reset and latency on the final netlists,
# latency on the RTL, the probe bench, the gate test, the crossing bench, the port comparison with
# wgacc_lp, hold buffers by class, the analysis across both levels, the static drop of each rail
# summed over both levels, the top's power by class, the store's reads and writes, the floorplan
# check and the congestion at the pin edge.
OWN_CHECKS += own-checks-ram256
.PHONY: own-checks-ram256
own-checks-ram256: layout-ram256
	status=0; \
	for link in $(RAM256_SRC)/build/wgacc $(RAM256_SRC)/build/wgacc_part; do echo "$$link -> $$(readlink -f $$link)"; done; \
	$(RAM256_SRC)/tb/scan/run.sh --stage final > $(RAM256)/scan.log 2>&1 || status=1; tail -n 1 $(RAM256)/scan.log; \
	$(RAM256_SRC)/tb/xprop/run.sh --netlist final > $(RAM256)/xprop.log 2>&1 || status=1; tail -n 1 $(RAM256)/xprop.log; \
	$(RAM256_SRC)/tb/latency/run.sh > $(RAM256)/latency.log 2>&1 || status=1; tail -n 1 $(RAM256)/latency.log; \
	$(RAM256_SRC)/tb/latency/run_netlist.sh > $(RAM256)/latency_netlist.log 2>&1 || status=1; \
	tail -n 1 $(RAM256)/latency_netlist.log; \
	OUT=$(abspath $(RAM256))/probe $(RAM256_SRC)/tb/probe/run.sh > $(RAM256)/probe.log 2>&1 || status=1; \
	grep -h 'store macros bound' $(RAM256)/probe/*.log | sort | uniq -c || status=1; \
	tail -n 1 $(RAM256)/probe.log; \
	$(MAKE) gate-test-ram256 > $(RAM256)/gate_test.log 2>&1 || status=1; tail -n 3 $(RAM256)/gate_test.log; \
	$(MAKE) crossing-ram256 > $(RAM256)/crossing.log 2>&1 || status=1; tail -n 3 $(RAM256)/crossing.log; \
	$(MAKE) ports-ram256 > $(RAM256)/ports.log 2>&1 || status=1; tail -n 2 $(RAM256)/ports.log; \
	$(MAKE) hold-buffers HOLD_LEVELS="wgacc_lp wgacc_lp_ram256" > $(RAM256)/hold_buffers.log 2>&1 || status=1; \
	grep -h '^total\|^store' $(foreach level,wgacc_lp wgacc_lp_ram256,$(BUILD)/$(level)/reports/hold_buffers.txt); \
	$(MAKE) analysis-ram256 > $(RAM256)/analysis.log 2>&1 || status=1; tail -n 1 $(RAM256)/analysis.log; \
	python3 scripts/ir_sums.py --partition $(BUILD)/signoff/wgacc_part_lp/report.json \
	  --top $(BUILD)/signoff/wgacc_lp_ram256/report.json > $(RAM256)/ir_sums.log 2>&1 || status=1; tail -n 1 $(RAM256)/ir_sums.log; \
	$(MAKE) power-classes-ram256 > $(RAM256)/power_classes.log 2>&1 || status=1; tail -n 5 $(RAM256)/power_classes.log; \
	$(MAKE) store-paths-ram256 > $(RAM256)/store_paths.log 2>&1 || status=1; grep -h 'writes  hold' $(RAM256)/analysis/store_paths.txt; \
	$(MAKE) check-floorplan-ram256 > $(RAM256)/check_floorplan.log 2>&1 || status=1; tail -n 2 $(RAM256)/check_floorplan.log; \
	$(MAKE) congestion-ram256 > $(RAM256)/congestion.log 2>&1 || status=1; tail -n 2 $(RAM256)/congestion.log; \
	exit $$status

# placement picture with the store macro, its gate and leaf, and the strip along its pin edge
.PHONY: pictures-ram256
pictures-ram256:
	@mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/picture.py --def $(RAM256)/final.def --width 1600 \
	  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,wgacc_lp_ram256) $(LEF_DIR)/$(RAM256_STORE).lef $(PART_LP_VIEW).lef,--lef $(lef)) \
	  --highlight 'store clock gate=u_activation_store.u_gate' --highlight 'store leaf and delay buffers=clkbuf_sram_' --ring-highlights \
	  --output $(PICTURES)/wgacc_lp_ram256.png > $(PICTURES)/wgacc_lp_ram256.log 2>&1
pictures: pictures-ram256
