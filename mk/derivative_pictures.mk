# placement pictures of wgacc_2x2, final and first placement
DERIVATIVE_PICTURE = $(PYTHON_EXE) scripts/picture.py --width 1000 --orientations --bands-on-top --bus-route \
  $(foreach lef,$(TECH_LEF) $(call level_cell_lef,wgacc_2x2) $(foreach m,$(wgacc_2x2_MACROS),$(LEF_DIR)/$(m).lef) $(PART_VIEW).lef,--lef $(lef))

# The placed DEF has no hold buffers yet, so their empty group is left out there.
.PHONY: pictures-2x2
pictures-2x2:
	@mkdir -p $(PICTURES)
	$(DERIVATIVE_PICTURE) --def $(BUILD)/wgacc_2x2/final.def \
	  --output $(PICTURES)/wgacc_2x2.png > $(PICTURES)/wgacc_2x2.log 2>&1
	$(DERIVATIVE_PICTURE) --def $(BUILD)/wgacc_2x2/placed.def --skip-empty-groups \
	  --output $(PICTURES)/wgacc_2x2_placed.png > $(PICTURES)/wgacc_2x2_placed.log 2>&1
pictures: pictures-2x2
