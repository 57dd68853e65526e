# Floorplan and scan targets of the top, on its final DEF or on another one named

CHECKS ?= $(BUILD)/checks
FLOORPLAN_TOP_DEF ?= $(BUILD)/racc/final/racc.def
FLOORPLAN_TOP_LANE_LEF ?= $(TOP_LANE_VIEWS).lef
FLOORPLAN_TOP_RUN = python3 $(ROOT)/scripts/check_floorplan_top.py --config $(ROOT)/flow/racc/config.mk \
  --limits $(ROOT)/signoff/racc.limits.toml --lane-lef $(FLOORPLAN_TOP_LANE_LEF)

.PHONY: check-floorplan-top check-floorplan-top-fault

# The spare flops that the spare check lists in the same DEF are exempted.
check-floorplan-top:
	mkdir -p $(CHECKS)/floorplan_top
	$(call spare_list,$(SPARES_TOP_RUN),$(FLOORPLAN_TOP_DEF),$(CHECKS)/floorplan_top/spares.txt)
	$(FLOORPLAN_TOP_RUN) --def $(FLOORPLAN_TOP_DEF) --spares $(CHECKS)/floorplan_top/spares.txt \
	  | tee $(CHECKS)/floorplan_top/check.log

# Passes only when the planted pin is the one failure the check reports
FLOORPLAN_TOP_FAULT = $(CHECKS)/floorplan_top_fault

check-floorplan-top-fault:
	rm -rf $(FLOORPLAN_TOP_FAULT)
	mkdir -p $(FLOORPLAN_TOP_FAULT)
	$(call spare_list,$(SPARES_TOP_RUN),$(FLOORPLAN_TOP_DEF),$(FLOORPLAN_TOP_FAULT)/spares.txt)
	sed -E -f $(ROOT)/tests/faults/floorplan_top_drain_pin_north.sed $(FLOORPLAN_TOP_DEF) > $(FLOORPLAN_TOP_FAULT)/racc.def
	! cmp -s $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TOP_FAULT)/racc.def
	if $(FLOORPLAN_TOP_RUN) --def $(FLOORPLAN_TOP_FAULT)/racc.def --spares $(FLOORPLAN_TOP_FAULT)/spares.txt \
	  > $(FLOORPLAN_TOP_FAULT)/check.log 2>&1; then \
	  echo "check-floorplan-top-fault: FAIL, the check passed with dr_data[279] on the north edge"; exit 1; fi
	grep -E '^FAIL pins dr_data partition 4 \(bits 279:224\): dr_data\[279\] on the north edge at x = [0-9.]+ um, expected the south edge' \
	  $(FLOORPLAN_TOP_FAULT)/check.log
	test "$$(grep -c '^FAIL ' $(FLOORPLAN_TOP_FAULT)/check.log)" = 1
	@echo "check-floorplan-top-fault: PASS, the check failed with dr_data[279] on the north edge alone"
