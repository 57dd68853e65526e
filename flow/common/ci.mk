# Continuous integration, one line a step in scripts/ci_steps.txt

.PHONY: ci
ci:
	bash $(ROOT)/scripts/ci_steps.sh $(ROOT)/scripts/ci_steps.txt

# The floorplan checker must fail on a lane whose first c0 bank faces the
# wrong way; this target passes only when it does.
.PHONY: lane-check-fault
lane-check-fault: $(BUILD)/racc_lane/stamps/gp.done
	mkdir -p $(BUILD)/racc_lane/fault
	sed -E 's/(gen_component\\\[0\\\]\.u_bank_steer\.gen_bank\\\[0\\\]\.u_bank\.u_sram fakeram7_256x32 \+ FIXED \( [0-9]+ [0-9]+ \)) FN/\1 N/' \
	  $(BUILD)/racc_lane/ci/racc_lane.def > $(BUILD)/racc_lane/fault/flipped.def
	! cmp -s $(BUILD)/racc_lane/ci/racc_lane.def $(BUILD)/racc_lane/fault/flipped.def
	$(call spare_list,$(SPARES_LANE_RUN),$(BUILD)/racc_lane/ci/racc_lane.def,$(BUILD)/racc_lane/fault/spares.txt)
	if python3 $(ROOT)/scripts/check_floorplan.py --def $(BUILD)/racc_lane/fault/flipped.def \
	  --config $(ROOT)/flow/racc_lane/config.mk --synth-report $(LANE_REPORTS)/synth_stat.txt \
	  --spares $(BUILD)/racc_lane/fault/spares.txt > $(BUILD)/racc_lane/fault/check.log 2>&1; then \
	  echo "check_floorplan.py passed a flipped SRAM"; exit 1; fi
	grep -q "expected FN" $(BUILD)/racc_lane/fault/check.log
	! grep -E '^FAIL .*(spare|on no chain)' $(BUILD)/racc_lane/fault/check.log

# Murphi models of the lane pipeline, outside CI (needs Debian's rumur)
.PHONY: model
model:
	bash $(ROOT)/model/murphi/run.sh
