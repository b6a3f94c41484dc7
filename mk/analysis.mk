# Analysis across both levels: flat timing, the timing models against it, clocks, utilization and the bus plan

ANALYSIS ?= $(BUILD)/analysis
# the top's build folder (a level name), so that the same analysis runs on an ECO of the top
ANALYSIS_TOP ?= wgacc
# the partition's build folder and the levels read, so that the same analysis runs on the 1 GHz grade
ANALYSIS_PART ?= wgacc_part
ANALYSIS_LEVELS ?= $(LEVELS)
# the top's constraints by mode, <name>_<mode>.sdc, and the name of its hand-off constraints
ANALYSIS_TOP_CONSTRAINTS ?= wgacc
ANALYSIS_TOP_VIEW ?= wgacc
BUS_PLAN ?= doc/bus_plan.rst
ANALYSIS_THREADS ?= 4
ANALYSIS_PARTITIONS := $(shell sed -n 's/^set partitions {\(.*\)}/\1/p' flow/wgacc/settings.tcl)
ANALYSIS_MODES := func shift
ANALYSIS_CORNERS := slow fast
ANALYSIS_SDC_DIR ?= constraints
# the top's store master, and the count of store macros that the clock report and the bus plan
# must find, where a level gives it
ANALYSIS_STORE ?= $(wgacc_MACROS)
ANALYSIS_STORES ?=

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

ANALYSIS_MACRO_LIBERTY := $(foreach macro,$(wgacc_part_MACROS) $(ANALYSIS_STORE),$(LIB_DIR)/$(macro).lib)
ANALYSIS_LIBERTY_slow = $(call level_ss,$(ANALYSIS_PART)) $(ANALYSIS_MACRO_LIBERTY)
ANALYSIS_LIBERTY_fast = $(call level_ff,$(ANALYSIS_PART)) $(ANALYSIS_MACRO_LIBERTY)

# timing models of the partition that the top view reads, <partition level>_<corner>.lib
PART_LIBERTY_DIR ?= $(patsubst %/,%,$(dir $(PART_VIEW)))

# environment of an analysis session: view (part, top or flat), corner, constraints
analysis_env = VIEW=$(1) CORNER=$(2) SDC=$(3) PARTITIONS="$(ANALYSIS_PARTITIONS)" \
  LIBERTY="$(ANALYSIS_LIBERTY_$(2))" PART_LIBERTY=$(PART_LIBERTY_DIR)/$(ANALYSIS_PART)_$(2).lib \
  PART_NETLIST=$(call analysis_netlist,$(ANALYSIS_PART)) PART_SPEF=$(call analysis_spef,$(ANALYSIS_PART),$(2)) \
  TOP_NETLIST=$(call analysis_netlist,$(ANALYSIS_TOP)) TOP_SPEF=$(call analysis_spef,$(ANALYSIS_TOP),$(2)) \
  PART_SOURCE="$(call analysis_source,$(ANALYSIS_PART),$(2))" TOP_SOURCE="$(call analysis_source,$(ANALYSIS_TOP),$(2))" \
  TYPICAL_VIEW_CELLS="$(wgacc_part_MACROS)" SRAM_CELLS="$(wgacc_part_MACROS) $(ANALYSIS_STORE)" STORE_CELLS="$(ANALYSIS_STORE)" \
  $(if $(ANALYSIS_STORES),STORE_MACROS=$(ANALYSIS_STORES))

# runs a session and shows the end of its log if it fails
analysis_session = $(1) $(PLACE_ROUTE_RUN) $(2) > $(3) 2>&1 || { tail -n 5 $(3); exit 1; }

.PHONY: analysis analysis-parasitics flat-timing model-check clock-report utilization bus-plan
analysis flat-timing model-check clock-report analysis-parasitics: THREADS = $(ANALYSIS_THREADS)

# The model check comes last, so that a failing model leaves the other results in place.
analysis: flat-timing clock-report utilization bus-plan model-check

# placement estimates of every level that is not routed yet, one RC set for both corners
analysis-parasitics:
	@mkdir -p $(ANALYSIS)/logs
	$(foreach level,$(ANALYSIS_LEVELS),$(if $(call analysis_routed,$(level)),,\
	  $(call analysis_session,LIBERTY="$(ANALYSIS_LIBERTY_slow) $(if $(filter $(ANALYSIS_TOP),$(level)),$(PART_LIBERTY_DIR)/$(ANALYSIS_PART)_slow.lib)" \
	    DB=$(BUILD)/$(level)/$(call analysis_stage,$(level)).odb SDC=$(ANALYSIS_SDC_DIR)/$(level)_func.sdc \
	    SPEF=$(ANALYSIS)/parasitics/$(level).spef PLATFORM=$(PLATFORM),\
	    scripts/estimate_parasitics.tcl,$(ANALYSIS)/logs/parasitics_$(level).log);))

# The top's port budgets count from the mean clock arrival at the top's own registers, as in its
# sign-off. Read flat, the sign-off's procedure would take the partitions' registers into the
# mean as well (75 ps later at SS), so once the top is routed, flat timing and the model check
# read the top's hand-off constraints, which name the reference pin that the top alone gives.
analysis_top_sdc = $(if $(call analysis_routed,$(ANALYSIS_TOP)),$(VIEWS)/$(ANALYSIS_TOP)/$(ANALYSIS_TOP_VIEW)_$(1).sdc,$(ANALYSIS_SDC_DIR)/$(ANALYSIS_TOP_CONSTRAINTS)_$(1).sdc)
ANALYSIS_TOP_SDC := $(foreach mode,$(ANALYSIS_MODES),$(call analysis_top_sdc,$(mode)))

