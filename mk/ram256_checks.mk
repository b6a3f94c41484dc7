# wgacc_lp_ram256: checks of the store master, floorplan, congestion at the pin edge, and CI

RAM256_CHECKS := $(RAM256)/store_checks

.PHONY: check-floorplan-ram256 check-floorplan-ram256-bad ci-flow-ram256 congestion-ram256 congestion-ram256-bad \
  hold-buffers-ram256 clock-report-ram256 analysis-ram256 store-master-bad-ram256

# A case that must fail: it passes only when its log holds the message (an extended regular
# expression). Arguments: case, message, command.
define ram256_must_fail
	@mkdir -p $(RAM256_CHECKS)/$(1)
	if { $(3); } > $(RAM256_CHECKS)/$(1)/run.log 2>&1; then echo "$(1): passed, which it must not"; exit 1; fi
	@grep -Eq '$(2)' $(RAM256_CHECKS)/$(1)/run.log || \
	  { echo "$(1): failed without the message '$(2)'"; tail -n 5 $(RAM256_CHECKS)/$(1)/run.log; exit 1; }
	@echo "$(1): failed as expected: $$(grep -E -m 1 '$(2)' $(RAM256_CHECKS)/$(1)/run.log)"
endef

# Settings of the level with one of them changed, for the checks that read the settings file, and
# hooks that change it for the stage scripts, which source the hooks after the settings. A stage
# is stopped where its check has passed, so that a check that misses the fault starts no layout.
# Arguments: case, setting and its value, and for a stage the command and first argument to stop at.
define ram256_bad_settings
	@mkdir -p $(RAM256_CHECKS)/$(1)/logs $(RAM256_CHECKS)/$(1)/reports
	printf 'source %s\nset %s\n' $(abspath flow/wgacc_lp_ram256/settings.tcl) '$(2)' > $(RAM256_CHECKS)/$(1)/settings.tcl
	printf 'source %s\nset %s\n' $(abspath $(LAYOUT_HOOKS)) '$(2)' > $(RAM256_CHECKS)/$(1)/hooks.tcl
	$(if $(3),printf '$(ram256_stop)\n' $(firstword $(3)) '$(word 2,$(3))' >> $(RAM256_CHECKS)/$(1)/hooks.tcl)
endef
ram256_stop = trace add execution %s enter {apply {{command operation} \
  {if {[string match {%s} [lindex $$command 1]]} {error "stopped after the store check"}}}}

# floorplan, scan and bump checks on the placed layout
check-floorplan-ram256: $(RAM256)/placed.def
	$(call check_floorplan,wgacc_lp_ram256,$<,--chains)
	python3 scripts/bump_sources.py $< --check signoff/wgacc_lp_ram256.toml

# The store macro turned R0, and moved 10 um south, in copies of the placement that CI checks.
check-floorplan-ram256-bad: $(RAM256)/global_place.def
	@mkdir -p $(RAM256_CHECKS)/turned $(RAM256_CHECKS)/moved
	sed '/ $(RAM256_STORE) + / s/) FN ;/) N ;/' $< > $(RAM256_CHECKS)/turned/global_place.def
	! cmp -s $< $(RAM256_CHECKS)/turned/global_place.def
	$(call ram256_must_fail,turned,store macro \S+ in N. not FN,\
	  $(call check_floorplan,wgacc_lp_ram256,$(RAM256_CHECKS)/turned/global_place.def,--before-legalization))
	awk '$$3 == "$(RAM256_STORE)" && $$4 == "+" { for (i = 5; i < NF; i++) if ($$i == "(") { $$(i + 2) -= 10000; break } } 1' \
	  $< > $(RAM256_CHECKS)/moved/global_place.def
	! cmp -s $< $(RAM256_CHECKS)/moved/global_place.def
	$(call ram256_must_fail,moved,not in the north-west corner of the core,\
	  $(call check_floorplan,wgacc_lp_ram256,$(RAM256_CHECKS)/moved/global_place.def,--before-legalization))

