# racc_lane stages

LANE := $(BUILD)/racc_lane
LANE_RESULTS := $(LANE)/results/asap7/racc_lane/base
LANE_REPORTS := $(LANE)/reports/asap7/racc_lane/base
LANE_FLOW := $(ROOT)/flow/racc_lane
LANE_SDC := $(ROOT)/constraints/racc_lane_func.sdc $(ROOT)/constraints/racc_lane_shift.sdc

LANE_VERILOG ?= $(ROOT)/rtl/racc_pkg.sv $(ROOT)/rtl/lib/racc_clock_gate.sv $(ROOT)/rtl/lib/racc_sram_bank.sv \
  $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))

LANE_RUN = $(call orfs,$(LANE_FLOW)/config.mk,$(LANE)) VERILOG_FILES='$(LANE_VERILOG)'

# Stage inputs
$(eval $(call content_stamp,$(LANE)/stamps/synth.hash,\
  $(LANE_VERILOG) $(LANE_FLOW)/config.mk $(ROOT)/flow/common/orfs.mk $(LANE_SDC),\
  $(YOSYS_VERSION) $(OPENROAD_VERSION) $(LANE_VERILOG) $(NUM_CORES)))

$(eval $(call content_stamp,$(LANE)/stamps/floorplan.hash,\
  $(LANE)/stamps/synth.hash $(addprefix $(LANE_FLOW)/,floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl),))

$(eval $(call content_stamp,$(LANE)/stamps/gp.hash,\
  $(LANE)/stamps/floorplan.hash $(LANE_FLOW)/scan_stitch.tcl,))

$(eval $(call content_stamp,$(LANE)/stamps/place.hash,\
  $(LANE)/stamps/gp.hash $(LANE_FLOW)/resize_pre.tcl $(LANE_FLOW)/resize_post.tcl $(ROOT)/flow/common/export.tcl,))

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

.PHONY: lane-synth lane-floorplan lane-gp lane-place clean-lane
lane-synth: $(LANE)/stamps/synth.done
lane-floorplan: $(LANE)/stamps/floorplan.done
lane-gp: $(LANE)/stamps/gp.done
lane-place: $(LANE)/stamps/place.done

clean-lane:
	rm -rf $(LANE)/results $(LANE)/logs $(LANE)/reports $(LANE)/objects $(LANE)/stamps \
	  $(LANE)/synth $(LANE)/place $(LANE)/ci $(LANE)/timing

# CI gate through global placement
LANE_CI_RUN = $(LANE_RUN) run FLOW_DB=3_3_place_gp.odb

.PHONY: lane-ci
lane-ci: $(LANE)/stamps/gp.done
	mkdir -p $(LANE)/ci
	$(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/ci_layout.tcl RUN_LOG_NAME_STEM=ci_layout
	$(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_func \
	  CI_SDC=$(ROOT)/constraints/racc_lane_func.sdc CI_REPORT=$(LANE)/ci/check_setup_func.txt
	$(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_shift GATES_HELD_OPEN=1 \
	  CI_SDC=$(ROOT)/constraints/racc_lane_shift.sdc CI_REPORT=$(LANE)/ci/check_setup_shift.txt
	$(LANE_CI_RUN) RUN_SCRIPT=$(ROOT)/flow/common/export.tcl RUN_LOG_NAME_STEM=ci_export EXPORT_TO=$(LANE)/ci/racc_lane
	python3 $(ROOT)/scripts/check_floorplan.py --def $(LANE)/ci/racc_lane.def --config $(LANE_FLOW)/config.mk \
	  --synth-report $(LANE_REPORTS)/synth_stat.txt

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
	python3 $(ROOT)/scripts/check_floorplan.py --def $(LANE)/place/racc_lane.def --config $(LANE_FLOW)/config.mk \
	  --synth-report $(LANE_REPORTS)/synth_stat.txt
