# Hand-off views of both levels from each level's final routed database: GDS, LEF, Liberty at
# three corners, netlists, SPEF and constraints, in one folder a level with a manifest

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
# The bus plan is written by the analysis of the same run, so it does not count as a change.
COMMIT := $(shell git rev-parse --short=12 HEAD 2>/dev/null)$(if $(shell git status --porcelain -- . ':!doc/bus_plan.rst' 2>/dev/null),+changes)

# the top's abstract, one corner a session, with the partition's view of the same corner
TOP_VIEW := $(BUILD)/wgacc/abstract/wgacc
TOP_ROUTED := $(call routed,wgacc).odb
top_corner_liberty = $(LIB_DIR)/fakeram_256x128.lib $(PART_VIEW)_$(1).lib
$(eval $(call layout_stage,wgacc,abstract,$(TOP_ROUTED),$(TOP_VIEW)_slow.lib))
$(TOP_VIEW)_fast.lib: $(TOP_VIEW)_slow.lib
	$(call stage_env,wgacc,abstract,$(TOP_ROUTED)) LIBERTY="$(FF_LIBERTY)" \
	  MACRO_LIBERTY="$(call top_corner_liberty,fast)" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(BUILD)/wgacc/logs/abstract_fast.log 2>&1
$(TOP_VIEW)_typical.lib: $(TOP_VIEW)_slow.lib
	$(call stage_env,wgacc,abstract,$(TOP_ROUTED)) LIBERTY="$(TT_LIBERTY)" \
	  MACRO_LIBERTY="$(call top_corner_liberty,typical)" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(BUILD)/wgacc/logs/abstract_typical.log 2>&1

level_abstract = $(or $($(1)_ABSTRACT),$(if $(filter wgacc,$(1)),$(TOP_VIEW),$(PART_VIEW)))

# Netlists and constraints, each mode in a session with the slow and the fast corner loaded, so
# that the reference pin of the port budgets suits both. A second session reads the written
# constraints back and must time the layout exactly as the project's own do.
define handoff
$(VIEWS)/$(1)/$(1)_$(2).sdc: $(call level_abstract,$(1))_slow.lib flow/handoff.tcl constraints/$(1)_$(2).sdc
	@mkdir -p $(VIEWS)/$(1) $(BUILD)/$(1)/logs
	$(call stage_env,$(1),handoff,$(call routed,$(1)).odb) SDC=constraints/$(1)_$(2).sdc MODE=$(2) \
	  FAST_LIBERTY="$(call level_ff,$(1))" FAST_MACRO_LIBERTY="$(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib) $($(1)_FAST_VIEW_LIBERTY)" \
	  VIEWS_DIR=$(VIEWS)/$(1) SPEF=$(call level_abstract,$(1)).spef COMMIT=$(COMMIT) \
	  $(PLACE_ROUTE_RUN) flow/handoff.tcl > $(BUILD)/$(1)/logs/handoff_$(2).log 2>&1
	$(call stage_env,$(1),handoff,$(call routed,$(1)).odb) SDC=constraints/$(1)_$(2).sdc MODE=$(2) CHECK=1 \
	  FAST_LIBERTY="$(call level_ff,$(1))" FAST_MACRO_LIBERTY="$(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib) $($(1)_FAST_VIEW_LIBERTY)" \
	  VIEWS_DIR=$(VIEWS)/$(1) SPEF=$(call level_abstract,$(1)).spef \
	  $(PLACE_ROUTE_RUN) flow/handoff.tcl > $(BUILD)/$(1)/logs/handoff_$(2)_check.log 2>&1
	@tail -n 1 $(BUILD)/$(1)/logs/handoff_$(2)_check.log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff,$(level),$(mode)))))

# the files of one level's folder
define level_views
$(VIEWS)/$(1)/files.txt: $(BUILD)/$(1)/final.gds $(foreach corner,$(VIEW_CORNERS),$(call level_abstract,$(1))_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)
	cp $(BUILD)/$(1)/final.gds $(VIEWS)/$(1)/$(1).gds
	cp $(call level_abstract,$(1)).lef $(VIEWS)/$(1)/$(1).lef
	cp $(call level_abstract,$(1)).spef $(VIEWS)/$(1)/$(1).spef
	$(foreach corner,$(VIEW_CORNERS),cp $(call level_abstract,$(1))_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).lib;)
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(VIEWS)/$(1)/$(1).lef --gds $(VIEWS)/$(1)/$(1).gds \
	  --def $(BUILD)/$(1)/final.def \
	  --layer-map $(PLATFORM)/KLayout/asap7.lyt > $(BUILD)/$(1)/logs/check_abstract.log 2>&1 || \
	  { cat $(BUILD)/$(1)/logs/check_abstract.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/check_abstract.log
	cd $(VIEWS)/$(1) && ls $(1).* $(1)_* > files.txt
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# The top's views read the partition's, so they are made in a second call that sees them.
.PHONY: views view-files
views: layout
	$(MAKE) view-files

VIEW_SOURCES = $(foreach level,$(LEVELS),--source $(level)=$(call routed,$(level)).odb)
view-files: $(foreach level,$(LEVELS),$(VIEWS)/$(level)/files.txt)
	python3 scripts/views_manifest.py --views $(VIEWS) --commit $(COMMIT) $(VIEW_SOURCES) --output $(VIEWS)/manifest.csv
