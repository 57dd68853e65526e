# racc_lane stages

LANE := $(BUILD)/racc_lane
LANE_RESULTS := $(LANE)/results/asap7/racc_lane/base
LANE_REPORTS := $(LANE)/reports/asap7/racc_lane/base
LANE_LOGS := $(LANE)/logs/asap7/racc_lane/base
LANE_FLOW := $(ROOT)/flow/racc_lane
LANE_SDC := $(ROOT)/constraints/racc_lane_func.sdc $(ROOT)/constraints/racc_lane_shift.sdc

LANE_VERILOG ?= $(ROOT)/rtl/racc_pkg.sv $(ROOT)/rtl/lib/racc_clock_gate.sv $(ROOT)/rtl/lib/racc_sram_bank.sv \
  $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))

LANE_RUN = $(call orfs,$(LANE_FLOW)/config.mk,$(LANE)) VERILOG_FILES='$(LANE_VERILOG)'
LANE_BACK_RUN = $(call orfs,$(LANE_FLOW)/back.mk,$(LANE)) VERILOG_FILES='$(LANE_VERILOG)'

# Stage inputs
$(eval $(call content_stamp,$(LANE)/stamps/synth.hash,\
  $(LANE_VERILOG) $(LANE_FLOW)/config.mk $(ROOT)/flow/common/orfs.mk $(LANE_SDC),\
  $(YOSYS_VERSION) $(OPENROAD_VERSION) $(LANE_VERILOG)))

$(eval $(call content_stamp,$(LANE)/stamps/floorplan.hash,\
  $(LANE)/stamps/synth.hash $(addprefix $(LANE_FLOW)/,floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl),))

$(eval $(call content_stamp,$(LANE)/stamps/gp.hash,\
  $(LANE)/stamps/floorplan.hash $(LANE_FLOW)/scan_stitch.tcl $(ROOT)/flow/common/spares.tcl,))

$(eval $(call content_stamp,$(LANE)/stamps/place.hash,\
  $(LANE)/stamps/gp.hash $(LANE_FLOW)/resize_pre.tcl $(LANE_FLOW)/resize_post.tcl $(ROOT)/flow/common/export.tcl,))

$(eval $(call content_stamp,$(LANE)/stamps/cts.hash,\
  $(LANE)/stamps/place.hash $(addprefix $(LANE_FLOW)/,back.mk wire_rc.tcl cts_pre.tcl cts_post.tcl),))

$(eval $(call content_stamp,$(LANE)/stamps/grt.hash,\
  $(LANE)/stamps/cts.hash $(LANE_FLOW)/grt_post.tcl,))

$(eval $(call content_stamp,$(LANE)/stamps/route.hash,\
  $(LANE)/stamps/grt.hash,))

$(eval $(call content_stamp,$(LANE)/stamps/final.hash,\
  $(LANE)/stamps/route.hash,))

$(eval $(call content_stamp,$(LANE)/stamps/views.hash,\
  $(LANE)/stamps/final.hash $(LANE_FLOW)/views.tcl,))

# Stages
# ORFS remakes its clock period file by date only, so it goes first.
$(LANE)/stamps/synth.done: $(LANE)/stamps/synth.hash
	rm -f $(LANE_RESULTS)/clock_period.txt
	$(LANE_RUN) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(LANE)/synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE)/synth/racc_lane.v
	touch $@

$(LANE)/stamps/floorplan.done: $(LANE)/stamps/floorplan.hash $(LANE)/stamps/synth.done
	$(LANE_RUN) do-floorplan
	touch $@

$(LANE)/stamps/gp.done: $(LANE)/stamps/gp.hash $(LANE)/stamps/floorplan.done
	$(LANE_RUN) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(LANE)/stamps/place.done: $(LANE)/stamps/place.hash $(LANE)/stamps/gp.done
	$(LANE_RUN) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LANE_RUN) run RUN_SCRIPT=$(ROOT)/flow/common/export.tcl RUN_LOG_NAME_STEM=3_6_export \
	  FLOW_DB=3_place.odb EXPORT_TO=$(LANE)/place/racc_lane
	touch $@

# Timing and clock arrival of a stage's database in both modes, one corner a session
LANE_CORNERS := slow:WC fast:BC

