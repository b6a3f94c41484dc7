# Hold buffers of each level by the kind of endpoint that they delay, from its final netlist

HOLD_LEVELS ?= wgacc_part wgacc
HOLD_REPORTS := $(foreach level,$(HOLD_LEVELS),$(BUILD)/$(level)/reports/hold_buffers.txt)

# The report reads whatever final netlist is there and never starts the layout, so it runs every
# time. HOLD_MAX_<level> sets a target that fails the run when the level has more hold buffers.
# HOLD_STORE_<level> names a level's store master where it is not the released one, and
# HOLD_STORES_<level> fails the run on any other count of store macros.
.PHONY: hold-buffers
hold-buffers: $(HOLD_REPORTS)

$(HOLD_REPORTS): $(BUILD)/%/reports/hold_buffers.txt: scripts/hold_buffers.py FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/hold_buffers.py $(BUILD)/$*/final.v --expect-some $(if $(HOLD_MAX_$*),--max $(HOLD_MAX_$*)) \
	  $(if $(HOLD_STORE_$*),--store-cells "$(HOLD_STORE_$*)") $(if $(HOLD_STORES_$*),--stores $(HOLD_STORES_$*)) --output $@
