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