# CI: the derivative through global placement, held to its floorplan targets and to sign-off's
# early checks. Cells that global placement leaves in the pin edge strip are only counted there.
ci-flow-ram256: $(RAM256)/global_place.odb
	$(call check_floorplan,wgacc_lp_ram256,$(RAM256)/global_place.def,--before-legalization)
	python3 scripts/bump_sources.py $(RAM256)/global_place.def --check signoff/wgacc_lp_ram256.toml
	signoff run signoff/wgacc_lp_ram256.toml --early $(RAM256)/global_place.def

# Congestion by the store at the global route: the pin edge strip, the two register bands and the
# logic strip, failing on any overflowing gcell there. The blockage map is taken on the clock-tree
# database, which has the same grid. Both are read from the build and never rebuilt here, and the
# report stays when the check fails.
RAM256_CONGESTION := $(RAM256)/reports/congestion_regions.txt
congestion-ram256: scripts/gcell_blockage.tcl scripts/region_congestion.tcl
	@mkdir -p $(RAM256)/reports $(RAM256)/logs
	rm -f $(RAM256_CONGESTION) $(RAM256)/reports/gcell_blockage.txt
	$(call stage_env,wgacc_lp_ram256,global_route,$(RAM256)/cts.odb) STAGE=gcell_blockage \
	  REPORT=$(RAM256)/reports/gcell_blockage.txt \
	  $(PLACE_ROUTE_RUN) scripts/gcell_blockage.tcl > $(RAM256)/logs/gcell_blockage.log 2>&1 || \
	  { tail -n 5 $(RAM256)/logs/gcell_blockage.log; exit 1; }
	$(call stage_env,wgacc_lp_ram256,global_route,$(RAM256)/global_route.odb) STAGE=region_congestion \
	  BLOCKAGE=$(RAM256)/reports/gcell_blockage.txt REPORT=$(RAM256_CONGESTION) \
	  $(PLACE_ROUTE_RUN) scripts/region_congestion.tcl > $(RAM256)/logs/region_congestion.log 2>&1 || \
	  { tail -n 5 $(RAM256)/logs/region_congestion.log; exit 1; }
	@tail -n 1 $(RAM256_CONGESTION)

# hold buffers by class, with the store from the settings and its count checked
HOLD_STORE_wgacc_lp_ram256 := $(RAM256_STORE)
HOLD_STORES_wgacc_lp_ram256 := $(RAM256_STORES)
hold-buffers-ram256:
	$(MAKE) hold-buffers HOLD_LEVELS=wgacc_lp_ram256

# Analysis of the derivative with the low-power revision's partition. The clock report gives the
# store's clock pin against its own registers and fails on any other count of store macros.
RAM256_ANALYSIS := $(RAM256)/analysis
RAM256_ANALYSIS_SETTINGS := ANALYSIS_TOP=wgacc_lp_ram256 ANALYSIS_PART=wgacc_part_lp \
  ANALYSIS_LEVELS="wgacc_part_lp wgacc_lp_ram256" ANALYSIS_TOP_CONSTRAINTS=wgacc_lp_ram256 \
  ANALYSIS_TOP_VIEW=wgacc_lp_ram256 PART_LIBERTY_DIR=$(BUILD)/wgacc_part_lp/abstract ANALYSIS=$(RAM256_ANALYSIS) \
  BUS_PLAN=$(RAM256_ANALYSIS)/bus_plan.rst ANALYSIS_LATENCY=$(RAM256)/latency_netlist.log \
  ANALYSIS_STORE=$(RAM256_STORE) ANALYSIS_STORES=$(RAM256_STORES)

analysis-ram256:
	$(MAKE) analysis $(RAM256_ANALYSIS_SETTINGS)

clock-report-ram256:
	$(MAKE) clock-report $(RAM256_ANALYSIS_SETTINGS)
	grep -h -A 1 '^  store clock pins' $(RAM256_ANALYSIS)/clock/top_slow.txt