flat-timing: analysis-parasitics $(ANALYSIS_TOP_SDC)
	@mkdir -p $(ANALYSIS)/logs $(ANALYSIS)/timing
	$(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS),\
	  $(call analysis_session,$(call analysis_env,flat,$(corner),$(call analysis_top_sdc,$(mode))) MODE=$(mode) \
	    REPORT=$(ANALYSIS)/timing/$(mode)_$(corner).txt SUMMARY=$(ANALYSIS)/timing/$(mode)_$(corner).json,\
	    scripts/flat_timing.tcl,$(ANALYSIS)/logs/timing_$(mode)_$(corner).log);))
	@tail -q -n 1 $(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS),\
	  $(ANALYSIS)/logs/timing_$(mode)_$(corner).log))

# The top with the partition's timing models, every segment of the flat timing against its flat
# slack. Run on its own, the check compares with the flat summaries that $(ANALYSIS)/timing holds.
MODEL_OPTIMISM_LIMIT ?= 5
model-check: analysis-parasitics $(ANALYSIS_TOP_SDC) $(if $(filter analysis flat-timing,$(MAKECMDGOALS)),flat-timing)
	@mkdir -p $(ANALYSIS)/logs $(ANALYSIS)/models
	$(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS),\
	  $(call analysis_session,$(call analysis_env,top,$(corner),$(call analysis_top_sdc,$(mode))) MODE=$(mode) \
	    REPORT=$(ANALYSIS)/models/$(mode)_$(corner).txt SUMMARY=$(ANALYSIS)/models/$(mode)_$(corner).json,\
	    scripts/flat_timing.tcl,$(ANALYSIS)/logs/models_$(mode)_$(corner).log);))
	python3 scripts/compare_models.py --flat $(ANALYSIS)/timing --models $(ANALYSIS)/models \
	  --modes "$(ANALYSIS_MODES)" --corners "$(ANALYSIS_CORNERS)" --limit $(MODEL_OPTIMISM_LIMIT) \
	  --output $(ANALYSIS)/models/check.txt

clock-report: analysis-parasitics
	@mkdir -p $(ANALYSIS)/logs $(ANALYSIS)/clock
	$(foreach view,part top flat,$(foreach corner,$(ANALYSIS_CORNERS),\
	  $(call analysis_session,$(call analysis_env,$(view),$(corner),$(ANALYSIS_SDC_DIR)/$(if $(filter part,$(view)),$(ANALYSIS_PART),$(ANALYSIS_TOP_CONSTRAINTS))_func.sdc) \
	    REPORT=$(ANALYSIS)/clock/$(view)_$(corner).txt SUMMARY=$(ANALYSIS)/clock/$(view)_$(corner).json,\
	    scripts/clock_report.tcl,$(ANALYSIS)/logs/clock_$(view)_$(corner).log);))

# utilization by region and the SLVT share, of the placed and the routed layout of each level; a
# level that is an ECO on another's routed layout names that level's placement in <level>_PLACED_DEF
placed_def = $(or $($(1)_PLACED_DEF),$(BUILD)/$(1)/detail_place.def)
utilization:
	@mkdir -p $(ANALYSIS)
	python3 scripts/utilization.py $(foreach level,$(ANALYSIS_LEVELS),\
	  --def $(level)=$(call placed_def,$(level)) \
	  $(if $(wildcard $(BUILD)/$(level)/final.def),--def $(level)=$(BUILD)/$(level)/final.def)) \
	  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,$(ANALYSIS_PART)) $(foreach macro,$(wgacc_part_MACROS) $(ANALYSIS_STORE),$(LEF_DIR)/$(macro).lef) \
	    $(PART_LIBERTY_DIR)/$(ANALYSIS_PART).lef,--lef $(lef)) \
	  $(foreach level,$(ANALYSIS_LEVELS),--settings $(level)=flow/$(level)/settings.tcl) \
	  --output $(ANALYSIS)/utilization.txt

# The bus plan names the commit of its run, with +changes where the tree differs from it apart
# from the plan itself, and reads the latency bench of the final netlists.
analysis_run = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- . ':!doc/bus_plan.rst'),+changes)
ANALYSIS_LATENCY ?= $(BUILD)/latency_netlist.log

bus-plan: flat-timing clock-report
	python3 scripts/bus_plan.py --timing $(ANALYSIS)/timing --clock $(ANALYSIS)/clock \
	  --top-def $(call analysis_def,$(ANALYSIS_TOP)) --partitions "$(ANALYSIS_PARTITIONS)" --store-cells "$(ANALYSIS_STORE)" \
	  $(if $(ANALYSIS_STORES),--stores $(ANALYSIS_STORES)) \
	  --top-source "$(call analysis_source,$(ANALYSIS_TOP),slow)" --part-source "$(call analysis_source,$(ANALYSIS_PART),slow)" \
	  --run "$(analysis_run)" --latency $(ANALYSIS_LATENCY) --write-limit 17 --egress-limit 11 \
	  --output $(BUS_PLAN)
