# Project checks that sign-off does not cover

CHECKS := $(BUILD)/checks
FAULTS := $(ROOT)/tests/faults

.PHONY: check-xprop check-xprop-fault check-scan-lane check-scan-fault check-scan-top check-scan-top-fault \
  check-vt check-vt-fault check-half-rate check-half-rate-fault ir-layers ir-layers-fault

# Four-state reset simulation of the RTL
XPROP_RTL ?= $(ROOT)/rtl

check-xprop:
	$(ROOT)/scripts/check_xprop.sh --rtl $(XPROP_RTL) --build $(CHECKS)/xprop

# Each fault target passes only when its check fails for the planted reason.
check-xprop-fault:
	rm -rf $(CHECKS)/xprop_fault
	mkdir -p $(CHECKS)/xprop_fault
	cp -r $(XPROP_RTL) $(CHECKS)/xprop_fault/rtl
	patch -p1 -d $(CHECKS)/xprop_fault < $(FAULTS)/regfile_aw_held_reset.patch
	if $(ROOT)/scripts/check_xprop.sh --rtl $(CHECKS)/xprop_fault/rtl --build $(CHECKS)/xprop_fault/run \
	  > $(CHECKS)/xprop_fault/check.log 2>&1; then \
	  echo "check-xprop-fault: FAIL, the check passed on the patched RTL"; exit 1; fi
	grep '^XPROP unknown s_axi_awready' $(CHECKS)/xprop_fault/check.log | head -n 2
	@echo "check-xprop-fault: PASS, the check failed on the patched RTL"

# Scan shift through every chain of the placed lane. The spare flops that the spare check lists in
# the DEF beside the netlist are exempted.
SCAN_LANE_NETLIST ?= $(BUILD)/racc_lane/place/racc_lane.v
SCAN_LANE_DEF ?= $(SCAN_LANE_NETLIST:.v=.def)

check-scan-lane:
	$(call spare_list,$(SPARES_LANE_RUN),$(SCAN_LANE_DEF),$(CHECKS)/scan_racc_lane/spares.txt)
	python3 $(ROOT)/scripts/check_scan.py --design racc_lane --netlist $(SCAN_LANE_NETLIST) --clock clk \
	  --spares $(CHECKS)/scan_racc_lane/spares.txt --build $(CHECKS)/scan_racc_lane

check-scan-fault:
	rm -rf $(CHECKS)/scan_fault
	mkdir -p $(CHECKS)/scan_fault
	$(call spare_list,$(SPARES_LANE_RUN),$(SCAN_LANE_DEF),$(CHECKS)/scan_fault/spares.txt)
	sed -f $(FAULTS)/scan_chain_break.sed $(SCAN_LANE_NETLIST) > $(CHECKS)/scan_fault/racc_lane.v
	! cmp -s $(SCAN_LANE_NETLIST) $(CHECKS)/scan_fault/racc_lane.v
	if python3 $(ROOT)/scripts/check_scan.py --design racc_lane --netlist $(CHECKS)/scan_fault/racc_lane.v \
	  --clock clk --spares $(CHECKS)/scan_fault/spares.txt --build $(CHECKS)/scan_fault/run \
	  > $(CHECKS)/scan_fault/check.log 2>&1; then \
	  echo "check-scan-fault: FAIL, the check passed on the broken chain"; exit 1; fi
	grep -E '^FAIL .*(traces back|on no chain)' $(CHECKS)/scan_fault/check.log
	@echo "check-scan-fault: PASS, the check failed on the broken chain"

# Scan shift through every chain of the top and down into its lanes. SCAN_TOP_DB names a database
# of the top, a placed one for example, whose netlist then stands in for the final netlist. The
# spare lists come from the DEF beside each netlist.
SCAN_TOP_DB ?=
SCAN_TOP_DB_NETLIST := $(CHECKS)/scan_top_db/racc.v
SCAN_TOP_NETLIST ?= $(if $(SCAN_TOP_DB),$(SCAN_TOP_DB_NETLIST),$(BUILD)/racc/final/racc.v)
SCAN_TOP_LANE_NETLIST ?= $(BUILD)/racc_lane/final/racc_lane.v
SCAN_TOP_DEF ?= $(SCAN_TOP_NETLIST:.v=.def)
SCAN_TOP_LANE_DEF ?= $(SCAN_TOP_LANE_NETLIST:.v=.def)
SCAN_TOP_RUN = python3 $(ROOT)/scripts/check_scan.py --design racc --clock clk --clock cfg_clk \
  --synchronizer 'u_(clk|cfg)_sync/first_stage' --cone --jobs $(NUM_CORES)

