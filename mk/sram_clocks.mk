# Clock slew at the SRAM clock pins of every level with SRAMs, against its registers' worst, at SS and FF

SRAM_CLOCKS ?= $(BUILD)/sram_clocks
SRAM_CLOCK_TABLE ?= $(SRAM_CLOCKS)/table.rst
SRAM_CLOCK_LEVELS ?= wgacc_part wgacc_part_1g wgacc_part_1g_spare wgacc_part_lp \
  wgacc wgacc_eco1 wgacc_1g wgacc_1g_spare wgacc_1g_eco2 wgacc_2x2 wgacc_lp wgacc_lp_ram256
SRAM_CLOCK_THREADS ?= 1
# names the build in the table's title
SRAM_CLOCK_RUN ?= build $(abspath $(BUILD))

# the partition whose timing models each top reads, and the constraints of levels without their own
sram_clock_partition = $(or $(word 2,$(subst :, ,$(filter $(1):%,wgacc:wgacc_part wgacc_eco1:wgacc_part \
  wgacc_2x2:wgacc_part wgacc_1g:wgacc_part_1g wgacc_1g_spare:wgacc_part_1g_spare wgacc_1g_eco2:wgacc_part_1g_spare \
  wgacc_lp:wgacc_part_lp wgacc_lp_ram256:wgacc_part_lp))),$(error no partition known for $(1)))
sram_clock_sdc = $(firstword $(wildcard constraints/$(1)_func.sdc) constraints/wgacc_func.sdc)
sram_clock_macros = $(or $($(1)_MACROS),$(wgacc_MACROS))
sram_clock_is_part = $(filter wgacc_part,$($(1)_TOP))

# One session a level and corner, with the level read as the analysis reads it once routed.
sram_clock_view = $(if $(call sram_clock_is_part,$(1)),VIEW=part PART_NETLIST=$(BUILD)/$(1)/final.v \
  PART_SPEF=$(call analysis_spef,$(1),$(2)) PART_SOURCE="$(call analysis_source,$(1),$(2))",VIEW=top \
  TOP_NETLIST=$(BUILD)/$(1)/final.v TOP_SPEF=$(call analysis_spef,$(1),$(2)) TOP_SOURCE="$(call analysis_source,$(1),$(2))" \
  PART_LIBERTY=$(BUILD)/$(call sram_clock_partition,$(1))/abstract/$(call sram_clock_partition,$(1))_$(2).lib)
sram_clock_liberty = $(if $(filter slow,$(2)),$(call level_ss,$(1)),$(call level_ff,$(1))) \
  $(foreach macro,$(call sram_clock_macros,$(1)),$(LIB_DIR)/$(macro).lib)

# The sessions take a second or two, so they run every time rather than track the layouts.
define sram_clock_session
$(SRAM_CLOCKS)/$(1)_$(2).tsv: scripts/sram_clock_slews.tcl scripts/analysis_load.tcl FORCE
	@mkdir -p $(SRAM_CLOCKS)/logs
	@test -f $(BUILD)/$(1)/final.v || { echo "$(1) is not routed in $(BUILD)"; exit 1; }
	$(call sram_clock_view,$(1),$(2)) CORNER=$(2) PARTITIONS="$(ANALYSIS_PARTITIONS)" LEVEL=$(1) \
	  SDC=$(call sram_clock_sdc,$(1)) LIBERTY="$(call sram_clock_liberty,$(1),$(2))" \
	  SRAM_CELLS="$(call sram_clock_macros,$(1))" TYPICAL_VIEW_CELLS= REPORT=$$@.part \
	  $$(PLACE_ROUTE_RUN) scripts/sram_clock_slews.tcl > $(SRAM_CLOCKS)/logs/$(1)_$(2).log 2>&1 || \
	  { tail -n 5 $(SRAM_CLOCKS)/logs/$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef
$(SRAM_CLOCKS)/%.tsv: THREADS = $(SRAM_CLOCK_THREADS)
$(foreach level,$(SRAM_CLOCK_LEVELS),$(foreach corner,slow fast,$(eval $(call sram_clock_session,$(level),$(corner)))))

.PHONY: sram-clocks
sram-clocks: scripts/sram_clock_table.py $(foreach level,$(SRAM_CLOCK_LEVELS),$(SRAM_CLOCKS)/$(level)_slow.tsv $(SRAM_CLOCKS)/$(level)_fast.tsv)
	python3 scripts/sram_clock_table.py --run "$(SRAM_CLOCK_RUN)" \
	  $(foreach level,$(SRAM_CLOCK_LEVELS),--level $(level)) --reports $(SRAM_CLOCKS) --output $(SRAM_CLOCK_TABLE)
	@cat $(SRAM_CLOCK_TABLE)
