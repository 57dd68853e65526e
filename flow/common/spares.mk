# Spare cells: the spare check of each level and the spare lists that our other checks read

SPARE_CHECKS := $(CHECKS)/spares
SPARES_LANE_DEF ?= $(BUILD)/racc_lane/final/racc_lane.def
SPARES_TOP_DEF ?= $(BUILD)/racc/final/racc.def
SPARES_CI_DEF ?= $(BUILD)/racc_lane/ci/racc_lane.def
SPARES_CI_NETLIST ?= $(BUILD)/racc_lane/ci/racc_lane.v
SPARES_LANE_LIST := $(SPARE_CHECKS)/racc_lane.txt
SPARES_TOP_LIST := $(SPARE_CHECKS)/racc.txt
SPARES_CI_LIST := $(SPARE_CHECKS)/ci/racc_lane.txt

# The CI lane at global placement is held to the final lane's 30 um. Legalization, the clock tree
# and repair only add to the distance, and the summary line shows the margin that is left.
SPARES_LANE_RUN = python3 $(ROOT)/scripts/check_spares.py --spacing 30 --clock clk
SPARES_TOP_RUN = python3 $(ROOT)/scripts/check_spares.py --spacing 40 --clock clk --clock cfg_clk \
  --lef $(FLOORPLAN_TOP_LANE_LEF)

# $(call spare_list,RUN,DEF,LIST) writes the spare list of a DEF beside its log, and shows the spare
# check's failures when there is no list
spare_list = mkdir -p $(dir $(3)); \
  $(1) --def $(2) --list $(3) > $(basename $(3)).log 2>&1 || { grep '^FAIL' $(basename $(3)).log; exit 1; }

.PHONY: check-spares-lane check-spares-top check-spares-ci check-spares-fault spares-exempt-fault

check-spares-lane:
	mkdir -p $(SPARE_CHECKS)
	$(SPARES_LANE_RUN) --def $(SPARES_LANE_DEF) --list $(SPARES_LANE_LIST) | tee $(SPARE_CHECKS)/racc_lane.log

check-spares-top:
	mkdir -p $(SPARE_CHECKS)
	$(SPARES_TOP_RUN) --def $(SPARES_TOP_DEF) --list $(SPARES_TOP_LIST) | tee $(SPARE_CHECKS)/racc.log

check-spares-ci:
	mkdir -p $(SPARE_CHECKS)/ci
	$(SPARES_LANE_RUN) --def $(SPARES_CI_DEF) --list $(SPARES_CI_LIST) | tee $(SPARE_CHECKS)/ci/racc_lane.log

# Lists of the final databases for the flat clock tree
$(SPARES_LANE_LIST): $(SPARES_LANE_DEF) $(ROOT)/scripts/check_spares.py
	$(call spare_list,$(SPARES_LANE_RUN),$<,$@)

$(SPARES_TOP_LIST): $(SPARES_TOP_DEF) $(ROOT)/scripts/check_spares.py
	$(call spare_list,$(SPARES_TOP_RUN),$<,$@)

clock-flat clock-flat-fault flat-timing flat-timing-fault worst-paths worst-paths-fault: $(SPARES_TOP_LIST) $(SPARES_LANE_LIST)
clock-flat clock-flat-fault flat-timing flat-timing-fault worst-paths worst-paths-fault: export SPARES = $(SPARES_TOP_LIST) $(SPARES_LANE_LIST)

# Bad inputs for the spare check, each made from the CI lane and each with its own failure: the six
# rules of the check, a spare named off the plan and a lane without spares. The unchanged DEF must
# pass first.
SPARES_FAULT := $(SPARE_CHECKS)/fault