# Every check that finds the store fails once on settings that name the released master, and once
# on a count of two. The clock report reads the derivative's libraries in both cases, and the
# congestion script the blockage map that congestion-ram256 took.
RAM256_WRONG_STORE := fakeram_256x128
RAM256_WRONG_COUNT := 2
ram256_stage_env = $(call stage_env,wgacc_lp_ram256,$(1),$(2)) BUILD_DIR=$(RAM256_CHECKS)/$(3) \
  HOOKS=$(RAM256_CHECKS)/$(3)/hooks.tcl MACRO_LEF="$(LEF_DIR)/$(RAM256_STORE).lef $(LEF_DIR)/$(RAM256_WRONG_STORE).lef \
  $(wgacc_lp_ram256_VIEWS)"
ram256_bad_analysis = $(MAKE) clock-report $(RAM256_ANALYSIS_SETTINGS) ANALYSIS=$(RAM256_CHECKS)/$(1) ANALYSIS_CORNERS=slow \
  ANALYSIS_MACRO_LIBERTY="$(foreach macro,$(wgacc_part_MACROS) $(RAM256_STORE),$(LIB_DIR)/$(macro).lib)"
RAM256_PLACED := $(RAM256)/global_place

store-master-bad-ram256: $(RAM256_PLACED).def
	$(call ram256_bad_settings,floorplan_check_master,store_master $(RAM256_WRONG_STORE))
	$(call ram256_must_fail,floorplan_check_master,0 store macros of $(RAM256_WRONG_STORE). the design has 1,\
	  python3 scripts/check_floorplan.py --level wgacc_lp_ram256 --def $< \
	  --settings $(RAM256_CHECKS)/floorplan_check_master/settings.tcl \
	  $(foreach lef,$(call CHECK_LEF,wgacc_lp_ram256),--lef $(lef)) --before-legalization)
	$(call ram256_bad_settings,floorplan_check_count,store_macros $(RAM256_WRONG_COUNT))
	$(call ram256_must_fail,floorplan_check_count,1 store macros of $(RAM256_STORE). the design has 2,\
	  python3 scripts/check_floorplan.py --level wgacc_lp_ram256 --def $< \
	  --settings $(RAM256_CHECKS)/floorplan_check_count/settings.tcl \
	  $(foreach lef,$(call CHECK_LEF,wgacc_lp_ram256),--lef $(lef)) --before-legalization)
	$(call ram256_must_fail,hold_buffers_master,0 store macros of $(RAM256_WRONG_STORE). the design has 1,\
	  $(PYTHON_EXE) scripts/hold_buffers.py $(RAM256_PLACED).v --store-cells $(RAM256_WRONG_STORE) \
	  --stores $(RAM256_STORES))
	$(call ram256_must_fail,hold_buffers_count,1 store macros of $(RAM256_STORE). the design has 2,\
	  $(PYTHON_EXE) scripts/hold_buffers.py $(RAM256_PLACED).v --store-cells $(RAM256_STORE) \
	  --stores $(RAM256_WRONG_COUNT))
	$(call ram256_must_fail,clock_report_master,0 store macros of $(RAM256_WRONG_STORE). the design has 1,\
	  $(call ram256_bad_analysis,clock_report_master) ANALYSIS_STORE=$(RAM256_WRONG_STORE))
	$(call ram256_must_fail,clock_report_count,1 store macros of $(RAM256_STORE). the design has 2,\
	  $(call ram256_bad_analysis,clock_report_count) ANALYSIS_STORES=$(RAM256_WRONG_COUNT))
	$(call ram256_must_fail,store_paths_count,1 store macros of $(RAM256_STORE). the design has 2,\
	  $(MAKE) store-paths $(RAM256_ANALYSIS_SETTINGS) ANALYSIS=$(RAM256_CHECKS)/store_paths_count ANALYSIS_CORNERS=slow \
	  ANALYSIS_STORES=$(RAM256_WRONG_COUNT))
	$(call ram256_bad_settings,congestion_master,store_master $(RAM256_WRONG_STORE))
	$(call ram256_must_fail,congestion_master,0 store macros of $(RAM256_WRONG_STORE) in \S+. the design has 1,\
	  $(call ram256_stage_env,global_route,$(RAM256)/global_route.odb,congestion_master) STAGE=region_congestion \
	  BLOCKAGE=$(RAM256)/reports/gcell_blockage.txt REPORT=$(RAM256_CHECKS)/congestion_master/congestion.txt \
	  $(PLACE_ROUTE_RUN) scripts/region_congestion.tcl)
	$(call ram256_bad_settings,congestion_count,store_macros $(RAM256_WRONG_COUNT))
	$(call ram256_must_fail,congestion_count,1 store macros of $(RAM256_STORE) in \S+. the design has 2,\
	  $(call ram256_stage_env,global_route,$(RAM256)/global_route.odb,congestion_count) STAGE=region_congestion \
	  BLOCKAGE=$(RAM256)/reports/gcell_blockage.txt REPORT=$(RAM256_CHECKS)/congestion_count/congestion.txt \
	  $(PLACE_ROUTE_RUN) scripts/region_congestion.tcl)
	$(call ram256_must_fail,congestion_no_store,0 store macros of $(RAM256_STORE) in \S+. the design has 1,\
	  $(call stage_env,wgacc_lp_ram256,global_route,$(LP)/global_route.odb) STAGE=region_congestion \
	  BLOCKAGE=$(RAM256)/reports/gcell_blockage.txt REPORT=$(RAM256_CHECKS)/congestion_no_store.txt \
	  $(PLACE_ROUTE_RUN) scripts/region_congestion.tcl)
	$(call ram256_bad_settings,floorplan_stage_master,store_master $(RAM256_WRONG_STORE),place_macro -macro_name)
	$(call ram256_must_fail,floorplan_stage_master,0 store macros of $(RAM256_WRONG_STORE). the design has 1,\
	  $(call ram256_stage_env,floorplan,$(RAM256)/synth.v,floorplan_stage_master) $(PLACE_ROUTE_RUN) flow/floorplan.tcl)
	$(call ram256_bad_settings,floorplan_stage_count,store_macros $(RAM256_WRONG_COUNT),place_macro -macro_name)
	$(call ram256_must_fail,floorplan_stage_count,1 store macros of $(RAM256_STORE). the design has 2,\
	  $(call ram256_stage_env,floorplan,$(RAM256)/synth.v,floorplan_stage_count) $(PLACE_ROUTE_RUN) flow/floorplan.tcl)
	$(call ram256_bad_settings,cts_stage_master,store_master $(RAM256_WRONG_STORE),source */clock.tcl)
	$(call ram256_must_fail,cts_stage_master,0 macros of $(RAM256_WRONG_STORE) and 1 gated SRAMs,\
	  $(call ram256_stage_env,cts,$(RAM256_PLACED).odb,cts_stage_master) $(PLACE_ROUTE_RUN) flow/cts.tcl)
	$(call ram256_bad_settings,cts_stage_count,store_macros $(RAM256_WRONG_COUNT),source */clock.tcl)
	$(call ram256_must_fail,cts_stage_count,1 macros of $(RAM256_STORE) and 1 gated SRAMs .*the design has 2,\
	  $(call ram256_stage_env,cts,$(RAM256_PLACED).odb,cts_stage_count) $(PLACE_ROUTE_RUN) flow/cts.tcl)

