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

# The top takes the views of the routed lane once the lane flow has written them, else the views
# of the placed lane.
ROUTED_LANE_VIEWS := $(BUILD)/racc_lane/views/racc_lane
TOP_LANE_VIEWS ?= $(if $(wildcard $(ROUTED_LANE_VIEWS)_slow.lib),$(ROUTED_LANE_VIEWS),$(LANE_VIEWS))

TOP_PNR_RUN = $(TOP_RUN) LANE_LEF='$(TOP_LANE_VIEWS).lef' LANE_LIBS='$(TOP_LANE_VIEWS)_slow.lib'

# Only the views of the placed lane are made here. Those of the routed lane are the lane flow's,
# and the top never starts that flow.
TOP_LANE_VIEWS_STAMP := $(if $(filter $(LANE_VIEWS),$(TOP_LANE_VIEWS)),$(TOP)/stamps/lane_views,)

# Stage inputs
$(eval $(call content_stamp,$(TOP)/stamps/synth.hash,\
  $(TOP_VERILOG) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_lanes.tcl $(ROOT)/flow/common/orfs.mk $(TOP_SDC),\
  $(YOSYS_VERSION) $(OPENROAD_VERSION) $(TOP_VERILOG) $(NUM_CORES)))

$(eval $(call content_stamp,$(TOP)/stamps/lane_views.hash,\
  $(BUILD)/racc_lane/stamps/place.hash $(TOP_FLOW)/lane_views.tcl,))
$(TOP)/stamps/lane_views.hash: $(BUILD)/racc_lane/stamps/place.hash

$(eval $(call content_stamp,$(TOP)/stamps/floorplan.hash,\
  $(TOP)/stamps/synth.hash $(TOP_LANE_VIEWS_STAMP:%=%.hash) $(TOP_LANE_VIEWS).lef $(TOP_LANE_VIEWS)_slow.lib \
  $(addprefix $(TOP_FLOW)/,floorplan.tcl outline.tcl pins.tcl lanes.tcl pdn.tcl) $(ROOT)/flow/racc_lane/scan_swap.tcl,))

$(eval $(call content_stamp,$(TOP)/stamps/gp.hash,\
  $(TOP)/stamps/floorplan.hash $(addprefix $(TOP_FLOW)/,drain_band.tcl port_registers.tcl reset_tree.tcl gates_to_sinks.tcl scan_stitch.tcl gp_post.tcl) \
  $(ROOT)/flow/common/spares.tcl,))

$(eval $(call content_stamp,$(TOP)/stamps/place.hash,\
  $(TOP)/stamps/gp.hash $(TOP_FLOW)/supplies.tcl $(TOP_FLOW)/resize_post.tcl $(TOP_FLOW)/config.mk,))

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

$(TOP)/stamps/floorplan.done: $(TOP)/stamps/floorplan.hash $(TOP)/stamps/synth.done $(TOP_LANE_VIEWS_STAMP:%=%.done)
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

# Back end
TOP_BACK_RUN = $(call orfs,$(TOP_FLOW)/back.mk,$(TOP)) VERILOG_FILES='$(TOP_VERILOG)' \
  LANE_LEF='$(TOP_LANE_VIEWS).lef' LANE_LIBS='$(TOP_LANE_VIEWS)_slow.lib' \
  LANE_SLOW_LIB='$(TOP_LANE_VIEWS)_slow.lib' LANE_FAST_LIB='$(TOP_LANE_VIEWS)_fast.lib'
TOP_ROUTE_RUN = $(call orfs,$(TOP_FLOW)/route.mk,$(TOP)) VERILOG_FILES='$(TOP_VERILOG)' \
  LANE_LEF='$(TOP_LANE_VIEWS).lef' LANE_LIBS='$(TOP_LANE_VIEWS)_slow.lib' \
  LANE_SLOW_LIB='$(TOP_LANE_VIEWS)_slow.lib' LANE_FAST_LIB='$(TOP_LANE_VIEWS)_fast.lib' LANE_GDS='$(LANE_GDS)'
TOP_LOGS := $(TOP)/logs/asap7/racc/base
LANE_GDS := $(BUILD)/racc_lane/final/racc_lane.gds

$(eval $(call content_stamp,$(TOP)/stamps/cts.hash,\
  $(TOP)/stamps/place.hash $(addprefix $(TOP_FLOW)/,back.mk wire_rc.tcl cts_pre.tcl clock_procs.tcl clock_balance.tcl cts_post.tcl shift_hold.tcl) \
  $(addprefix $(TOP_FLOW)/,route.mk grt_pre.tcl grt_balance.tcl) \
  $(TOP_LANE_VIEWS)_slow.lib $(TOP_LANE_VIEWS)_fast.lib,))

$(eval $(call content_stamp,$(TOP)/stamps/grt.hash,\
  $(TOP)/stamps/cts.hash $(TOP_FLOW)/route.mk $(TOP_FLOW)/grt_pre.tcl $(TOP_FLOW)/grt_post.tcl,))

$(eval $(call content_stamp,$(TOP)/stamps/route.hash,\
  $(TOP)/stamps/grt.hash,))

$(eval $(call content_stamp,$(TOP)/stamps/final.hash,\
  $(TOP)/stamps/eco_patch.hash $(LANE_GDS),))