# $(call spare_fault,NAME,TOOL,MESSAGE) changes the CI DEF with tests/faults/spares_NAME.sed or .awk
define spare_fault
	$(2) $(FAULTS)/spares_$(1).$(firstword $(2)) $(SPARES_CI_DEF) > $(SPARES_FAULT)/$(1).def
	! cmp -s $(SPARES_CI_DEF) $(SPARES_FAULT)/$(1).def
	if $(SPARES_LANE_RUN) --def $(SPARES_FAULT)/$(1).def > $(SPARES_FAULT)/$(1).log 2>&1; then \
	  echo "check-spares-fault: FAIL, the check passed with $(1)"; exit 1; fi
	grep -E '^FAIL $(3)' $(SPARES_FAULT)/$(1).log
endef

check-spares-fault:
	rm -rf $(SPARES_FAULT)
	mkdir -p $(SPARES_FAULT)
	$(SPARES_LANE_RUN) --def $(SPARES_CI_DEF) > $(SPARES_FAULT)/unchanged.log
	$(call spare_fault,input_untied,sed -E -f,input not tied: spare_000_nand2_0 A is unconnected)
	$(call spare_fault,output_loaded,sed -E -f,output loaded: spare_000_inv_0 Y is on net spare_000_lo)
	$(call spare_fault,on_chain,sed -E -f,spare on a chain: spare_000_sdff SI is on net scan_in\[0\] with PIN scan_in\[0\])
	$(call spare_fault,clock_net,sed -E -f,spare on a clock net: spare_000_sdff CLK is on net clk \(clock port clk\))
	$(call spare_fault,missing_type,awk -f,cluster spare_000 has no xor2 \(XOR2x1\)$$)
	$(call spare_fault,out_of_reach,awk -f,reach: [0-9]+ logic cells farther than 30 um from a full cluster)
	$(call spare_fault,naming,sed -E -f,naming: spare_000_xnor2 \(XOR2x1_ASAP7_75t_.+\) is no spare_<cluster>_<kind>)
	$(call spare_fault,none,sed -E -f,no spare_ instance in )
	@echo "check-spares-fault: PASS, the check failed on each of the eight bad inputs"

# The four checks that exempt spare flops, each on its good input and then with a spare's clock or
# scan enable off its tie net, and with the first spare flop left out of the list. check_scan.py and
# check_floorplan.py read the CI lane. check_floorplan_top.py and clock_tree_flat.tcl read the small
# case of tests/cases/spares, since CI has no top layout.
SPARES_EXEMPT := $(SPARE_CHECKS)/exempt
SPARES_CASE := $(ROOT)/tests/cases/spares
SPARES_SCAN_RUN = python3 $(ROOT)/scripts/check_scan.py --design racc_lane --clock clk --cone --jobs $(NUM_CORES)
SPARES_FLOORPLAN_RUN = python3 $(ROOT)/scripts/check_floorplan.py --config $(ROOT)/flow/racc_lane/config.mk \
  --synth-report $(LANE_REPORTS)/synth_stat.txt
SPARES_FLOORPLAN_TOP_RUN = python3 $(ROOT)/scripts/check_floorplan_top.py --config $(ROOT)/flow/racc/config.mk \
  --limits $(ROOT)/signoff/racc.limits.toml --lane-lef $(SPARES_CASE)/racc_lane.lef --def
SPARES_CASE_TOP_RUN = python3 $(ROOT)/scripts/check_spares.py --spacing 40 --clock clk --clock cfg_clk \
  --lef $(SPARES_CASE)/racc_lane.lef
SPARES_FLAT_RUN = python3 $(ROOT)/scripts/flat_timing.py --check clock --corners SS --modes func --no-spef --threads 1 \
  --constraints $(SPARES_CASE) --top-netlist $(SPARES_CASE)/racc.v --lane-netlist
SPARES_TIMING_RUN = python3 $(ROOT)/scripts/flat_timing.py --check timing --corners SS --modes func --no-spef --threads 1 \
  --constraints $(SPARES_CASE) --top-netlist $(SPARES_CASE)/racc.v --lane-netlist

spares-exempt-fault:
	rm -rf $(SPARES_EXEMPT)
	mkdir -p $(SPARES_EXEMPT)/case
	python3 $(SPARES_CASE)/make_case.py --check

