# wgacc_part_lp and wgacc_lp: floorplan, scan and bump checks, and sign-off's early checks in CI

.PHONY: check-floorplan-lp ci-flow-lp ci-flow-lp-top

check-floorplan-lp: $(BUILD)/wgacc_part_lp/placed.def $(BUILD)/wgacc_lp/placed.def
	$(call check_floorplan,wgacc_part_lp,$(BUILD)/wgacc_part_lp/placed.def,--chains)
	$(call check_floorplan,wgacc_lp,$(BUILD)/wgacc_lp/placed.def,--chains)
	python3 scripts/bump_sources.py $(BUILD)/wgacc_lp/placed.def --check signoff/wgacc_lp.toml

# CI: the revision's partition through global placement, held to its floorplan targets and to
# sign-off's early checks, then on to its views; the top through global placement the same way.
# The top's steps run in a second call, which sees the partition's views.
ci-flow-lp: $(BUILD)/wgacc_part_lp/global_place.odb
	$(call check_floorplan,wgacc_part_lp,$(BUILD)/wgacc_part_lp/global_place.def)
	signoff run signoff/wgacc_part_lp.toml --early $(BUILD)/wgacc_part_lp/global_place.def
	$(MAKE) abstract-lp
	$(MAKE) ci-flow-lp-top

ci-flow-lp-top: $(BUILD)/wgacc_lp/global_place.odb
	$(call check_floorplan,wgacc_lp,$(BUILD)/wgacc_lp/global_place.def)
	python3 scripts/bump_sources.py $(BUILD)/wgacc_lp/global_place.def --check signoff/wgacc_lp.toml
	signoff run signoff/wgacc_lp.toml --early $(BUILD)/wgacc_lp/global_place.def
