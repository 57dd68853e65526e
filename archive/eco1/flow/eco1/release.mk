# Release 1.1: sign-off of racc_lane, racc and the ECO'd top racc_eco1, with our own checks

ECO1_SIGNOFF := $(ECO1)/signoff_full
ECO1_CHECKS := $(ECO1)/checks
ECO1_HANDOFF := $(BUILD)/handoff_eco1
SIGNOFF_LOGS := $(BUILD)/signoff/logs

# Own checks on the ECO'd top. Those that read only the ECO's files run beside its sign-off; flat
# timing and the flat clock tree read the parasitics that sign-off extracts, so they come after it.
ECO1_CHECK_VARS = CHECKS=$(ECO1_CHECKS) NUM_CORES=4 LEVEL=racc NETLIST=$(ECO1)/final/racc.v \
  SCAN_TOP_NETLIST=$(ECO1)/final/racc.v XPROP_RTL=$(ECO1_TREE)/rtl FLOORPLAN_TOP_DEF=$(ECO1)/final/racc.def \
  HANDOFF=$(ECO1_HANDOFF) HANDOFF_TOP_FINAL=$(ECO1)/final VIEWS_CHECK=$(ECO1_CHECKS)/views
ECO1_FLAT_VARS = TOP_SIGNOFF=$(ECO1_SIGNOFF) FLAT=$(ECO1)/flat PATHS=$(ECO1)/flat/paths

.PHONY: signoff signoff-eco1 signoff-eco1-run eco1-checks eco1-checks-beside eco1-checks-after handoff-eco1

signoff-eco1-run:
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED).eco1
	signoff run signoff/racc_eco1.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(ECO1_SIGNOFF) || touch $(SIGNOFF_FAILED).eco1

eco1-checks-beside:
	$(MAKE) -k check-scan-top check-vt check-xprop check-floorplan-top check-floorplan-top-fault check-views $(ECO1_CHECK_VARS)

eco1-checks-after:
	$(MAKE) -k flat-timing clock-flat worst-paths $(ECO1_FLAT_VARS)

eco1-checks: eco1-checks-beside eco1-checks-after

# The hand-off views of the ECO'd top, with the lane's beside them as in build/handoff. make handoff
# writes them too; the make that writes them names its own folder, so it does not come back here.
handoff-eco1: $(ECO1)/stamps/final.done
	$(MAKE) handoff HANDOFF=$(ECO1_HANDOFF) HANDOFF_TOP_FINAL=$(ECO1)/final

ifeq ($(HANDOFF),$(BUILD)/handoff)
handoff: handoff-eco1
endif

# $(call beside,NAME,TARGETS,NAME,TARGETS) makes two target lists side by side, each in a make of
# its own with its log under build/signoff/logs, and fails when either does.
define beside
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "$$(date -u +%H:%M) $(1) and $(3) start"
	$(MAKE) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & first=$$!; \
	$(MAKE) $(4) > $(SIGNOFF_LOGS)/$(3).log 2>&1 & second=$$!; \
	status=0; \
	if wait $$first; then echo "$$(date -u +%H:%M) $(1) ends"; else echo "$$(date -u +%H:%M) $(1) FAILED"; status=1; fi; \
	if wait $$second; then echo "$$(date -u +%H:%M) $(3) ends"; else echo "$$(date -u +%H:%M) $(3) FAILED"; status=1; fi; \
	grep -h -E '^SIGNOFF |^check_[a-z_]+: |^[a-z-]+: (PASS|FAIL)|^(PASS|FAIL) ' $(SIGNOFF_LOGS)/$(1).log $(SIGNOFF_LOGS)/$(3).log || true; \
	test $$status = 0
endef

# The ECO'd top's sign-off beside its own checks, then the checks that read its parasitics
signoff-eco1: $(ECO1)/stamps/final.done
	$(call beside,signoff_eco1,signoff-eco1-run,checks_eco1,eco1-checks-beside) || touch $(SIGNOFF_FAILED).eco1
	$(MAKE) eco1-checks-after > $(SIGNOFF_LOGS)/checks_eco1_after.log 2>&1 || touch $(SIGNOFF_FAILED).eco1
	grep -h -E '^(PASS|FAIL) ' $(SIGNOFF_LOGS)/checks_eco1_after.log || true
	! test -e $(SIGNOFF_FAILED).eco1

# Every level from a clean checkout: the patched top's synthesis beside the lane and its sign-off,
# release 1.0's top to its final database, the sign-off of racc beside the ECO, then the sign-off of
# racc_eco1 beside its own checks. The lane's sign-off report feeds the levels check of both tops.
# A failure of the lane or of a stage stops the run; the sign-off of racc and that of racc_eco1 are
# both made, and the run fails at the end when either failed.
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_FAILED).*
	$(call beside,lane,signoff-lane,eco1_synth,eco1-synth)
	@echo "$$(date -u +%H:%M) racc to its final database"
	$(MAKE) top-final > $(SIGNOFF_LOGS)/top.log 2>&1
	@echo "$$(date -u +%H:%M) racc final database written"
	$(call beside,signoff_top,signoff-top-run,eco1,eco1-final) || touch $(SIGNOFF_FAILED).beside
	test -e $(ECO1)/stamps/final.done
	$(MAKE) signoff-eco1 || true
	@echo "$$(date -u +%H:%M) make signoff ends"
	! ls $(SIGNOFF_FAILED).* 2> /dev/null