# Written on every run, since the database named may change between runs
$(SCAN_TOP_DB_NETLIST): FORCE
	test -f '$(SCAN_TOP_DB)'
	mkdir -p $(@D)
	echo 'read_db $(SCAN_TOP_DB)' > $(@D)/write_netlist.tcl
	echo 'write_verilog $@' >> $(@D)/write_netlist.tcl
	echo 'write_def $(@:.v=.def)' >> $(@D)/write_netlist.tcl
	openroad -threads $(NUM_CORES) -no_splash -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

check-scan-top: $(if $(SCAN_TOP_DB),$(SCAN_TOP_DB_NETLIST))
	$(call spare_list,$(SPARES_TOP_RUN),$(SCAN_TOP_DEF),$(CHECKS)/scan_top/racc.txt)
	$(call spare_list,$(SPARES_LANE_RUN),$(SCAN_TOP_LANE_DEF),$(CHECKS)/scan_top/racc_lane.txt)
	$(SCAN_TOP_RUN) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TOP_LANE_NETLIST) \
	  --spares $(CHECKS)/scan_top/racc.txt --spares $(CHECKS)/scan_top/racc_lane.txt --build $(CHECKS)/scan_top

check-scan-top-fault: $(if $(SCAN_TOP_DB),$(SCAN_TOP_DB_NETLIST))
	rm -rf $(CHECKS)/scan_top_fault
	$(call spare_list,$(SPARES_TOP_RUN),$(SCAN_TOP_DEF),$(CHECKS)/scan_top_fault/racc.txt)
	$(call spare_list,$(SPARES_LANE_RUN),$(SCAN_TOP_LANE_DEF),$(CHECKS)/scan_top_fault/racc_lane.txt)
	sed -f $(FAULTS)/scan_top_lane_link.sed $(SCAN_TOP_NETLIST) > $(CHECKS)/scan_top_fault/racc.v
	! cmp -s $(SCAN_TOP_NETLIST) $(CHECKS)/scan_top_fault/racc.v
	if $(SCAN_TOP_RUN) --netlist $(CHECKS)/scan_top_fault/racc.v --netlist $(SCAN_TOP_LANE_NETLIST) \
	  --spares $(CHECKS)/scan_top_fault/racc.txt --spares $(CHECKS)/scan_top_fault/racc_lane.txt \
	  --build $(CHECKS)/scan_top_fault/run \
	  > $(CHECKS)/scan_top_fault/check.log 2>&1; then \
	  echo "check-scan-top-fault: FAIL, the check passed with the link into u_lane5 cut"; exit 1; fi
	grep -E '^FAIL chain 23: scan_out\[23\] traces back through [0-9]+ flops to constant 0, not to scan_in\[23\]' \
	  $(CHECKS)/scan_top_fault/check.log
	grep -E '^FAIL chain 23: shift simulation does not match the traced chain' $(CHECKS)/scan_top_fault/check.log
	@echo "check-scan-top-fault: PASS, the check failed with the link into u_lane5 cut"

# SLVT share of one level, from its netlist or database
LEVEL ?= racc_lane
NETLIST ?= $(BUILD)/$(LEVEL)/place/$(LEVEL).v
VT_LIMIT ?= 35

check-vt:
	python3 $(ROOT)/scripts/check_vt.py --level $(LEVEL) --limit $(VT_LIMIT) $(NETLIST)

check-vt-fault:
	mkdir -p $(CHECKS)
	if python3 $(ROOT)/scripts/check_vt.py --level vt_mostly_slvt --limit $(VT_LIMIT) $(ROOT)/tests/cases/vt_mostly_slvt/netlist.v \
	  > $(CHECKS)/vt_fault.log 2>&1; then \
	  echo "check-vt-fault: FAIL, the check passed on a mostly SLVT netlist"; exit 1; fi
	grep '^check_vt: FAIL' $(CHECKS)/vt_fault.log
	@echo "check-vt-fault: PASS, the check failed on a mostly SLVT netlist"

# racc with MULTIPLIERS_PER_LANE = 1, every drain beat against the case files
HALF_RATE_RTL ?= $(ROOT)/rtl
HALF_RATE_RUN = $(ROOT)/scripts/check_half_rate.sh --rtl $(HALF_RATE_RTL) --build $(CHECKS)/half_rate --jobs $(NUM_CORES)

check-half-rate:
	$(HALF_RATE_RUN)

# Two bad inputs on the same build: a bench told that the lanes have two multipliers, which then
# expects passes of 1,024 cycles, and a workload case whose drain beat 300 is changed.
HALF_RATE_FAULT := $(CHECKS)/half_rate_fault

