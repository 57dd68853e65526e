# CYCLES near the top of its range on the release 1.1 RTL, which no bench group reaches by counting

CYCLES_TOP_RTL ?= $(ECO1_TREE)/rtl
CYCLES_TOP_RUN = $(ROOT)/scripts/check_cycles_top.sh --jobs $(NUM_CORES)
CYCLES_TOP_FAULT = $(CHECKS)/cycles_top_fault

.PHONY: check-cycles-top check-cycles-top-fault

check-cycles-top: $(ECO1)/stamps/tree.done
	$(CYCLES_TOP_RUN) --rtl $(CYCLES_TOP_RTL) --build $(CHECKS)/cycles_top

# Passes only when the check fails on RTL whose CYCLES bits 29 and 31 read 0 and bit 30 copies bit 28
check-cycles-top-fault: $(ECO1)/stamps/tree.done
	rm -rf $(CYCLES_TOP_FAULT)
	mkdir -p $(CYCLES_TOP_FAULT)
	cp -r $(CYCLES_TOP_RTL) $(CYCLES_TOP_FAULT)/rtl
	sed -E -f $(FAULTS)/cycles_top_bits_merged.sed $(CYCLES_TOP_RTL)/top/racc_regfile.sv \
	  > $(CYCLES_TOP_FAULT)/rtl/top/racc_regfile.sv
	! cmp -s $(CYCLES_TOP_RTL)/top/racc_regfile.sv $(CYCLES_TOP_FAULT)/rtl/top/racc_regfile.sv
	if $(CYCLES_TOP_RUN) --rtl $(CYCLES_TOP_FAULT)/rtl --build $(CYCLES_TOP_FAULT)/run \
	  > $(CYCLES_TOP_FAULT)/check.log 2>&1; then \
	  echo "check-cycles-top-fault: FAIL, the check passed on the faulty RTL"; exit 1; fi
	grep -E 'CYCLES_TOP FAIL CYCLES 0x10000000 reads 0x50000000 ' $(CYCLES_TOP_FAULT)/check.log
	@echo "check-cycles-top-fault: PASS, the check failed on the faulty RTL"