# The congestion check fails on a global route whose layers keep a twentieth of their tracks, with a
# blockage map taken the same way. Each run reads the clock-tree database into a folder of its own.
RAM256_OVERFLOW := $(RAM256_CHECKS)/overflow
ram256_overflow_env = $(call stage_env,wgacc_lp_ram256,global_route,$(1)) BUILD_DIR=$(RAM256_OVERFLOW) \
  HOOKS=$(RAM256_OVERFLOW)/hooks.tcl
congestion-ram256-bad: scripts/gcell_blockage.tcl scripts/region_congestion.tcl
	rm -rf $(RAM256_OVERFLOW)
	@mkdir -p $(RAM256_OVERFLOW)/logs $(RAM256_OVERFLOW)/reports
	printf '%s\n' 'source $(abspath $(LAYOUT_HOOKS))' \
	  'trace add execution global_route enter {apply {args {set_global_routing_layer_adjustment M2-M7 0.95}}}' \
	  > $(RAM256_OVERFLOW)/hooks.tcl
	printf '%s\n' 'source $(abspath flow/common.tcl)' 'read_db $$env(INPUT)' \
	  'set_routing_layers -signal $$signal_layers -clock $$clock_layers' 'global_route -allow_congestion' \
	  'write_db $$env(OUTPUT)' > $(RAM256_OVERFLOW)/route.tcl
	$(call ram256_overflow_env,$(RAM256)/cts.odb) STAGE=gcell_blockage REPORT=$(RAM256_OVERFLOW)/gcell_blockage.txt \
	  $(PLACE_ROUTE_RUN) scripts/gcell_blockage.tcl > $(RAM256_OVERFLOW)/gcell_blockage.log 2>&1
	$(call ram256_overflow_env,$(RAM256)/cts.odb) STAGE=overflow OUTPUT=$(RAM256_OVERFLOW)/global_route.odb \
	  $(PLACE_ROUTE_RUN) $(RAM256_OVERFLOW)/route.tcl > $(RAM256_OVERFLOW)/route.log 2>&1
	$(call ram256_must_fail,overflow,overflowing gcells in pin edge strip .M[0-9],\
	  $(call ram256_overflow_env,$(RAM256_OVERFLOW)/global_route.odb) STAGE=region_congestion \
	  BLOCKAGE=$(RAM256_OVERFLOW)/gcell_blockage.txt REPORT=$(RAM256_OVERFLOW)/congestion_regions.txt \
	  $(PLACE_ROUTE_RUN) scripts/region_congestion.tcl)

