# Analysis across both levels: flat timing, clocks, utilization and the bus plan

ANALYSIS := $(BUILD)/analysis
ANALYSIS_THREADS ?= 4
ANALYSIS_PARTITIONS := $(shell sed -n 's/^set partitions {\(.*\)}/\1/p' flow/wgacc/settings.tcl)
ANALYSIS_MODES := func shift
ANALYSIS_CORNERS := slow fast
ANALYSIS_SDC_DIR ?= constraints

# A level is read routed once its final netlist exists, else at the latest saved stage below,
# with parasitics estimated from placement. wgacc_part_ANALYSIS_STAGE or wgacc_ANALYSIS_STAGE
# picks a stage by hand.
ANALYSIS_STAGES := global_route cts detail_place
analysis_stage = $(or $($(1)_ANALYSIS_STAGE),$(if $(wildcard $(BUILD)/$(1)/final.v),final,$(or \
  $(firstword $(foreach stage,$(ANALYSIS_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))),detail_place)))
analysis_routed = $(filter final,$(call analysis_stage,$(1)))
analysis_netlist = $(BUILD)/$(1)/$(call analysis_stage,$(1)).v
analysis_def = $(BUILD)/$(1)/$(call analysis_stage,$(1)).def
analysis_spef = $(if $(call analysis_routed,$(1)),$(firstword $(wildcard $(BUILD)/$(1)/final_$(2).spef \
  $(BUILD)/$(1)/final.spef $(call routed,$(1)).spef) $(BUILD)/$(1)/final_$(2).spef),$(ANALYSIS)/parasitics/$(1).spef)
analysis_source = $(if $(call analysis_routed,$(1)),routed layout from final.v with parasitics extracted into \
  $(notdir $(call analysis_spef,$(1),$(2))),stage $(call analysis_stage,$(1)) from $(call analysis_stage,$(1)).v with \
  parasitics estimated from placement$(if $(filter detail_place,$(call analysis_stage,$(1))), and no clock tree))

ANALYSIS_MACRO_LIBERTY := $(foreach macro,$(wgacc_part_MACROS) $(wgacc_MACROS),$(LIB_DIR)/$(macro).lib)
ANALYSIS_LIBERTY_slow := $(SS_LIBERTY) $(ANALYSIS_MACRO_LIBERTY)
ANALYSIS_LIBERTY_fast := $(FF_LIBERTY) $(ANALYSIS_MACRO_LIBERTY)

# environment of an analysis session: view (part, top or flat), corner, constraints
analysis_env = VIEW=$(1) CORNER=$(2) SDC=$(3) PARTITIONS="$(ANALYSIS_PARTITIONS)" \
  LIBERTY="$(ANALYSIS_LIBERTY_$(2))" PART_LIBERTY=$(PART_VIEW)_$(2).lib \
  PART_NETLIST=$(call analysis_netlist,wgacc_part) PART_SPEF=$(call analysis_spef,wgacc_part,$(2)) \
  TOP_NETLIST=$(call analysis_netlist,wgacc) TOP_SPEF=$(call analysis_spef,wgacc,$(2)) \
  PART_SOURCE="$(call analysis_source,wgacc_part,$(2))" TOP_SOURCE="$(call analysis_source,wgacc,$(2))" \
  TYPICAL_VIEW_CELLS="$(wgacc_part_MACROS)" SRAM_CELLS="$(wgacc_part_MACROS) $(wgacc_MACROS)"

# runs a session and shows the end of its log if it fails
analysis_session = $(1) $(PLACE_ROUTE_RUN) $(2) > $(3) 2>&1 || { tail -n 5 $(3); exit 1; }

.PHONY: analysis analysis-parasitics flat-timing clock-report utilization bus-plan
analysis flat-timing clock-report analysis-parasitics: THREADS = $(ANALYSIS_THREADS)

analysis: flat-timing clock-report utilization bus-plan

# placement estimates of every level that is not routed yet, one RC set for both corners
analysis-parasitics:
	@mkdir -p $(ANALYSIS)/logs
	$(foreach level,$(LEVELS),$(if $(call analysis_routed,$(level)),,\
	  $(call analysis_session,LIBERTY="$(ANALYSIS_LIBERTY_slow) $(if $(filter wgacc,$(level)),$(PART_VIEW)_slow.lib)" \
	    DB=$(BUILD)/$(level)/$(call analysis_stage,$(level)).odb SDC=$(ANALYSIS_SDC_DIR)/$(level)_func.sdc \
	    SPEF=$(ANALYSIS)/parasitics/$(level).spef PLATFORM=$(PLATFORM),\
	    scripts/estimate_parasitics.tcl,$(ANALYSIS)/logs/parasitics_$(level).log);))

flat-timing: analysis-parasitics
	@mkdir -p $(ANALYSIS)/logs $(ANALYSIS)/timing
	$(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS),\
	  $(call analysis_session,$(call analysis_env,flat,$(corner),$(ANALYSIS_SDC_DIR)/wgacc_$(mode).sdc) MODE=$(mode) \
	    REPORT=$(ANALYSIS)/timing/$(mode)_$(corner).txt SUMMARY=$(ANALYSIS)/timing/$(mode)_$(corner).json,\
	    scripts/flat_timing.tcl,$(ANALYSIS)/logs/timing_$(mode)_$(corner).log);))
	@tail -q -n 1 $(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS),\
	  $(ANALYSIS)/logs/timing_$(mode)_$(corner).log))

clock-report: analysis-parasitics
	@mkdir -p $(ANALYSIS)/logs $(ANALYSIS)/clock
	$(foreach view,part top flat,$(foreach corner,$(ANALYSIS_CORNERS),\
	  $(call analysis_session,$(call analysis_env,$(view),$(corner),$(ANALYSIS_SDC_DIR)/$(if $(filter part,$(view)),wgacc_part,wgacc)_func.sdc) \
	    REPORT=$(ANALYSIS)/clock/$(view)_$(corner).txt SUMMARY=$(ANALYSIS)/clock/$(view)_$(corner).json,\
	    scripts/clock_report.tcl,$(ANALYSIS)/logs/clock_$(view)_$(corner).log);))

# utilization by region and the SLVT share, of the placed and the routed layout of each level
utilization:
	@mkdir -p $(ANALYSIS)
	python3 scripts/utilization.py $(foreach level,$(LEVELS),\
	  --def $(level)=$(BUILD)/$(level)/detail_place.def \
	  $(if $(wildcard $(BUILD)/$(level)/final.def),--def $(level)=$(BUILD)/$(level)/final.def)) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(wgacc_part_MACROS) $(wgacc_MACROS),$(LEF_DIR)/$(macro).lef) \
	    $(PART_VIEW).lef,--lef $(lef)) \
	  --settings wgacc_part=flow/wgacc_part/settings.tcl --settings wgacc=flow/wgacc/settings.tcl \
	  --output $(ANALYSIS)/utilization.txt

bus-plan: flat-timing clock-report
	python3 scripts/bus_plan.py --timing $(ANALYSIS)/timing --clock $(ANALYSIS)/clock \
	  --top-def $(call analysis_def,wgacc) --partitions "$(ANALYSIS_PARTITIONS)" \
	  --top-source "$(call analysis_source,wgacc,slow)" --part-source "$(call analysis_source,wgacc_part,slow)" \
	  --output doc/bus_plan.rst
