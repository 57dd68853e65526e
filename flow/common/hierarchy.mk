# Flat timing and clock tree of racc with its eight lanes, which sign-off does not judge

FLAT := $(BUILD)/flat
FLAT_THREADS ?= 2

.PHONY: flat-timing flat-timing-fault clock-flat clock-flat-fault

# Netlists and parasitics
# A whole sign-off run of a level leaves final.v and CORNER.spef under OUT/layout and
# OUT/parasitics. A level without one stands in with its placed netlist and no SPEF, and every
# run then fails as not annotated.
LANE_SIGNOFF ?= $(BUILD)/racc_lane/signoff_full
TOP_SIGNOFF ?= $(BUILD)/racc/signoff_full
FLAT_LANE_FINAL := $(wildcard $(LANE_SIGNOFF)/layout/final.v)
FLAT_TOP_FINAL := $(wildcard $(TOP_SIGNOFF)/layout/final.v)
FLAT_PLACED_TOP := $(FLAT)/placed/racc.v
FLAT_LANE_NETLIST ?= $(or $(FLAT_LANE_FINAL),$(BUILD)/racc_lane/place/racc_lane.v)
FLAT_TOP_NETLIST ?= $(or $(FLAT_TOP_FINAL),$(FLAT_PLACED_TOP))
FLAT_SPEF ?= $(if $(FLAT_LANE_FINAL),--lane-spef $(LANE_SIGNOFF)/parasitics) \
  $(if $(FLAT_TOP_FINAL),--top-spef $(TOP_SIGNOFF)/parasitics) $(if $(and $(FLAT_LANE_FINAL),$(FLAT_TOP_FINAL)),,--no-spef)

FLAT_RUN = python3 $(ROOT)/scripts/flat_timing.py --lane-netlist $(FLAT_LANE_NETLIST) $(FLAT_SPEF) \
  --constraints $(ROOT)/constraints --threads $(FLAT_THREADS)

$(FLAT_PLACED_TOP): $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	echo 'read_db $<' > $(@D)/write_netlist.tcl
	echo 'write_verilog $@' >> $(@D)/write_netlist.tcl
	openroad -threads $(FLAT_THREADS) -no_splash -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# Setup and hold at SS and FF in both modes
flat-timing: $(FLAT_TOP_NETLIST)
	mkdir -p $(FLAT)
	$(FLAT_RUN) --top-netlist $(FLAT_TOP_NETLIST) --check timing --corners SS FF --modes func shift \
	  --build $(FLAT)/timing 2>&1 | tee $(FLAT)/timing.log

flat-timing-fault: $(FLAT_TOP_NETLIST)
	rm -rf $(FLAT)/timing_fault
	mkdir -p $(FLAT)/timing_fault
	sed -f $(ROOT)/tests/faults/racc_func_clk_500ps.sed $(ROOT)/constraints/racc_func.sdc > $(FLAT)/timing_fault/racc_func.sdc
	! cmp -s $(ROOT)/constraints/racc_func.sdc $(FLAT)/timing_fault/racc_func.sdc
	if $(FLAT_RUN) --top-netlist $(FLAT_TOP_NETLIST) --check timing --corners SS --modes func \
	  --sdc func=$(FLAT)/timing_fault/racc_func.sdc --build $(FLAT)/timing_fault/run > $(FLAT)/timing_fault/check.log 2>&1; then \
	  echo "flat-timing-fault: FAIL, the check passed with clk at 500 ps"; exit 1; fi
	grep -E '^FAIL SS func: setup slack -[0-9.]+ ps in clk \(period 500\.0 ps\)' $(FLAT)/timing_fault/check.log
	@echo "flat-timing-fault: PASS, the check failed with clk at 500 ps"

# Insertion delay and skew of clk and cfg_clk, in functional mode, where every clock gate passes
clock-flat: $(FLAT_TOP_NETLIST)
	mkdir -p $(FLAT)
	$(FLAT_RUN) --top-netlist $(FLAT_TOP_NETLIST) --check clock --corners SS FF --modes func \
	  --build $(FLAT)/clock 2>&1 | tee $(FLAT)/clock.log

clock-flat-fault: $(FLAT_TOP_NETLIST)
	rm -rf $(FLAT)/clock_fault
	mkdir -p $(FLAT)/clock_fault
	sed -f $(ROOT)/tests/faults/lane_clock_open.sed $(FLAT_TOP_NETLIST) > $(FLAT)/clock_fault/racc.v
	! cmp -s $(FLAT_TOP_NETLIST) $(FLAT)/clock_fault/racc.v
	if $(FLAT_RUN) --top-netlist $(FLAT)/clock_fault/racc.v --check clock --corners SS --modes func \
	  --build $(FLAT)/clock_fault/run > $(FLAT)/clock_fault/check.log 2>&1; then \
	  echo "clock-flat-fault: FAIL, the check passed with the clk pin of u_lane5 open"; exit 1; fi
	grep -E '^FAIL SS func: u_lane5: clk reaches none of its registers or SRAMs' $(FLAT)/clock_fault/check.log
	@echo "clock-flat-fault: PASS, the check failed with the clk pin of u_lane5 open"
