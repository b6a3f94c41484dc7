# Synthesis, layout and sign-off of wgacc, partition first

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
BUILD ?= build
export TMPDIR ?= /tmp

# kit
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef
VTS ?= LVT RVT
ss_liberty = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
cell_lef = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
cell_gds = $(foreach vt,$(1),$(PLATFORM)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
SS_LIBERTY := $(call ss_liberty,$(VTS))
FF_LIBERTY := $(subst _SS_,_FF_,$(SS_LIBERTY))
TT_LIBERTY := $(subst _SS_,_TT_,$(SS_LIBERTY))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF := $(call cell_lef,$(VTS))
CELL_GDS := $(call cell_gds,$(VTS))

# A level may name its own threshold voltages and cells not to use; the others take these.
level_vts = $(or $($(1)_VTS),$(VTS))
level_ss = $(call ss_liberty,$(call level_vts,$(1)))
level_ff = $(subst _SS_,_FF_,$(call level_ss,$(1)))
level_tt = $(subst _SS_,_TT_,$(call level_ss,$(1)))
level_cell_lef = $(call cell_lef,$(call level_vts,$(1)))
level_cell_gds = $(call cell_gds,$(call level_vts,$(1)))
level_dont_use = $(or $($(1)_DONT_USE),$(DONT_USE))
PYTHON_EXE ?= python3
SIGNOFF_SDC_DIR := /opt/signoff

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops enter only at the scan swap, and clock
# gates only where the RTL instantiates them.
DONT_USE := DFFHQx4_* DFFLQx4_* SDF* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*

# partition
wgacc_part_TOP := wgacc_part
wgacc_part_RTL ?= $(addprefix rtl/,wgacc_pkg.sv wgacc_part.sv wgacc_station.sv wgacc_bank_control.sv \
  wgacc_lane.sv wgacc_bf16_multiply.sv wgacc_fp32_add.sv wgacc_drain_port.sv wgacc_clock_gate.sv wgacc_rf_128x64.sv)
wgacc_part_MACROS := fakeregfile_128x64

# top, with the partition as a black box until its abstract exists
PART_VIEW := $(BUILD)/wgacc_part/abstract/wgacc_part
wgacc_TOP := wgacc
wgacc_MACROS := fakeram_256x128
wgacc_BLACKBOXES := $(if $(wildcard $(PART_VIEW)_slow.lib),,wgacc_part)
wgacc_RTL ?= $(filter-out $(wgacc_part_RTL),$(wildcard rtl/*.sv)) rtl/wgacc_pkg.sv rtl/wgacc_clock_gate.sv \
  $(if $(wgacc_BLACKBOXES),rtl/wgacc_part.sv)
wgacc_VIEWS := $(if $(wgacc_BLACKBOXES),,$(PART_VIEW).lef)
wgacc_VIEW_LIBERTY := $(if $(wgacc_BLACKBOXES),,$(PART_VIEW)_slow.lib)
wgacc_FAST_VIEW_LIBERTY := $(if $(wgacc_BLACKBOXES),,$(PART_VIEW)_fast.lib)
wgacc_GDS := $(BUILD)/wgacc_part/final.gds

# Levels listed here take their final layout from the ECO stage. At both levels timing repair
# rebuffers the scan_en tree after placement, which left SE pins over the slew limit after
# routing (0.347 ns against 0.32 in the partition), and the ECO's design repair mends them.
ECO_LEVELS ?= wgacc_part wgacc
# Levels listed here take it from the power recovery after the ECO stage.
POWER_LEVELS ?=
# A level built by a stage of its own names it in <level>_ROUTED_STAGE.
routed = $(BUILD)/$(1)/$(or $($(1)_ROUTED_STAGE),$(if $(filter $(1),$(POWER_LEVELS)),power,$(if \
  $(filter $(1),$(ECO_LEVELS)),eco,detail_route)))

LEVELS := wgacc_part wgacc

.PHONY: all part top synth abstract views layout layout-part layout-top signoff pictures ci-flow early \
  check-floorplan equivalence clean-flow FORCE
all: part

part: $(BUILD)/wgacc_part/reports/timing.txt $(BUILD)/wgacc_part/placed.def

# The top reads the partition's abstract, so it runs in a second call that sees the views.
top: abstract
	$(MAKE) $(BUILD)/wgacc/reports/timing.txt $(BUILD)/wgacc/placed.def

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

# A stamp holds the checksum of a step's inputs and settings and is rewritten only when that
# changes, so steps rerun on a change of content and not on a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(STAMP_SETTINGS)'; sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
define synthesis
$(BUILD)/$(1)/stamps/synth: STAMP_SETTINGS = $(call level_vts,$(1)) $(call level_dont_use,$(1)) $$($(1)_BLACKBOXES)
$(BUILD)/$(1)/stamps/synth: $$($(1)_RTL) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) \
    $$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib) $$($(1)_VIEW_LIBERTY) FORCE
	$$(stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/stages
	TOP=$$($(1)_TOP) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) LIBERTY="$(call level_ss,$(1))" \
	MACRO_LIBERTY="$$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib) $$($(1)_VIEW_LIBERTY)" \
	DONT_USE="$(call level_dont_use,$(1))" BLACKBOXES="$$($(1)_BLACKBOXES)" RTL_FILES="$$($(1)_RTL)" \
	SDC=constraints/$(1)_func.sdc SIGNOFF_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1
	python3 scripts/count_cells.py $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/reports/synth_counts.txt
	@test -f $(BUILD)/$(1)/reports/first_synth_counts.txt || \
	  cp $(BUILD)/$(1)/reports/synth_counts.txt $(BUILD)/$(1)/reports/first_synth_counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# Environment of a layout stage: level, stage and its input.
define stage_env
LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) INPUT=$(3) TOP=$($(1)_TOP) PLATFORM=$(PLATFORM) \
TECH_LEF=$(TECH_LEF) CELL_LEF="$(call level_cell_lef,$(1))" LIBERTY="$(call level_ss,$(1))" CORNER=slow \
MACRO_LEF="$(foreach m,$($(1)_MACROS),$(LEF_DIR)/$(m).lef) $($(1)_VIEWS)" \
MACRO_LIBERTY="$(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib) $($(1)_VIEW_LIBERTY)" \
SDC=constraints/$(1)_func.sdc DONT_USE="$(call level_dont_use,$(1))" HOOKS=$(LAYOUT_HOOKS) \
$(if $(filter $(2),$(CORNER_STAGES)),FAST_LIBERTY="$(call level_ff,$(1))" \
  FAST_MACRO_LIBERTY="$(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib) $($(1)_FAST_VIEW_LIBERTY)")
endef

# Stages from the clock tree on repair and report at the slow and the fast corner together.
CORNER_STAGES := cts global_route detail_route eco

# A layout stage reads the database of the stage before and saves its own.
define layout_stage
$(BUILD)/$(1)/stamps/$(2): STAMP_SETTINGS = $(call level_vts,$(1)) $(call level_dont_use,$(1))
$(BUILD)/$(1)/stamps/$(2): $(3) flow/$(2).tcl flow/common.tcl $(LAYOUT_HOOKS) $$(wildcard flow/$(1)/*.tcl) $$($(1)_FLOW_INPUTS) \
    constraints/$(1)_func.sdc $$($(1)_VIEWS) $$($(1)_VIEW_LIBERTY) $$($(1)_FAST_VIEW_LIBERTY) FORCE
	$$(stamp)

$(or $(4),$(BUILD)/$(1)/$(2).odb): $(BUILD)/$(1)/stamps/$(2) | $(3)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call stage_env,$(1),$(2),$(3)) $(PLACE_ROUTE_RUN) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1
endef

define layout_level
$(call layout_stage,$(1),floorplan,$(BUILD)/$(1)/synth.v)
$(call layout_stage,$(1),pdn,$(BUILD)/$(1)/floorplan.odb)
$(call layout_stage,$(1),scan_swap,$(BUILD)/$(1)/pdn.odb)
$(call layout_stage,$(1),global_place,$(BUILD)/$(1)/scan_swap.odb)
$(call layout_stage,$(1),scan_stitch,$(BUILD)/$(1)/global_place.odb)
$(call layout_stage,$(1),detail_place,$(BUILD)/$(1)/scan_stitch.odb)
$(call layout_stage,$(1),timing,$(BUILD)/$(1)/detail_place.odb,$(BUILD)/$(1)/reports/timing.txt)

$(call layout_stage,$(1),cts,$(BUILD)/$(1)/detail_place.odb)
$(call layout_stage,$(1),global_route,$(BUILD)/$(1)/cts.odb)
$(call layout_stage,$(1),detail_route,$(BUILD)/$(1)/global_route.odb)
$(call layout_stage,$(1),eco,$(BUILD)/$(1)/detail_route.odb)
$(call layout_stage,$(1),power,$(BUILD)/$(1)/eco.odb)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/detail_place.odb
	cp $(BUILD)/$(1)/detail_place.def $$@

$(BUILD)/$(1)/final.def: $(call routed,$(1)).odb
	cp $(call routed,$(1)).v $(BUILD)/$(1)/final.v
	cp $(call routed,$(1)).def $$@

# GDS: the kit's cells and the partition's own GDS merged into the DEF by KLayout
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def scripts/merge_gds.py $$($(1)_GDS)
	$(PYTHON_EXE) scripts/merge_gds.py --def $$< --tech-lef $(TECH_LEF) \
	  $$(foreach lef,$(call level_cell_lef,$(1)) $$(foreach m,$$($(1)_MACROS),$(LEF_DIR)/$$(m).lef) $$($(1)_VIEWS),--lef $$(lef)) \
	  $$(foreach gds,$(call level_cell_gds,$(1)) $$($(1)_GDS),--gds $$(gds)) --allow-empty 'fake.*' \
	  --layer-map $(PLATFORM)/KLayout/asap7.lyt --output $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# Partition views from the routed layout: LEF, netlist, SPEF and a timing model of each corner,
# every corner in a session of its own.
define partition_views
$(eval $(call layout_stage,$(1),abstract,$(call routed,$(1)).odb,$(2)_slow.lib))
$(2)_fast.lib: $(2)_slow.lib
	$(call stage_env,$(1),abstract,$(call routed,$(1)).odb) LIBERTY="$(call level_ff,$(1))" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_fast.log 2>&1
$(2)_typical.lib: $(2)_slow.lib
	$(call stage_env,$(1),abstract,$(call routed,$(1)).odb) LIBERTY="$(call level_tt,$(1))" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_typical.log 2>&1
endef
PART_ROUTED := $(call routed,wgacc_part).odb
$(eval $(call partition_views,wgacc_part,$(PART_VIEW)))
abstract: $(PART_VIEW)_fast.lib $(PART_VIEW)_typical.lib

layout-part: $(BUILD)/wgacc_part/final.gds abstract

# The top reads the partition's views, so it runs in a second call that sees them.
layout-top: layout-part
	$(MAKE) $(BUILD)/wgacc/final.gds

layout: layout-top

# Every level from scratch to GDS, then sign-off of the partitions, of the tops and of their
# ECOs, whole runs, and the project's own checks on the final netlists and layouts. A top's
# sign-off reads its partition's, so the partitions go first. SIGNOFF_JOBS levels run side by
# side, each with SIGNOFF_THREADS threads.
SIGNOFF_LEVELS = $(LEVELS)
SIGNOFF_JOBS ?= 1
SIGNOFF_THREADS ?= $(THREADS)
OWN_CHECKS = own-checks
signoff: layout
	status=0; \
	for wave in "$(filter wgacc_part%,$(SIGNOFF_LEVELS))" "$(filter-out wgacc_part%,$(SIGNOFF_LEVELS))"; do \
	  printf '%s\n' $$wave | xargs -P $(SIGNOFF_JOBS) -I{} sh -c \
	    'signoff run signoff/{}.toml -j $(SIGNOFF_THREADS) > $(BUILD)/{}/logs/signoff.log 2>&1' || status=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do tail -n 1 $(BUILD)/$$level/logs/signoff.log; done; \
	for target in $(OWN_CHECKS); do $(MAKE) $$target || status=1; done; \
	exit $$status

# scan flush, four-state reset check and latency on the final netlists, latency on RTL, analysis,
# and the static drop of each rail summed over both levels
.PHONY: own-checks
own-checks: layout
	status=0; \
	tb/scan/run.sh --stage final > $(BUILD)/scan.log 2>&1 || status=1; tail -n 1 $(BUILD)/scan.log; \
	tb/xprop/run.sh --netlist final > $(BUILD)/xprop.log 2>&1 || status=1; tail -n 1 $(BUILD)/xprop.log; \
	tb/latency/run.sh > $(BUILD)/latency.log 2>&1 || status=1; tail -n 1 $(BUILD)/latency.log; \
	tb/latency/run_netlist.sh > $(BUILD)/latency_netlist.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/latency_netlist.log; \
	$(MAKE) crossing-top > $(BUILD)/crossing.log 2>&1 || status=1; tail -n 1 $(BUILD)/crossing.log; \
	$(MAKE) analysis > $(BUILD)/analysis.log 2>&1 || status=1; tail -n 1 $(BUILD)/analysis.log; \
	python3 scripts/ir_sums.py --partition $(BUILD)/signoff/wgacc_part/report.json \
	  --top $(BUILD)/signoff/wgacc/report.json > $(BUILD)/ir_sums.log 2>&1 || status=1; tail -n 1 $(BUILD)/ir_sums.log; \
	exit $$status

# placement pictures of both levels and the top's supply grid
PICTURES ?= $(BUILD)/pictures
placement_picture = $(PYTHON_EXE) scripts/picture.py --def $(BUILD)/$(1)/final.def --width $(2) \
  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(foreach m,$($(1)_MACROS),$(LEF_DIR)/$(m).lef) $(PART_VIEW).lef,--lef $(lef)) \
  --output $(PICTURES)/$(1).png > $(PICTURES)/$(1).log 2>&1
pictures:
	@mkdir -p $(PICTURES)
	$(call placement_picture,wgacc_part,700)
	$(call placement_picture,wgacc,1600)
	TECH_LEF=$(TECH_LEF) CELL_LEF="$(CELL_LEF)" MACRO_LEF="$(foreach m,$(wgacc_MACROS),$(LEF_DIR)/$(m).lef) $(PART_VIEW).lef" \
	  DEF=$(BUILD)/wgacc/final.def IMAGE=$(PICTURES)/wgacc_grid.png RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(PICTURES)/wgacc_grid.log 2>&1

# floorplan and scan targets
CHECK_LEF = $(CELL_LEF) $(foreach m,$($(1)_MACROS),$(LEF_DIR)/$(m).lef) $($(1)_VIEWS)
check_floorplan = python3 scripts/check_floorplan.py --level $(1) --def $(2) --settings flow/$(1)/settings.tcl \
  $(foreach lef,$(call CHECK_LEF,$(1)),--lef $(lef)) $(3)

check-floorplan: $(BUILD)/wgacc_part/placed.def
	$(call check_floorplan,wgacc_part,$<,--chains)
	$(if $(wildcard $(BUILD)/wgacc/placed.def),$(call check_floorplan,wgacc,$(BUILD)/wgacc/placed.def,--chains))
	$(if $(wildcard $(BUILD)/wgacc/placed.def),python3 scripts/bump_sources.py $(BUILD)/wgacc/placed.def --check signoff/wgacc.toml)

# CI: the partition from synthesis to global placement, held to the floorplan targets, then the
# equivalence check of that netlist against the RTL
ci-flow: $(BUILD)/wgacc_part/global_place.odb
	$(call check_floorplan,wgacc_part,$(BUILD)/wgacc_part/global_place.def)
	$(MAKE) equivalence NETLIST=$(BUILD)/wgacc_part/global_place.v

NETLIST ?= $(BUILD)/wgacc_part/synth.v
equivalence: $(NETLIST)
	LIBERTY="$(SS_LIBERTY)" MACRO_LIBERTY="$(LIB_DIR)/fakeregfile_128x64.lib" TOP=wgacc_part \
	RTL_FILES="$(wgacc_part_RTL)" STAGES=$(BUILD)/wgacc_part/stages THREADS=$(THREADS) \
	  $(EQUIVALENCE_RUN) $(NETLIST) $(BUILD)/wgacc_part/equivalence > $(BUILD)/wgacc_part/logs/equivalence.log 2>&1
	@tail -1 $(BUILD)/wgacc_part/logs/equivalence.log

# sign-off's early checks: each level's placed DEF, or the synthesized top until it is placed
early: $(BUILD)/wgacc_part/placed.def $(BUILD)/wgacc/synth.v
	signoff run signoff/wgacc_part.toml --early $(BUILD)/wgacc_part/placed.def
	signoff run signoff/wgacc.toml --early \
	  $(if $(wildcard $(BUILD)/wgacc/placed.def),$(BUILD)/wgacc/placed.def,$(BUILD)/wgacc/synth.v)

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# checks of every landing (the README's test command)
.PHONY: ci
ci:
	scripts/ci.sh

include mk/views.mk
include mk/analysis.mk
include mk/eco1.mk
include mk/grade1g.mk
include mk/spare.mk
include mk/eco2.mk
include mk/hold.mk
include mk/derivative.mk
include mk/derivative_checks.mk
include mk/derivative_pictures.mk
include mk/lowpower.mk
include mk/lowpower_checks.mk
include mk/lowpower_tests.mk
include mk/ram256.mk
include mk/ram256_tests.mk
include mk/ram256_checks.mk
include mk/sram_clocks.mk
include mk/reset_checks.mk
