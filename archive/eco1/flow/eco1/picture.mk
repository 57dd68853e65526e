# Layout picture of the release 1.1 ECO: its new cells on the whole die and in the two regions that took them

ECO1_PICTURE_RELEASE ?= $(TOP)/final/racc.odb
ECO1_PICTURE_ECO ?= $(ECO1)/final/racc.odb
ECO1_PICTURE_LANE ?= $(BUILD)/racc_lane/final/racc_lane.odb
ECO1_PICTURE_PNG ?= $(ECO1)/final/racc_eco1.png
ECO1_PICTURE_WIDTH ?= 1100

$(ECO1_PICTURE_PNG): $(ECO1_PICTURE_RELEASE) $(ECO1_PICTURE_ECO) $(ECO1_PICTURE_LANE) $(ROOT)/scripts/eco1_picture.py
	openroad -no_splash -python -exit $(ROOT)/scripts/eco1_picture.py $(ECO1_PICTURE_RELEASE) \
	  $(ECO1_PICTURE_ECO) $(ECO1_PICTURE_LANE) $@ $(ECO1_PICTURE_WIDTH)

.PHONY: eco1-picture
eco1-picture: $(ECO1_PICTURE_PNG)
