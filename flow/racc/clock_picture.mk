# Picture of the top's clock tree beside the layout picture

# Any routed top database and its SPEF can be given instead of the final ones.
CLOCK_PICTURE_DB ?= $(TOP)/final/racc.odb
CLOCK_PICTURE_SPEF ?= $(TOP)/final/racc.spef
CLOCK_PICTURE_SDC ?= $(ROOT)/constraints/racc_func.sdc
CLOCK_PICTURE_PNG ?= $(TOP)/final/racc_clock.png
CLOCK_PICTURE_WORK ?= $(TOP)/clock_picture
CLOCK_PICTURE_TITLE ?= racc clock tree, latest rising arrival at SS with OCV

# The run target reads its database from the results folder of its own work folder, so the
# database is linked there under its own name.
CLOCK_PICTURE_RUN = $(call orfs,$(TOP_FLOW)/back.mk,$(CLOCK_PICTURE_WORK)) \
  LANE_LEF='$(TOP_LANE_VIEWS).lef' LANE_LIBS='$(TOP_LANE_VIEWS)_slow.lib' CORNERS= CORNER=WC SCAN_EN_FREE=0
CLOCK_PICTURE_LOG = $(CLOCK_PICTURE_WORK)/logs/asap7/racc/base/clock_dump.log

# Arrivals at the slow corner in functional mode
$(CLOCK_PICTURE_WORK)/clock_nets.txt: $(CLOCK_PICTURE_DB) $(CLOCK_PICTURE_SPEF) $(CLOCK_PICTURE_SDC) \
  $(TOP_FLOW)/clock_dump.tcl $(ROOT)/flow/common/setup.tcl
	mkdir -p $(CLOCK_PICTURE_WORK)/results/asap7/racc/base
	ln -sfn $(abspath $(CLOCK_PICTURE_DB)) $(CLOCK_PICTURE_WORK)/results/asap7/racc/base/clock_picture.odb
	$(CLOCK_PICTURE_RUN) run FLOW_DB=clock_picture.odb RUN_SCRIPT=$(TOP_FLOW)/clock_dump.tcl \
	  RUN_LOG_NAME_STEM=clock_dump TIMING_SPEF=$(abspath $(CLOCK_PICTURE_SPEF)) TIMING_SDC=$(CLOCK_PICTURE_SDC) \
	  CLOCK_DUMP=$@ > /dev/null || { tail -n 5 $(CLOCK_PICTURE_LOG); exit 1; }
	grep '^clock nets' $(CLOCK_PICTURE_LOG)

$(CLOCK_PICTURE_PNG): $(CLOCK_PICTURE_WORK)/clock_nets.txt $(ROOT)/flow/common/clock_picture.py
	klayout -zz -r $(ROOT)/flow/common/clock_picture.py -rd dump=$< -rd png=$@ \
	  -rd 'title=$(CLOCK_PICTURE_TITLE)'

.PHONY: top-clock-picture
top-clock-picture: $(CLOCK_PICTURE_PNG)
