# wgacc_1g_eco2: the spare top after ECO 2
#
# ECO 2 held both links closed through a core reset by rewiring spare cells of the routed spare
# top (eco2/eco2.tcl and eco2/rtl.patch, kept in the tree and run at release 1.6). The links now
# close with the core reset in every level's RTL, so ECO 2's change is part of the spare top,
# and this level hands off the spare top's routed database under its own name. Its sources are
# the spare levels', in a copy under $(ECO2_SRC), a project root of its own whose build/wgacc is
# this level's folder and build/wgacc_part the spare partition's.

ECO2 := $(BUILD)/wgacc_1g_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(SPARE_PATCHES)

$(ECO2)/stamps/sources: STAMP_SETTINGS = $(GRADE_COPIED)
$(ECO2)/stamps/sources: $(ECO2_PATCHES) $(shell git ls-files $(GRADE_COPIED) 2>/dev/null) FORCE
	$(stamp)

$(ECO2_SRC)/applied: $(ECO2)/stamps/sources
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/build
	cp -r $(GRADE_COPIED) $(ECO2_SRC)/
	$(foreach patch,$(ECO2_PATCHES),patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $(patch);)
	ln -s ../.. $(ECO2_SRC)/build/wgacc
	ln -s $(abspath $(BUILD))/wgacc_part_1g_spare $(ECO2_SRC)/build/wgacc_part
	touch $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied

include flow/wgacc_1g_eco2/libraries.mk

# the spare top's synthesis and routed database, copied
wgacc_1g_eco2_TOP := wgacc
wgacc_1g_eco2_MACROS := $(wgacc_MACROS)
wgacc_1g_eco2_BLACKBOXES := $(wgacc_1g_spare_BLACKBOXES)
wgacc_1g_eco2_RTL := $(patsubst $(SPARE_SRC)/%,$(ECO2_SRC)/%,$(wgacc_1g_spare_RTL))
wgacc_1g_eco2_VIEWS := $(wgacc_1g_spare_VIEWS)
wgacc_1g_eco2_VIEW_LIBERTY := $(wgacc_1g_spare_VIEW_LIBERTY)
wgacc_1g_eco2_FAST_VIEW_LIBERTY := $(wgacc_1g_spare_FAST_VIEW_LIBERTY)
wgacc_1g_eco2_GDS := $(wgacc_1g_spare_GDS)
wgacc_1g_eco2_ROUTED_STAGE := routed
$(wgacc_1g_eco2_RTL): $(ECO2_SRC)/applied ;

ECO2_START := $(call routed,wgacc_1g_spare)
$(ECO2)/synth.v: $(BUILD)/wgacc_1g_spare/synth.v
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	cp $< $@

$(ECO2)/routed.odb: $(ECO2_START).odb
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	cp $(ECO2_START).odb $@
	cp $(ECO2_START).v $(ECO2)/routed.v
	cp $(ECO2_START).def $(ECO2)/routed.def
	cp $(ECO2_START).spef $(ECO2)/routed.spef

$(ECO2)/final.def: $(ECO2)/routed.odb
	cp $(ECO2)/routed.v $(ECO2)/final.v
	cp $(ECO2)/routed.spef $(ECO2)/final.spef
	cp $(ECO2)/routed.def $@

ECO2_LEF := $(call level_cell_lef,wgacc_1g_eco2) $(foreach m,$(wgacc_MACROS),$(LEF_DIR)/$(m).lef) $(wgacc_1g_eco2_VIEWS)
$(ECO2)/final.gds: $(ECO2)/final.def $(BUILD)/wgacc_1g_spare/final.gds
	cp $(BUILD)/wgacc_1g_spare/final.gds $@

.PHONY: layout-eco2
layout-eco2: layout-spare $(ECO2_SRC)/applied
	$(MAKE) $(ECO2)/final.gds $(ECO2)/synth.v
layout: layout-eco2

# hand-off views, as the spare top's, from ECO 2's database
TOP_ECO2_VIEW := $(ECO2)/abstract/wgacc_1g_eco2
wgacc_1g_eco2_ABSTRACT := $(TOP_ECO2_VIEW)
ECO2_ROUTED := $(ECO2)/routed.odb
$(eval $(call layout_stage,wgacc_1g_eco2,abstract,$(ECO2_ROUTED),$(TOP_ECO2_VIEW)_slow.lib))
$(TOP_ECO2_VIEW)_fast.lib: $(TOP_ECO2_VIEW)_slow.lib
	$(call stage_env,wgacc_1g_eco2,abstract,$(ECO2_ROUTED)) LIBERTY="$(call level_ff,wgacc_1g_eco2)" \
	  MACRO_LIBERTY="$(call top_spare_corner_liberty,fast)" CORNER=fast \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(ECO2)/logs/abstract_fast.log 2>&1
$(TOP_ECO2_VIEW)_typical.lib: $(TOP_ECO2_VIEW)_slow.lib
	$(call stage_env,wgacc_1g_eco2,abstract,$(ECO2_ROUTED)) LIBERTY="$(call level_tt,wgacc_1g_eco2)" \
	  MACRO_LIBERTY="$(call top_spare_corner_liberty,typical)" CORNER=typical \
	  $(PLACE_ROUTE_RUN) flow/abstract.tcl > $(ECO2)/logs/abstract_typical.log 2>&1

$(foreach mode,$(VIEW_MODES),$(eval $(call handoff,wgacc_1g_eco2,$(mode))))
$(eval $(call level_views,wgacc_1g_eco2))
view-files: $(VIEWS)/wgacc_1g_eco2/files.txt $(VIEWS)/wgacc_1g_eco2/released_lef.txt
$(VIEWS)/wgacc_1g_eco2/released_lef.txt: $(VIEWS)/wgacc_1g_eco2/files.txt $(VIEWS)/wgacc/files.txt scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS)/wgacc/wgacc.lef $(VIEWS)/wgacc_1g_eco2/wgacc_1g_eco2.lef > $@.log 2>&1 || \
	  { cat $@.log; exit 1; }
	mv $@.log $@
	@cat $@