# Timing and clock arrival of a stage's database in both modes as sign-off holds them, one corner a
# session with the lane view of that corner
TOP_CORNERS := slow:WC fast:BC

define top_corner_timing
	mkdir -p $(TOP)/timing
	for corner in $(TOP_CORNERS); do \
	  for mode in func shift; do \
	    $(TOP_BACK_RUN) CORNERS= CORNER=$${corner#*:} LANE_LIBS='$(TOP_LANE_VIEWS)_'$${corner%:*}.lib \
	      run FLOW_DB=$(2) RUN_SCRIPT=$(ROOT)/flow/common/timing.tcl TREE_BUILT=1 SCAN_EN_FREE=0 $(3) \
	      RUN_LOG_NAME_STEM=timing_$(1)_$${mode}_$${corner%:*} TIMING_SDC=$(ROOT)/constraints/racc_$${mode}.sdc \
	      $$([ $$mode = shift ] && echo GATES_HELD_OPEN=1) \
	      TIMING_REPORT=$(TOP)/timing/$(1)_$${mode}_$${corner%:*}.txt > /dev/null; \
	  done; \
	done
	grep -H -E '^(worst slack|tns|insertion)' $(TOP)/timing/$(1)_*.txt
endef

# Clock tree: trunk, spines and tap trees, balance, setup repair and hold in shift mode, then the taps
# balanced again on a trial global route, whose repair waits for the stage after
$(TOP)/stamps/cts.done: $(TOP)/stamps/cts.hash $(TOP)/stamps/place.done
	$(TOP_BACK_RUN) do-4_1_cts do-4_cts
	$(TOP_BACK_RUN) run FLOW_DB=4_cts.odb RUN_SCRIPT=$(TOP_FLOW)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  GATES_HELD_OPEN=1 SHIFT_SDC=$(ROOT)/constraints/racc_shift.sdc
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_2_cts_tree.odb
	$(TOP_ROUTE_RUN) run FLOW_DB=4_cts.odb RUN_SCRIPT=$(TOP_FLOW)/grt_balance.tcl RUN_LOG_NAME_STEM=4_3_grt_balance
	cat $(TOP_REPORTS)/clock_taps_cts.txt $(TOP_REPORTS)/clock_taps_grt_before.txt $(TOP_REPORTS)/clock_taps_grt.txt
	$(call top_corner_timing,cts,4_cts.odb)
	touch $@

# Global route, the taps balanced again and repair at both corners. It stops on overflow, and on
# timing in the sign-off modes too far off to be worth a detailed route, which at this size gains 20
# to 45 ps of setup over global route. The flow's own SDC leaves scan_en free and times the scan
# hops at the functional period, so the stop reads the modes as sign-off holds them.
$(TOP)/stamps/grt.done: $(TOP)/stamps/grt.hash $(TOP)/stamps/cts.done
	$(TOP_ROUTE_RUN) do-5_1_grt
	sed -n '/Final congestion report/,/^Total/p' $(TOP_LOGS)/5_1_grt.log | head -n 12
	tail -n 1 $(TOP_REPORTS)/grt_timing.txt
	$(call top_corner_timing,grt,5_1_grt.odb,TIMING_PARASITICS=global_routing)
	cat $(TOP)/timing/grt_*.txt | awk '/^worst slack max/ && $$4 < -80 { bad = 1 } /^worst slack min/ && $$4 < -15 { bad = 1 } \
	  END { exit bad }'
	touch $@

# Detailed route and fill
$(TOP)/stamps/route.done: $(TOP)/stamps/route.hash $(TOP)/stamps/grt.done
	$(TOP_ROUTE_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, parasitics, GDS with the lane GDS inside, netlist, timing at each corner and a picture,
# from the routed ECO's patched database, which takes the place of the routed one
$(TOP)/stamps/final.done: $(TOP)/stamps/final.hash $(TOP)/stamps/eco_patch.done
	cp $(TOP_RESULTS)/5_4_eco_patch.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco_patch.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_ROUTE_RUN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(TOP)/final
	for kind in odb gds v def spef sdc; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP)/final/racc.$$kind; done
	$(call top_corner_timing,final,6_final.odb,TIMING_SPEF=$(TOP)/final/racc.spef)
	klayout -zz -r $(ROOT)/flow/common/picture.py -rd layout=$(TOP)/final/racc.gds \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd layers=M2,M4,M5,M6,M7 -rd png=$(TOP)/final/racc.png
	touch $@

.PHONY: top-synth top-lane-views top-floorplan top-gp top-place top-cts top-grt top-route top-final clean-top
top-synth: $(TOP)/stamps/synth.done
top-lane-views: $(TOP)/stamps/lane_views.done
top-floorplan: $(TOP)/stamps/floorplan.done
top-gp: $(TOP)/stamps/gp.done
top-place: $(TOP)/stamps/place.done
top-cts: $(TOP)/stamps/cts.done
top-grt: $(TOP)/stamps/grt.done
top-route: $(TOP)/stamps/route.done
top-final: $(TOP)/stamps/final.done

clean-top:
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects $(TOP)/stamps $(TOP)/synth \
	  $(TOP)/lane_views $(TOP)/timing $(TOP)/congestion $(TOP)/final

include $(TOP_FLOW)/clock_picture.mk
include $(TOP_FLOW)/eco.mk
