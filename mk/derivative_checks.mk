# wgacc_2x2: floorplan, scan and bump checks, and sign-off's early checks

.PHONY: check-floorplan-2x2 early-2x2

check-floorplan-2x2: $(DERIVATIVE)/placed.def
	$(call check_floorplan,wgacc_2x2,$<,--chains)
	python3 scripts/bump_sources.py $< --check signoff/wgacc_2x2.toml

# the placed DEF, or the synthesized top until it is placed
early-2x2: $(DERIVATIVE)/synth.v
	signoff run signoff/wgacc_2x2.toml --early \
	  $(if $(wildcard $(DERIVATIVE)/placed.def),$(DERIVATIVE)/placed.def,$(DERIVATIVE)/synth.v)

# CI: the released partition to its views, then the derivative from synthesis to global placement,
# held to its floorplan targets and to sign-off's early checks
# The derivative's steps run in a second call, which sees the partition's views.
.PHONY: ci-flow-2x2 ci-flow-2x2-checks
ci-flow-2x2: abstract
	$(MAKE) ci-flow-2x2-checks

ci-flow-2x2-checks: $(DERIVATIVE)/global_place.odb
	$(call check_floorplan,wgacc_2x2,$(DERIVATIVE)/global_place.def)
	python3 scripts/bump_sources.py $(DERIVATIVE)/global_place.def --check signoff/wgacc_2x2.toml
	signoff run signoff/wgacc_2x2.toml --early $(DERIVATIVE)/global_place.def

# Hop timing and congestion by region on the derivative's global route, read from the build
# and never rebuilt here. A report is written only when the whole check ran.
DERIVATIVE_GLOBAL_ROUTE := $(DERIVATIVE)/global_route.odb
DERIVATIVE_BEFORE_ROUTE := $(DERIVATIVE)/cts.odb

.PHONY: hop-report-2x2 congestion-2x2
hop-report-2x2: $(DERIVATIVE)/reports/hops.txt
$(DERIVATIVE)/reports/hops.txt: scripts/hop_report.tcl FORCE
	@mkdir -p $(@D) $(DERIVATIVE)/logs
	rm -f $@
	$(call stage_env,wgacc_2x2,global_route,$(DERIVATIVE_GLOBAL_ROUTE)) STAGE=hop_report REPORT=$@ \
	  $(PLACE_ROUTE_RUN) scripts/hop_report.tcl > $(DERIVATIVE)/logs/hop_report.log 2>&1 || \
	  { tail -n 5 $(DERIVATIVE)/logs/hop_report.log; exit 1; }
	@tail -n 1 $@

# The stored usage counts the tracks that rails, straps and blocks take as well, so these are
# found apart on the database before global route, which has the same grid and obstructions.
congestion-2x2: $(DERIVATIVE)/reports/congestion_regions.txt
$(DERIVATIVE)/reports/congestion_regions.txt: scripts/gcell_blockage.tcl scripts/region_congestion.tcl FORCE
	@mkdir -p $(@D) $(DERIVATIVE)/logs
	rm -f $@ $(DERIVATIVE)/reports/gcell_blockage.txt
	$(call stage_env,wgacc_2x2,global_route,$(DERIVATIVE_BEFORE_ROUTE)) STAGE=gcell_blockage \
	  REPORT=$(DERIVATIVE)/reports/gcell_blockage.txt \
	  $(PLACE_ROUTE_RUN) scripts/gcell_blockage.tcl > $(DERIVATIVE)/logs/gcell_blockage.log 2>&1 || \
	  { tail -n 5 $(DERIVATIVE)/logs/gcell_blockage.log; exit 1; }
	$(call stage_env,wgacc_2x2,global_route,$(DERIVATIVE_GLOBAL_ROUTE)) STAGE=region_congestion \
	  BLOCKAGE=$(DERIVATIVE)/reports/gcell_blockage.txt REPORT=$@ \
	  $(PLACE_ROUTE_RUN) scripts/region_congestion.tcl > $(DERIVATIVE)/logs/region_congestion.log 2>&1 || \
	  { tail -n 5 $(DERIVATIVE)/logs/region_congestion.log; exit 1; }
	@tail -n 1 $@
