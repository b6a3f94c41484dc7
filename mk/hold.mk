# Hold buffers of each level by the kind of endpoint that they delay, from its final netlist

HOLD_LEVELS ?= wgacc_part wgacc
HOLD_REPORTS := $(foreach level,$(HOLD_LEVELS),$(BUILD)/$(level)/reports/hold_buffers.txt)

# The report reads whatever final netlist is there and never starts the layout, so it runs every
# time. HOLD_MAX_<level> sets a target that fails the run when the level has more hold buffers.
.PHONY: hold-buffers
hold-buffers: $(HOLD_REPORTS)

$(HOLD_REPORTS): $(BUILD)/%/reports/hold_buffers.txt: scripts/hold_buffers.py FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/hold_buffers.py $(BUILD)/$*/final.v --expect-some $(if $(HOLD_MAX_$*),--max $(HOLD_MAX_$*)) \
	  --output $@