# Spare lists and bad inputs
	$(call spare_list,$(SPARES_LANE_RUN),$(SPARES_CI_DEF),$(SPARES_EXEMPT)/racc_lane.txt)
	$(call spare_list,$(SPARES_LANE_RUN),$(SPARES_CASE)/racc_lane.def,$(SPARES_EXEMPT)/case/racc_lane.txt)
	$(call spare_list,$(SPARES_CASE_TOP_RUN),$(SPARES_CASE)/racc.def,$(SPARES_EXEMPT)/case/racc.txt)
	sed -f $(FAULTS)/spares_unlisted_flop.sed $(SPARES_EXEMPT)/racc_lane.txt > $(SPARES_EXEMPT)/racc_lane.unlisted.txt
	sed -f $(FAULTS)/spares_unlisted_flop.sed $(SPARES_EXEMPT)/case/racc_lane.txt > $(SPARES_EXEMPT)/case/racc_lane.unlisted.txt
	sed -f $(FAULTS)/spares_unlisted_flop.sed $(SPARES_EXEMPT)/case/racc.txt > $(SPARES_EXEMPT)/case/racc.unlisted.txt
	sed -E -f $(FAULTS)/spares_scan_enable_netlist.sed $(SPARES_CI_NETLIST) > $(SPARES_EXEMPT)/scan_enable.v
	sed -E -f $(FAULTS)/spares_clock_net.sed $(SPARES_CI_DEF) > $(SPARES_EXEMPT)/clock.def
	sed -E -f $(FAULTS)/spares_scan_enable.sed $(SPARES_CASE)/racc.def > $(SPARES_EXEMPT)/case/scan_enable.def
	sed -E -f $(FAULTS)/spares_clock_netlist.sed $(SPARES_CASE)/racc_lane.v > $(SPARES_EXEMPT)/case/clock.v
	! cmp -s $(SPARES_EXEMPT)/racc_lane.txt $(SPARES_EXEMPT)/racc_lane.unlisted.txt
	! cmp -s $(SPARES_EXEMPT)/case/racc_lane.txt $(SPARES_EXEMPT)/case/racc_lane.unlisted.txt
	! cmp -s $(SPARES_EXEMPT)/case/racc.txt $(SPARES_EXEMPT)/case/racc.unlisted.txt
	! cmp -s $(SPARES_CI_NETLIST) $(SPARES_EXEMPT)/scan_enable.v
	! cmp -s $(SPARES_CI_DEF) $(SPARES_EXEMPT)/clock.def
	! cmp -s $(SPARES_CASE)/racc.def $(SPARES_EXEMPT)/case/scan_enable.def
	! cmp -s $(SPARES_CASE)/racc_lane.v $(SPARES_EXEMPT)/case/clock.v

# check_scan.py
	$(SPARES_SCAN_RUN) --netlist $(SPARES_CI_NETLIST) --spares $(SPARES_EXEMPT)/racc_lane.txt \
	  --build $(SPARES_EXEMPT)/scan_good > $(SPARES_EXEMPT)/scan_good.log 2>&1
	grep -E '^racc_lane: .* [1-9][0-9]* listed spare flops exempted$$' $(SPARES_EXEMPT)/scan_good.log
	if $(SPARES_SCAN_RUN) --netlist $(SPARES_EXEMPT)/scan_enable.v --spares $(SPARES_EXEMPT)/racc_lane.txt \
	  --build $(SPARES_EXEMPT)/scan_enable > $(SPARES_EXEMPT)/scan_enable.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, check_scan.py passed with the SE of a spare flop on scan_en"; exit 1; fi
	grep -E '^FAIL spare flop racc_lane/spare_000_sdff\.SE is on scan_en, .* not on a tie net' $(SPARES_EXEMPT)/scan_enable.log
	if $(SPARES_SCAN_RUN) --netlist $(SPARES_CI_NETLIST) --spares $(SPARES_EXEMPT)/racc_lane.unlisted.txt \
	  --build $(SPARES_EXEMPT)/scan_unlisted > $(SPARES_EXEMPT)/scan_unlisted.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, check_scan.py passed with a spare flop left out of the list"; exit 1; fi
	grep -E '^FAIL 1 flops on no chain, for example spare_000_sdff ' $(SPARES_EXEMPT)/scan_unlisted.log

