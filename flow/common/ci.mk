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
	if python3 $(ROOT)/scripts/check_floorplan.py --def $(BUILD)/racc_lane/fault/flipped.def \
	  --config $(ROOT)/flow/racc_lane/config.mk --synth-report $(LANE_REPORTS)/synth_stat.txt \
	  > $(BUILD)/racc_lane/fault/check.log 2>&1; then \
	  echo "check_floorplan.py passed a flipped SRAM"; exit 1; fi
	grep -q "expected FN" $(BUILD)/racc_lane/fault/check.log

# Murphi models of the lane pipeline, outside CI (needs Debian's rumur)
.PHONY: model
model:
	bash $(ROOT)/model/murphi/run.sh

# Sign-off of release 1.0's levels, with our own scripts
# Our scripts run even when the sign-off command fails, and the target fails if anything did. The
# command has a line of its own, so that make -n only prints it. RELEASE=1 applies the release bars.
SIGNOFF_FAILED := $(BUILD)/signoff/failed
SIGNOFF_FLAGS := $(if $(RELEASE),--release)

.PHONY: signoff-lane signoff-top signoff-top-run
signoff-lane: lane-final
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED).lane
	signoff run signoff/racc_lane.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(LANE_SIGNOFF) || touch $(SIGNOFF_FAILED).lane
	$(MAKE) -k check-scan-lane check-vt LEVEL=racc_lane NETLIST=$(LANE_SIGNOFF)/layout/final.v || touch $(SIGNOFF_FAILED).lane
	! test -e $(SIGNOFF_FAILED).lane

signoff-top: signoff-lane
	$(MAKE) top-final
	$(MAKE) signoff-top-run

# The top's sign-off on its final database as it stands
signoff-top-run:
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED).top
	signoff run signoff/racc.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(TOP_SIGNOFF) || touch $(SIGNOFF_FAILED).top
	$(MAKE) -k check-scan-top check-vt LEVEL=racc NETLIST=$(TOP_SIGNOFF)/layout/final.v || touch $(SIGNOFF_FAILED).top
	$(MAKE) -k check-xprop check-floorplan-top flat-timing clock-flat check-views || touch $(SIGNOFF_FAILED).top
	! test -e $(SIGNOFF_FAILED).top
