# racc stages

TOP := $(BUILD)/racc
TOP_RESULTS := $(TOP)/results/asap7/racc/base
TOP_REPORTS := $(TOP)/reports/asap7/racc/base
TOP_FLOW := $(ROOT)/flow/racc
TOP_SDC := $(ROOT)/constraints/racc_func.sdc $(ROOT)/constraints/racc_shift.sdc

TOP_VERILOG ?= $(ROOT)/rtl/racc_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/lane/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv))

TOP_RUN = $(call orfs,$(TOP_FLOW)/config.mk,$(TOP)) VERILOG_FILES='$(TOP_VERILOG)'

# Lane views, written from the placed lane at each corner
LANE_VIEWS := $(TOP)/lane_views/racc_lane
LANE_VIEW_RUN = $(call orfs,$(ROOT)/flow/racc_lane/config.mk,$(TOP)/lane_views) run \
  RUN_SCRIPT=$(TOP_FLOW)/lane_views.tcl LANE_DB=$(BUILD)/racc_lane/place/racc_lane.odb \
  LANE_SDC=$(ROOT)/constraints/racc_lane_func.sdc VIEW_TO=$(LANE_VIEWS)

TOP_PNR_RUN = $(TOP_RUN) LANE_LEF='$(LANE_VIEWS).lef' LANE_LIBS='$(LANE_VIEWS)_slow.lib'

# Stage inputs
$(eval $(call content_stamp,$(TOP)/stamps/synth.hash,\
  $(TOP_VERILOG) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_lanes.tcl $(ROOT)/flow/common/orfs.mk $(TOP_SDC),\
  $(YOSYS_VERSION) $(OPENROAD_VERSION) $(TOP_VERILOG) $(NUM_CORES)))

$(eval $(call content_stamp,$(TOP)/stamps/lane_views.hash,\
  $(BUILD)/racc_lane/stamps/place.hash $(TOP_FLOW)/lane_views.tcl,))
$(TOP)/stamps/lane_views.hash: $(BUILD)/racc_lane/stamps/place.hash

$(eval $(call content_stamp,$(TOP)/stamps/floorplan.hash,\
  $(TOP)/stamps/synth.hash $(TOP)/stamps/lane_views.hash \
  $(addprefix $(TOP_FLOW)/,floorplan.tcl outline.tcl pins.tcl lanes.tcl pdn.tcl),))

$(eval $(call content_stamp,$(TOP)/stamps/gp.hash,\
  $(TOP)/stamps/floorplan.hash,))

$(eval $(call content_stamp,$(TOP)/stamps/place.hash,\
  $(TOP)/stamps/gp.hash $(TOP_FLOW)/supplies.tcl,))

# Stages
$(TOP)/stamps/synth.done: $(TOP)/stamps/synth.hash
	$(TOP_RUN) do-yosys-canonicalize do-yosys
	mkdir -p $(TOP)/synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/synth/racc.v
	touch $@

$(TOP)/stamps/lane_views.done: $(TOP)/stamps/lane_views.hash $(BUILD)/racc_lane/stamps/place.done
	$(LANE_VIEW_RUN) CORNER=WC VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(LANE_VIEW_RUN) CORNER=BC VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(LANE_VIEW_RUN) CORNER=TC VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	touch $@

$(TOP)/stamps/floorplan.done: $(TOP)/stamps/floorplan.hash $(TOP)/stamps/synth.done $(TOP)/stamps/lane_views.done
	$(TOP_PNR_RUN) do-1_synth do-floorplan
	touch $@

$(TOP)/stamps/gp.done: $(TOP)/stamps/gp.hash $(TOP)/stamps/floorplan.done
	$(TOP_PNR_RUN) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP)/stamps/place.done: $(TOP)/stamps/place.hash $(TOP)/stamps/gp.done
	$(TOP_PNR_RUN) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Placed timing in both modes as sign-off reads them, ideal clocks at the slow corner
.PHONY: top-timing
top-timing: $(TOP)/stamps/place.done
	mkdir -p $(TOP)/timing
	for mode in func shift; do \
	  $(TOP_PNR_RUN) SCAN_EN_FREE=0 run FLOW_DB=3_place.odb RUN_SCRIPT=$(ROOT)/flow/common/timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_SDC=$(ROOT)/constraints/racc_$$mode.sdc TIMING_REPORT=$(TOP)/timing/$$mode.txt; \
	done

# Global route of the placed top, for congestion only
.PHONY: top-congestion
top-congestion: $(TOP)/stamps/place.done
	mkdir -p $(TOP)/congestion
	$(TOP_PNR_RUN) run FLOW_DB=3_place.odb RUN_SCRIPT=$(TOP_FLOW)/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  CONGESTION_REPORT=$(TOP)/congestion/place

.PHONY: top-synth top-lane-views top-floorplan top-gp top-place clean-top
top-synth: $(TOP)/stamps/synth.done
top-lane-views: $(TOP)/stamps/lane_views.done
top-floorplan: $(TOP)/stamps/floorplan.done
top-gp: $(TOP)/stamps/gp.done
top-place: $(TOP)/stamps/place.done

clean-top:
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects $(TOP)/stamps $(TOP)/synth \
	  $(TOP)/lane_views $(TOP)/timing $(TOP)/congestion
