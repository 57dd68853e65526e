# CYCLES near the top of its range, which no bench group reaches by counting

CYCLES_TOP_RTL ?= $(ROOT)/rtl
CYCLES_TOP_RUN = $(ROOT)/scripts/check_cycles_top.sh --jobs $(NUM_CORES)
CYCLES_TOP_FAULT = $(CHECKS)/cycles_top_fault

.PHONY: check-cycles-top check-cycles-top-fault

check-cycles-top:
	$(CYCLES_TOP_RUN) --rtl $(CYCLES_TOP_RTL) --build $(CHECKS)/cycles_top

# Passes only when the check fails on two faulty copies of the RTL: one whose CYCLES bits 29 and 31
# read 0 and bit 30 copies bit 28, and one whose count does not stop at 0xFFFF_FFFF
check-cycles-top-fault:
	rm -rf $(CYCLES_TOP_FAULT)
	mkdir -p $(CYCLES_TOP_FAULT)
	cp -r $(CYCLES_TOP_RTL) $(CYCLES_TOP_FAULT)/rtl
	sed -E -f $(FAULTS)/cycles_top_bits_merged.sed $(CYCLES_TOP_RTL)/top/racc_regfile.sv \
	  > $(CYCLES_TOP_FAULT)/rtl/top/racc_regfile.sv
	! cmp -s $(CYCLES_TOP_RTL)/top/racc_regfile.sv $(CYCLES_TOP_FAULT)/rtl/top/racc_regfile.sv
	if $(CYCLES_TOP_RUN) --rtl $(CYCLES_TOP_FAULT)/rtl --build $(CYCLES_TOP_FAULT)/run \
	  > $(CYCLES_TOP_FAULT)/check.log 2>&1; then \
	  echo "check-cycles-top-fault: FAIL, the check passed on the RTL with bits 28 to 31 merged"; exit 1; fi
	grep -E 'CYCLES_TOP FAIL CYCLES 0x10000000 reads 0x50000000 ' $(CYCLES_TOP_FAULT)/check.log
	cp -r $(CYCLES_TOP_RTL) $(CYCLES_TOP_FAULT)/rtl_no_stop
	sed -E -f $(FAULTS)/cycles_top_no_stop.sed $(CYCLES_TOP_RTL)/top/racc_sequencer.sv \
	  > $(CYCLES_TOP_FAULT)/rtl_no_stop/top/racc_sequencer.sv
	! cmp -s $(CYCLES_TOP_RTL)/top/racc_sequencer.sv $(CYCLES_TOP_FAULT)/rtl_no_stop/top/racc_sequencer.sv
	if $(CYCLES_TOP_RUN) --rtl $(CYCLES_TOP_FAULT)/rtl_no_stop --build $(CYCLES_TOP_FAULT)/run_no_stop \
	  > $(CYCLES_TOP_FAULT)/check_no_stop.log 2>&1; then \
	  echo "check-cycles-top-fault: FAIL, the check passed on the RTL whose count does not stop"; exit 1; fi
	grep -E 'CYCLES_TOP FAIL CYCLES 0xffffffff reads 0x[0-9a-f]{8} after a group that ran past the top' \
	  $(CYCLES_TOP_FAULT)/check_no_stop.log
	@echo "check-cycles-top-fault: PASS, the check failed on both faulty copies of the RTL"