# The store's reads and writes in both modes at both corners, flat across both levels, for the
# level that the analysis settings name: make store-paths-ram256, or store-paths-lp to compare.
.PHONY: store-paths store-paths-ram256 store-paths-lp
store-paths: analysis-parasitics $(ANALYSIS_TOP_SDC)
	@mkdir -p $(ANALYSIS)/logs $(ANALYSIS)/store
	$(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS),\
	  $(call analysis_session,$(call analysis_env,flat,$(corner),$(call analysis_top_sdc,$(mode))) MODE=$(mode) \
	    STORE_MACROS=$(ANALYSIS_STORES) REPORT=$(ANALYSIS)/store/$(mode)_$(corner).txt,\
	    scripts/store_paths.tcl,$(ANALYSIS)/logs/store_$(mode)_$(corner).log);))
	cat $(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS),$(ANALYSIS)/store/$(mode)_$(corner).txt)) \
	  > $(ANALYSIS)/store_paths.txt
	@cat $(ANALYSIS)/store_paths.txt

store-paths-ram256:
	$(MAKE) store-paths $(RAM256_ANALYSIS_SETTINGS)

store-paths-lp:
	$(MAKE) store-paths $(LP_ANALYSIS_SETTINGS) ANALYSIS_STORES=2

# sign-off's power of the derivative's top by class, the store macro found by its master
.PHONY: power-classes-ram256
power-classes-ram256:
	@mkdir -p $(RAM256)/reports
	python3 scripts/power_classes.py $(BUILD)/signoff/wgacc_lp_ram256/power/instances.tsv --sram $(RAM256_STORE) \
	  > $(RAM256)/reports/power_classes.txt
	@cat $(RAM256)/reports/power_classes.txt
