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

.PHONY: top-ram256 layout-ram256
top-ram256: abstract-lp
	$(MAKE) $(RAM256)/reports/timing.txt $(RAM256)/placed.def
layout-ram256: layout-part-lp
	$(MAKE) $(RAM256)/final.gds
layout: layout-ram256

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