check-half-rate-fault:
	rm -rf $(HALF_RATE_FAULT)
	mkdir -p $(HALF_RATE_FAULT)/cases/workload
	if $(HALF_RATE_RUN) --logs $(HALF_RATE_FAULT)/rate --bench-multipliers 2 --runs workload \
	  > $(HALF_RATE_FAULT)/rate.log 2>&1; then \
	  echo "check-half-rate-fault: FAIL, the check passed with passes of 1,024 cycles expected"; exit 1; fi
	grep -E '^workload: BENCH FAIL the first pass took [0-9]+ cycles' $(HALF_RATE_FAULT)/rate.log
	ln -s $(ROOT)/tests/cases/workload/config.hex $(ROOT)/tests/cases/workload/operands.hex \
	  $(HALF_RATE_FAULT)/cases/workload/
	sed -E '302y/0123456789abcdef/123456789abcdef0/' $(ROOT)/tests/cases/workload/drain.hex \
	  > $(HALF_RATE_FAULT)/cases/workload/drain.hex
	! cmp -s $(ROOT)/tests/cases/workload/drain.hex $(HALF_RATE_FAULT)/cases/workload/drain.hex
	if $(HALF_RATE_RUN) --logs $(HALF_RATE_FAULT)/beat --cases $(HALF_RATE_FAULT)/cases --runs workload \
	  > $(HALF_RATE_FAULT)/beat.log 2>&1; then \
	  echo "check-half-rate-fault: FAIL, the check passed with drain beat 300 changed"; exit 1; fi
	grep -E '^workload: BENCH FAIL .* differ at drain beat 300 ' $(HALF_RATE_FAULT)/beat.log
	@echo "check-half-rate-fault: PASS, the check failed on both bad inputs"

# Static IR drop by layer and via level, from a sign-off run's ir folder and the database it read
IR_RUN ?= $(BUILD)/racc/signoff_full
IR_ODB ?= $(IR_RUN)/layout/final.odb
IR_LAYERS := $(CHECKS)/ir_layers

ir-layers:
	test -f '$(IR_ODB)'
	mkdir -p $(IR_LAYERS)
	for net in VDD VSS; do \
	  ODB='$(IR_ODB)' IR_DIR='$(IR_RUN)/ir' NET=$$net OUT=$(IR_LAYERS)/$$net.sp \
	    openroad -threads 1 -no_splash -exit $(ROOT)/scripts/ir_network.tcl > $(IR_LAYERS)/$$net.network.log 2>&1; \
	  python3 $(ROOT)/scripts/ir_layers.py '$(IR_RUN)/ir' $$net $(IR_LAYERS)/$$net.sp | tee $(IR_LAYERS)/$$net.txt; \
	done

# The small case first gives its hand-worked split, then fails with one current unreadable and again
# with its voltage file gone.
IR_CASE := $(ROOT)/tests/cases/ir_layers
IR_LAYERS_FAULT := $(CHECKS)/ir_layers_fault

ir-layers-fault:
	rm -rf $(IR_LAYERS_FAULT)
	mkdir -p $(IR_LAYERS_FAULT)
	python3 $(ROOT)/scripts/ir_layers.py $(IR_CASE) VDD $(IR_CASE)/VDD.sp > $(IR_LAYERS_FAULT)/case.log
	grep -E '^u_lane0 +20.50 +2.93 +3.00 +1.50 +6.00 +0.50 +1.50 +8.00$$' $(IR_LAYERS_FAULT)/case.log
	cp -r $(IR_CASE) $(IR_LAYERS_FAULT)/bad_line
	sed -f $(ROOT)/tests/faults/ir_layers_bad_current.sed $(IR_CASE)/VDD.current.csv > $(IR_LAYERS_FAULT)/bad_line/VDD.current.csv
	! cmp -s $(IR_CASE)/VDD.current.csv $(IR_LAYERS_FAULT)/bad_line/VDD.current.csv
	if python3 $(ROOT)/scripts/ir_layers.py $(IR_LAYERS_FAULT)/bad_line VDD $(IR_CASE)/VDD.sp \
	  > $(IR_LAYERS_FAULT)/bad_line.log 2>&1; then \
	  echo "ir-layers-fault: FAIL, the split passed with a current it cannot read"; exit 1; fi
	grep -E '^error: .*VDD.current.csv:4: unparsed line' $(IR_LAYERS_FAULT)/bad_line.log
	cp -r $(IR_CASE) $(IR_LAYERS_FAULT)/no_voltages
	rm $(IR_LAYERS_FAULT)/no_voltages/VDD.voltage.csv
	if python3 $(ROOT)/scripts/ir_layers.py $(IR_LAYERS_FAULT)/no_voltages VDD $(IR_CASE)/VDD.sp \
	  > $(IR_LAYERS_FAULT)/no_voltages.log 2>&1; then \
	  echo "ir-layers-fault: FAIL, the split passed without the voltage file"; exit 1; fi
	grep -E '^error: cannot read .*VDD.voltage.csv' $(IR_LAYERS_FAULT)/no_voltages.log
	@echo "ir-layers-fault: PASS, the split gave the case's figures and failed on both bad inputs"