VIEW_SOURCES += --source wgacc_1g_eco2=$(ECO2_ROUTED)

# the spare report, as the spare top's: no spare is in use
SPARE_CHECK_wgacc_1g_eco2 := $(SPARE_CHECK_wgacc_1g_spare)
$(eval $(call spare_report,wgacc_1g_eco2,$(ECO2)/final.def,))
spares: $(ECO2)/reports/spares.txt

# Sign-off and the project's own checks from ECO 2's source root: scan flush, four-state reset and
# latency on the final netlists, latency on the RTL, the crossing bench with the link tests on the
# RTL and on the final netlists, the spare report, and the analysis across both levels.
SIGNOFF_LEVELS += wgacc_1g_eco2
OWN_CHECKS += own-checks-eco2
ECO2_ANALYSIS := $(ECO2)/analysis
wgacc_1g_eco2_PLACED_DEF := $(BUILD)/wgacc_1g_spare/detail_place.def
ECO2_ANALYSIS_SETTINGS := ANALYSIS_TOP=wgacc_1g_eco2 ANALYSIS_PART=wgacc_part_1g_spare \
  ANALYSIS_LEVELS="wgacc_part_1g_spare wgacc_1g_eco2" ANALYSIS_TOP_CONSTRAINTS=wgacc_1g_eco2 \
  ANALYSIS_TOP_VIEW=wgacc_1g_eco2 PART_LIBERTY_DIR=$(BUILD)/wgacc_part_1g_spare/abstract ANALYSIS=$(ECO2_ANALYSIS) \
  BUS_PLAN=$(ECO2_ANALYSIS)/bus_plan.rst ANALYSIS_LATENCY=$(ECO2)/latency_netlist.log

.PHONY: own-checks-eco2 analysis-eco2 crossing-eco2 crossing-eco2-rtl
own-checks-eco2: layout-eco2
	status=0; \
	for link in $(ECO2_SRC)/build/wgacc $(ECO2_SRC)/build/wgacc_part; do echo "$$link -> $$(readlink -f $$link)"; done; \
	$(ECO2_SRC)/tb/scan/run.sh --stage final > $(ECO2)/scan.log 2>&1 || status=1; tail -n 1 $(ECO2)/scan.log; \
	$(ECO2_SRC)/tb/xprop/run.sh --netlist final > $(ECO2)/xprop.log 2>&1 || status=1; tail -n 1 $(ECO2)/xprop.log; \
	$(ECO2_SRC)/tb/latency/run.sh > $(ECO2)/latency.log 2>&1 || status=1; tail -n 1 $(ECO2)/latency.log; \
	$(ECO2_SRC)/tb/latency/run_netlist.sh > $(ECO2)/latency_netlist.log 2>&1 || status=1; \
	tail -n 1 $(ECO2)/latency_netlist.log; \
	$(MAKE) crossing-eco2 > $(ECO2)/crossing.log 2>&1 || status=1; tail -n 3 $(ECO2)/crossing.log; \
	$(MAKE) $(ECO2)/reports/spares.txt > $(ECO2)/spares.log 2>&1 || status=1; tail -n 1 $(ECO2)/spares.log; \
	$(MAKE) hold-buffers HOLD_LEVELS="wgacc_1g_spare wgacc_1g_eco2" > $(ECO2)/hold_buffers.log 2>&1 || status=1; \
	grep -h '^total' $(BUILD)/wgacc_1g_spare/reports/hold_buffers.txt $(ECO2)/reports/hold_buffers.txt; \
	$(MAKE) analysis-eco2 > $(ECO2)/analysis.log 2>&1 || status=1; tail -n 1 $(ECO2)/analysis.log; \
	python3 scripts/ir_sums.py --partition $(BUILD)/signoff/wgacc_part_1g_spare/report.json \
	  --top $(BUILD)/signoff/wgacc_1g_eco2/report.json > $(ECO2)/ir_sums.log 2>&1 || status=1; tail -n 1 $(ECO2)/ir_sums.log; \
	exit $$status

analysis-eco2:
	$(MAKE) analysis $(ECO2_ANALYSIS_SETTINGS)

# The crossing bench on ECO 2's RTL at the grade's periods: the tile drained tests and the link
# tests, then the link tests on its final netlists.
crossing-eco2-rtl: $(ECO2_SRC)/applied
	CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS="crossing link_pulse link_line" OUT=$(ECO2)/crossing \
	  eco/tests/crossing/run.sh $(ECO2_SRC)/rtl

crossing-eco2: crossing-eco2-rtl
	CLK_PERIOD_NS=1.0 HCLK_PERIOD_NS=2.222 TESTS="link_pulse link_line" NETLIST=$(ECO2)/final.v \
	  PART_NETLIST=$(BUILD)/wgacc_part_1g_spare/final.v OUT=$(ECO2)/crossing_netlist \
	  eco/tests/crossing/run.sh $(ECO2_SRC)/rtl

# the west end of the top with its spare groups drawn apart
.PHONY: pictures-eco2
pictures-eco2:
	@mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/picture.py --def $(ECO2)/final.def --width 1100 \
	  $(foreach lef,$(TECH_LEF) $(ECO2_LEF),--lef $(lef)) --highlight 'spare groups=spare_' \
	  --window 0,0,100,96.12 --output $(PICTURES)/wgacc_1g_eco2_west.png > $(PICTURES)/wgacc_1g_eco2_west.log 2>&1
pictures: pictures-eco2
