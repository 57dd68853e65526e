# Pictures of each level's final layout with the spare clusters marked

SPARE_PICTURE_LANE ?= $(BUILD)/racc_lane/final/racc_lane.odb
SPARE_PICTURE_TOP ?= $(BUILD)/racc/final/racc.odb
SPARE_PICTURE_WIDTH ?= 1000

$(BUILD)/racc_lane/final/racc_lane_spares.png: $(SPARE_PICTURE_LANE) $(ROOT)/scripts/spare_picture.py
	mkdir -p $(@D)
	openroad -no_splash -threads 1 -python -exit $(ROOT)/scripts/spare_picture.py $(SPARE_PICTURE_LANE) $@ \
	  $(SPARE_PICTURE_WIDTH)

$(BUILD)/racc/final/racc_spares.png: $(SPARE_PICTURE_TOP) $(ROOT)/scripts/spare_picture.py
	mkdir -p $(@D)
	openroad -no_splash -threads 1 -python -exit $(ROOT)/scripts/spare_picture.py $(SPARE_PICTURE_TOP) $@ \
	  $(SPARE_PICTURE_WIDTH)

.PHONY: spare-pictures
spare-pictures: $(BUILD)/racc_lane/final/racc_lane_spares.png $(BUILD)/racc/final/racc_spares.png
