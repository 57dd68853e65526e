# Layout picture of the final top with its lanes, units and pins, for the README

LAYOUT_PICTURE_TOP ?= $(BUILD)/racc/final/racc.odb
LAYOUT_PICTURE_LANE ?= $(BUILD)/racc_lane/final/racc_lane.odb
LAYOUT_PICTURE_PNG ?= $(BUILD)/racc/final/racc_units.png
LAYOUT_PICTURE_WIDTH ?= 1100

$(LAYOUT_PICTURE_PNG): $(LAYOUT_PICTURE_TOP) $(LAYOUT_PICTURE_LANE) $(ROOT)/scripts/layout_picture.py
	openroad -no_splash -python -exit $(ROOT)/scripts/layout_picture.py $(LAYOUT_PICTURE_TOP) \
	  $(LAYOUT_PICTURE_LANE) $@ $(LAYOUT_PICTURE_WIDTH)

.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE_PNG)
