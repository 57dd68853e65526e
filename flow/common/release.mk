# make signoff: racc_lane and racc from a clean checkout, each level's sign-off beside its own checks

SIGNOFF_FLAGS := $(if $(RELEASE),--release)

# make -n runs the steps' own makes with -n as well (the + lines of the signoff target). Their logs
# and failure marks then go to a folder of their own, so that a dry run leaves the last run's alone.
SIGNOFF_DIR := $(BUILD)/signoff$(if $(findstring n,$(firstword -$(MAKEFLAGS))),/dry_run)
SIGNOFF_FAILED := $(SIGNOFF_DIR)/failed
SIGNOFF_LOGS := $(SIGNOFF_DIR)/logs

.PHONY: signoff signoff-lane-run signoff-top-run lane-checks top-checks top-checks-after check-floorplan-lane

# Sign-off command of each level on its final database as it stands. The lane's report feeds the
# levels check of the top, so the lane goes first.
signoff-lane-run:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/racc_lane.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(LANE_SIGNOFF)

signoff-top-run:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/racc.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(TOP_SIGNOFF)

# Floorplan and scan targets on the final lane
FLOORPLAN_LANE_DEF ?= $(LANE)/final/racc_lane.def

check-floorplan-lane:
	$(call spare_list,$(SPARES_LANE_RUN),$(FLOORPLAN_LANE_DEF),$(SPARE_CHECKS)/floorplan_lane/racc_lane.txt)
	python3 $(ROOT)/scripts/check_floorplan.py --def $(FLOORPLAN_LANE_DEF) --config $(LANE_FLOW)/config.mk \
	  --synth-report $(LANE_REPORTS)/synth_stat.txt --spares $(SPARE_CHECKS)/floorplan_lane/racc_lane.txt

# Own checks of each level, beside its sign-off command. They read the flow's final files, not the
# command's. The spare checks come from spares.mk.
lane-checks:
	$(MAKE) -k check-scan-lane check-vt check-floorplan-lane check-spares-lane \
	  SCAN_LANE_NETLIST=$(LANE)/final/racc_lane.v LEVEL=racc_lane NETLIST=$(LANE)/final/racc_lane.v

# The top's checks keep the build's NUM_CORES. The view check makes the hand-off, which walks back
# through the top's stages, and the top's synthesis stamp holds the thread count, so another count
# would start the top flow again under the running sign-off.
top-checks:
	$(MAKE) -k check-scan-top check-vt check-xprop check-floorplan-top check-floorplan-top-fault check-views \
	  check-spares-top check-extra-bench check-extra-bench-fault check-cycles-top check-cycles-top-fault \
	  LEVEL=racc NETLIST=$(TOP)/final/racc.v

# Flat timing, the flat clock tree and the worst paths read the parasitics that the top's sign-off
# extracts, so they come after it.
top-checks-after:
	$(MAKE) -k flat-timing clock-flat worst-paths

# Result lines of the sign-off command and of our checks, for the summary
SIGNOFF_RESULTS := '^SIGNOFF |^check_[a-z_]+: |^[a-z-]+: (PASS|FAIL)|^(PASS|FAIL) '

# $(call signoff_stage,NAME,TARGET) makes a flow target with its log under build/signoff/logs and
# stops the run when it fails, since nothing after it can start.
define signoff_stage
	mkdir -p $(SIGNOFF_LOGS); \
	echo "$$(date -u +%H:%M) $(1) starts"; \
	if ! $(MAKE) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
	  echo "$$(date -u +%H:%M) $(1) FAILED, see $(SIGNOFF_LOGS)/$(1).log"; exit 1; fi; \
	echo "$$(date -u +%H:%M) $(1) ends"
endef

# $(call signoff_beside,NAME,TARGET,NAME,TARGET) makes two targets side by side, each in a make of
# its own with its log under build/signoff/logs. A side that fails leaves build/signoff/failed.NAME
# and the run goes on.
define signoff_beside
	mkdir -p $(SIGNOFF_LOGS); \
	echo "$$(date -u +%H:%M) $(1) and $(3) start"; \
	$(MAKE) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & first=$$!; \
	$(MAKE) $(4) > $(SIGNOFF_LOGS)/$(3).log 2>&1 & second=$$!; \
	if wait $$first; then echo "$$(date -u +%H:%M) $(1) ends"; \
	else echo "$$(date -u +%H:%M) $(1) FAILED"; touch $(SIGNOFF_FAILED).$(1); fi; \
	if wait $$second; then echo "$$(date -u +%H:%M) $(3) ends"; \
	else echo "$$(date -u +%H:%M) $(3) FAILED"; touch $(SIGNOFF_FAILED).$(3); fi; \
	grep -h -E $(SIGNOFF_RESULTS) $(SIGNOFF_LOGS)/$(1).log $(SIGNOFF_LOGS)/$(3).log || true
endef

# $(call signoff_alone,NAME,TARGET) makes one target in the same way
define signoff_alone
	mkdir -p $(SIGNOFF_LOGS); \
	echo "$$(date -u +%H:%M) $(1) starts"; \
	if $(MAKE) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then echo "$$(date -u +%H:%M) $(1) ends"; \
	else echo "$$(date -u +%H:%M) $(1) FAILED"; touch $(SIGNOFF_FAILED).$(1); fi; \
	grep -h -E $(SIGNOFF_RESULTS) $(SIGNOFF_LOGS)/$(1).log || true
endef

# Both levels in order. Each step is a make of its own, started when the step before has ended, so
# that the top flow finds the routed lane's views and the flat checks find the sign-off's netlists
# and parasitics. A failed flow stage stops the run. A failed sign-off or check does not, and the
# run fails at the end, naming each part that failed.
signoff:
	@rm -f $(SIGNOFF_FAILED).*
	@+$(call signoff_stage,lane_flow,lane-final)
	@+$(call signoff_beside,signoff_lane,signoff-lane-run,checks_lane,lane-checks)
	@+$(call signoff_stage,top_flow,top-final)
	@+$(call signoff_beside,signoff_top,signoff-top-run,checks_top,top-checks)
	@+$(call signoff_alone,checks_top_after,top-checks-after)
	@echo "$$(date -u +%H:%M) make signoff ends"
	@if ls $(SIGNOFF_FAILED).* > /dev/null 2>&1; then \
	  echo "make signoff: FAIL in $$(ls $(SIGNOFF_FAILED).* | sed 's|.*/failed\.||' | paste -s -d ' ')"; exit 1; fi
	@echo "make signoff: PASS"