# check_floorplan.py
	$(SPARES_FLOORPLAN_RUN) --def $(SPARES_CI_DEF) --spares $(SPARES_EXEMPT)/racc_lane.txt > $(SPARES_EXEMPT)/floorplan_good.log
	grep -E ' [1-9][0-9]* listed spare flops exempted$$' $(SPARES_EXEMPT)/floorplan_good.log
	if $(SPARES_FLOORPLAN_RUN) --def $(SPARES_EXEMPT)/clock.def --spares $(SPARES_EXEMPT)/racc_lane.txt \
	  > $(SPARES_EXEMPT)/floorplan_clock.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, check_floorplan.py passed with the clock pin of a spare flop on clk"; exit 1; fi
	grep -E '^FAIL 1 spare flop pins are not on a tie net: spare_000_sdff CLK is on net clk,' $(SPARES_EXEMPT)/floorplan_clock.log
	if $(SPARES_FLOORPLAN_RUN) --def $(SPARES_CI_DEF) --spares $(SPARES_EXEMPT)/racc_lane.unlisted.txt \
	  > $(SPARES_EXEMPT)/floorplan_unlisted.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, check_floorplan.py passed with a spare flop left out of the list"; exit 1; fi
	grep -E '^FAIL 1 scan flops are on no chain' $(SPARES_EXEMPT)/floorplan_unlisted.log

# check_floorplan_top.py, whose other lines fail on so small a case
	$(SPARES_FLOORPLAN_TOP_RUN) $(SPARES_CASE)/racc.def --spares $(SPARES_EXEMPT)/case/racc.txt \
	  > $(SPARES_EXEMPT)/floorplan_top_good.log || true
	grep -E '^PASS scan spares: 1 listed spare flops exempted' $(SPARES_EXEMPT)/floorplan_top_good.log
	grep -E '^PASS scan flops: 1 of 1 on exactly one chain' $(SPARES_EXEMPT)/floorplan_top_good.log
	if $(SPARES_FLOORPLAN_TOP_RUN) $(SPARES_EXEMPT)/case/scan_enable.def --spares $(SPARES_EXEMPT)/case/racc.txt \
	  > $(SPARES_EXEMPT)/floorplan_top_scan_enable.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, check_floorplan_top.py passed with the SE of a spare flop on scan_en"; exit 1; fi
	grep -E '^FAIL scan spares: 1 listed spare flops exempted, .* 1 pins not, first spare_000_sdff SE is on net scan_en,' \
	  $(SPARES_EXEMPT)/floorplan_top_scan_enable.log
	if $(SPARES_FLOORPLAN_TOP_RUN) $(SPARES_CASE)/racc.def --spares $(SPARES_EXEMPT)/case/racc.unlisted.txt \
	  > $(SPARES_EXEMPT)/floorplan_top_unlisted.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, check_floorplan_top.py passed with a spare flop left out of the list"; exit 1; fi
	grep -E '^FAIL scan flops: 1 of 2 on exactly one chain, 1 on none, first spare_000_sdff$$' \
	  $(SPARES_EXEMPT)/floorplan_top_unlisted.log