define lane_corner_timing
	mkdir -p $(LANE)/timing
	for corner in $(LANE_CORNERS); do \
	  $(LANE_BACK_RUN) CORNERS= CORNER=$${corner#*:} run FLOW_DB=$(2) RUN_SCRIPT=$(ROOT)/flow/common/timing.tcl TREE_BUILT=1 $(3) \
	    RUN_LOG_NAME_STEM=timing_$(1)_func_$${corner%:*} TIMING_SDC=$(ROOT)/constraints/racc_lane_func.sdc \
	    TIMING_REPORT=$(LANE)/timing/$(1)_func_$${corner%:*}.txt > /dev/null; \
	  $(LANE_BACK_RUN) CORNERS= CORNER=$${corner#*:} run FLOW_DB=$(2) RUN_SCRIPT=$(ROOT)/flow/common/timing.tcl TREE_BUILT=1 $(3) \
	    RUN_LOG_NAME_STEM=timing_$(1)_shift_$${corner%:*} TIMING_SDC=$(ROOT)/constraints/racc_lane_shift.sdc GATES_HELD_OPEN=1 \
	    TIMING_REPORT=$(LANE)/timing/$(1)_shift_$${corner%:*}.txt > /dev/null; \
	done
	grep -H -E '^(worst slack|insertion)' $(LANE)/timing/$(1)_*.txt
endef

# Clock tree with timing repair at both corners
$(LANE)/stamps/cts.done: $(LANE)/stamps/cts.hash $(LANE)/stamps/place.done
	$(LANE_BACK_RUN) do-4_1_cts do-4_cts
	$(call lane_corner_timing,cts,4_cts.odb)
	touch $@

# Global route, which stops here on overflow, and on timing that detailed routing would not recover
$(LANE)/stamps/grt.done: $(LANE)/stamps/grt.hash $(LANE)/stamps/cts.done
	$(LANE_BACK_RUN) do-5_1_grt
	sed -n '/Final congestion report/,/^Total/p' $(LANE_LOGS)/5_1_grt.log | tail -n 12
	head -n 4 $(LANE_REPORTS)/grt_timing.txt
	awk '/worst slack max/ && $$4 < -20 { exit 1 } /worst slack min/ && $$4 < -10 { exit 1 }' $(LANE_REPORTS)/grt_timing.txt
	touch $@

# Detailed route and fill
$(LANE)/stamps/route.done: $(LANE)/stamps/route.hash $(LANE)/stamps/grt.done
	$(LANE_BACK_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, parasitics, GDS and netlist, with their timing at each corner and a picture
$(LANE)/stamps/final.done: $(LANE)/stamps/final.hash $(LANE)/stamps/route.done
	$(LANE_BACK_RUN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(LANE)/final
	for kind in odb gds v def spef sdc; do cp $(LANE_RESULTS)/6_final.$$kind $(LANE)/final/racc_lane.$$kind; done
	$(call lane_corner_timing,final,6_final.odb,TIMING_SPEF=$(LANE)/final/racc_lane.spef)
	klayout -zz -r $(ROOT)/flow/common/picture.py -rd layout=$(LANE)/final/racc_lane.gds \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd layers=M2,M3,M4,M5,M6 -rd png=$(LANE)/final/racc_lane.png
	touch $@

# Abstract and timing views for the top, one corner a session
LANE_FINAL_VIEWS_RUN = $(LANE_BACK_RUN) CORNERS= run FLOW_DB=6_final.odb RUN_SCRIPT=$(LANE_FLOW)/views.tcl \
  LANE_VIEWS=1 VIEW_SDC=$(ROOT)/constraints/racc_lane_func.sdc VIEW_SPEF=$(LANE)/final/racc_lane.spef \
  VIEW_TO=$(LANE)/views/racc_lane

$(LANE)/stamps/views.done: $(LANE)/stamps/views.hash $(LANE)/stamps/final.done
	mkdir -p $(LANE)/views
	$(LANE_FINAL_VIEWS_RUN) CORNER=WC VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(LANE_FINAL_VIEWS_RUN) CORNER=TC VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	$(LANE_FINAL_VIEWS_RUN) CORNER=BC VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	touch $@

.PHONY: lane-synth lane-floorplan lane-gp lane-place lane-cts lane-grt lane-route lane-views lane-final clean-lane
lane-synth: $(LANE)/stamps/synth.done
lane-floorplan: $(LANE)/stamps/floorplan.done
lane-gp: $(LANE)/stamps/gp.done
lane-place: $(LANE)/stamps/place.done
lane-cts: $(LANE)/stamps/cts.done
lane-grt: $(LANE)/stamps/grt.done
lane-route: $(LANE)/stamps/route.done
lane-views: $(LANE)/stamps/views.done
lane-final: $(LANE)/stamps/final.done $(LANE)/stamps/views.done

clean-lane:
	rm -rf $(LANE)/results $(LANE)/logs $(LANE)/reports $(LANE)/objects $(LANE)/stamps \
	  $(LANE)/synth $(LANE)/place $(LANE)/ci $(LANE)/timing $(LANE)/final $(LANE)/views

# CI gate through global placement
LANE_CI_RUN = $(LANE_RUN) run FLOW_DB=3_3_place_gp.odb

.PHONY: lane-ci
lane-ci: $(LANE)/stamps/gp.done
	mkdir -p $(LANE)/ci
	$(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/ci_layout.tcl RUN_LOG_NAME_STEM=ci_layout
	$(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/export.tcl RUN_LOG_NAME_STEM=ci_export EXPORT_TO=$(LANE)/ci/racc_lane
	$(call spare_list,$(SPARES_LANE_RUN),$(LANE)/ci/racc_lane.def,$(SPARES_CI_LIST))
	$(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_func SPARES=$(SPARES_CI_LIST) \
	  CI_SDC=$(ROOT)/constraints/racc_lane_func.sdc CI_REPORT=$(LANE)/ci/check_setup_func.txt
	$(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_shift GATES_HELD_OPEN=1 \
	  SPARES=$(SPARES_CI_LIST) CI_SDC=$(ROOT)/constraints/racc_lane_shift.sdc CI_REPORT=$(LANE)/ci/check_setup_shift.txt
	: > $(LANE)/ci/no_spares.txt
	if $(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_func_unlisted \
	  SPARES=$(LANE)/ci/no_spares.txt CI_SDC=$(ROOT)/constraints/racc_lane_func.sdc \
	  CI_REPORT=$(LANE)/ci/check_setup_unlisted.txt > $(LANE)/ci/unlisted.log 2>&1; then \
	  echo "ci_constraints.tcl passed the spare flops with none listed"; exit 1; fi
	grep -q 'FAIL check_setup: .*spare_000_sdff/CLK is not a listed spare' $(LANE)/ci/unlisted.log
	python3 $(ROOT)/scripts/check_floorplan.py --def $(LANE)/ci/racc_lane.def --config $(LANE_FLOW)/config.mk \
	  --synth-report $(LANE_REPORTS)/synth_stat.txt --spares $(SPARES_CI_LIST)

# Placed timing in both modes
LANE_TIMING_RUN = $(LANE_RUN) run FLOW_DB=3_place.odb RUN_SCRIPT=$(ROOT)/flow/common/timing.tcl

.PHONY: lane-timing
lane-timing: $(LANE)/stamps/place.done
	mkdir -p $(LANE)/timing
	$(LANE_TIMING_RUN) RUN_LOG_NAME_STEM=timing_func \
	  TIMING_SDC=$(ROOT)/constraints/racc_lane_func.sdc TIMING_REPORT=$(LANE)/timing/func.txt
	$(LANE_TIMING_RUN) RUN_LOG_NAME_STEM=timing_shift GATES_HELD_OPEN=1 \
	  TIMING_SDC=$(ROOT)/constraints/racc_lane_shift.sdc TIMING_REPORT=$(LANE)/timing/shift.txt

# Floorplan and scan targets on the placed lane
.PHONY: lane-check
lane-check: $(LANE)/stamps/place.done
	$(call spare_list,$(SPARES_LANE_RUN),$(LANE)/place/racc_lane.def,$(SPARE_CHECKS)/place/racc_lane.txt)
	python3 $(ROOT)/scripts/check_floorplan.py --def $(LANE)/place/racc_lane.def --config $(LANE_FLOW)/config.mk \
	  --synth-report $(LANE_REPORTS)/synth_stat.txt --spares $(SPARE_CHECKS)/place/racc_lane.txt
