# Clock points and worst path groups of racc flat with its lanes, from the final netlists and SPEF

PATHS := $(BUILD)/flat/paths
PATHS_THREADS ?= $(FLAT_THREADS)

.PHONY: worst-paths worst-paths-fault

# Both levels' final netlists and SPEF at every corner, with no stand-in: a missing file, or a net
# left without parasitics, fails the run.
PATHS_RUN = python3 $(ROOT)/scripts/worst_paths.py --lane-netlist $(LANE_SIGNOFF)/layout/final.v \
  --lane-spef $(LANE_SIGNOFF)/parasitics --top-spef $(TOP_SIGNOFF)/parasitics \
  --constraints $(ROOT)/constraints --threads $(PATHS_THREADS)

# Setup at SS and hold at FF in both modes, clock points also at TT
worst-paths:
	rm -rf $(PATHS)
	mkdir -p $(PATHS)
	$(PATHS_RUN) --top-netlist $(TOP_SIGNOFF)/layout/final.v --corners SS TT FF --modes func shift \
	  --build $(PATHS) 2>&1 | tee $(PATHS).log

# The same with the top's FF parasitics left out, which must fail before any session starts
worst-paths-fault:
	rm -rf $(PATHS)_fault
	mkdir -p $(PATHS)_fault/spef
	ln -s $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/TT.spef $(PATHS)_fault/spef/
	if python3 $(ROOT)/scripts/worst_paths.py --lane-netlist $(LANE_SIGNOFF)/layout/final.v \
	  --lane-spef $(LANE_SIGNOFF)/parasitics --top-spef $(PATHS)_fault/spef --constraints $(ROOT)/constraints \
	  --threads $(PATHS_THREADS) --top-netlist $(TOP_SIGNOFF)/layout/final.v --corners SS FF --modes func \
	  --build $(PATHS)_fault/run > $(PATHS)_fault/check.log 2>&1; then \
	  echo "worst-paths-fault: FAIL, the run passed without the top's FF SPEF"; exit 1; fi
	grep -E '^FAIL missing .*/FF\.spef$$' $(PATHS)_fault/check.log
	@echo "worst-paths-fault: PASS, the run failed without the top's FF SPEF"