# clock_tree_flat.tcl, whose sessions all fail on the case as not annotated
	SPARES='$(SPARES_EXEMPT)/case/racc.txt $(SPARES_EXEMPT)/case/racc_lane.txt' $(SPARES_FLAT_RUN) $(SPARES_CASE)/racc_lane.v \
	  --build $(SPARES_EXEMPT)/flat_good > $(SPARES_EXEMPT)/flat_good.log 2>&1 || true
	grep -E '^flat SS func: 6 register and SRAM clock pins, 3 on listed spare flops exempted' $(SPARES_EXEMPT)/flat_good.log
	! grep -E '^FAIL .*(spare|not tied|no rising clock edge)' $(SPARES_EXEMPT)/flat_good.log
	if SPARES='$(SPARES_EXEMPT)/case/racc.txt $(SPARES_EXEMPT)/case/racc_lane.txt' $(SPARES_FLAT_RUN) \
	  $(SPARES_EXEMPT)/case/clock.v --build $(SPARES_EXEMPT)/flat_clock > $(SPARES_EXEMPT)/flat_clock.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, clock_tree_flat.tcl passed with the clock pin of a spare flop on clk"; exit 1; fi
	grep -E '^FAIL SS func: 2 pins of listed spare flops are not tied, first u_lane0/spare_000_sdff/CLK is on net u_lane0/clk,' \
	  $(SPARES_EXEMPT)/flat_clock.log
	if SPARES='$(SPARES_EXEMPT)/case/racc.txt $(SPARES_EXEMPT)/case/racc_lane.unlisted.txt' $(SPARES_FLAT_RUN) \
	  $(SPARES_CASE)/racc_lane.v --build $(SPARES_EXEMPT)/flat_unlisted > $(SPARES_EXEMPT)/flat_unlisted.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, clock_tree_flat.tcl passed with a spare flop left out of the list"; exit 1; fi
	grep -E '^FAIL SS func: 2 of 5 register and SRAM clock pins get no rising clock edge' $(SPARES_EXEMPT)/flat_unlisted.log
# flat_timing.tcl, which worst_paths.tcl shares the exemption with (scripts/flat_spares.tcl)
	SPARES='$(SPARES_EXEMPT)/case/racc.txt $(SPARES_EXEMPT)/case/racc_lane.txt' $(SPARES_TIMING_RUN) $(SPARES_CASE)/racc_lane.v \
	  --build $(SPARES_EXEMPT)/timing_good > $(SPARES_EXEMPT)/timing_good.log 2>&1 || true
	grep -E '^flat SS func: 6 register and SRAM clock pins, 3 on listed spare flops exempted' $(SPARES_EXEMPT)/timing_good.log
	! grep -E '^FAIL .*(spare|not tied|no rising clock edge)' $(SPARES_EXEMPT)/timing_good.log
	if SPARES='$(SPARES_EXEMPT)/case/racc.txt $(SPARES_EXEMPT)/case/racc_lane.txt' $(SPARES_TIMING_RUN) \
	  $(SPARES_EXEMPT)/case/clock.v --build $(SPARES_EXEMPT)/timing_clock > $(SPARES_EXEMPT)/timing_clock.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, flat_timing.tcl passed with the clock pin of a spare flop on clk"; exit 1; fi
	grep -E '^FAIL SS func: 2 pins of listed spare flops are not tied, first u_lane0/spare_000_sdff/CLK is on net u_lane0/clk,' \
	  $(SPARES_EXEMPT)/timing_clock.log
	if SPARES='$(SPARES_EXEMPT)/case/racc.txt $(SPARES_EXEMPT)/case/racc_lane.unlisted.txt' $(SPARES_TIMING_RUN) \
	  $(SPARES_CASE)/racc_lane.v --build $(SPARES_EXEMPT)/timing_unlisted > $(SPARES_EXEMPT)/timing_unlisted.log 2>&1; then \
	  echo "spares-exempt-fault: FAIL, flat_timing.tcl passed with a spare flop left out of the list"; exit 1; fi
	grep -E '^FAIL SS func: 2 of 5 register and SRAM clock pins get no rising clock edge' $(SPARES_EXEMPT)/timing_unlisted.log
	@echo "spares-exempt-fault: PASS, the five checks exempted the listed spare flops and failed on both bad inputs each"
