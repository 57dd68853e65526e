# Extra testbench (tests/extra), a check of our own on the RTL

EXTRA_BENCH_RUN = $(ROOT)/scripts/check_extra_bench.sh --jobs 4
EXTRA_BENCH_BUILD ?= $(CHECKS)/extra_bench
EXTRA_BENCH_FAULT ?= $(CHECKS)/extra_bench_fault

.PHONY: check-extra-bench check-extra-bench-fault

check-extra-bench:
	$(EXTRA_BENCH_RUN) --rtl $(ROOT)/rtl --build $(EXTRA_BENCH_BUILD)

# $(call extra_bench_fault,SED,FILE,TEST,MESSAGE) applies tests/faults/SED.sed to FILE of a copy of rtl/
# and passes only when TEST fails on that copy with MESSAGE
define extra_bench_fault
	rm -rf $(EXTRA_BENCH_FAULT)/$(1)
	mkdir -p $(EXTRA_BENCH_FAULT)/$(1)
	cp -r $(ROOT)/rtl $(EXTRA_BENCH_FAULT)/$(1)/rtl
	sed -E -f $(FAULTS)/$(1).sed $(ROOT)/rtl/$(2) > $(EXTRA_BENCH_FAULT)/$(1)/rtl/$(2)
	! cmp -s $(ROOT)/rtl/$(2) $(EXTRA_BENCH_FAULT)/$(1)/rtl/$(2)
	if $(EXTRA_BENCH_RUN) --rtl $(EXTRA_BENCH_FAULT)/$(1)/rtl --build $(EXTRA_BENCH_FAULT)/$(1)/run --test $(3) \
	  > $(EXTRA_BENCH_FAULT)/$(1)/check.log 2>&1; then \
	  echo "check-extra-bench-fault: FAIL, $(3) passed on the RTL with $(1).sed"; exit 1; fi
	grep -m 1 -E '$(strip $(4))' $(EXTRA_BENCH_FAULT)/$(1)/check.log

endef

check-extra-bench-fault:
	$(call extra_bench_fault,extra_limb_qinv_bit,top/racc_regfile.sv,limbs,\
	  BENCH FAIL group [12] limb 2 drain beat [0-9]+ lane [0-7]: )
	$(call extra_bench_fault,extra_scan_out_bit,top/racc.sv,scan_out,\
	  BENCH FAIL scan_out 0x000002000 with scan_en [01])
	$(call extra_bench_fault,extra_lane1_scan_en,top/racc.sv,scan_en,\
	  BENCH FAIL dr_data lane 1 0x[0-9a-f]{14} differs from lane 0 0x[0-9a-f]{14})
	$(call extra_bench_fault,extra_table_gate_clock,top/racc_regfile.sv,tables,\
	  BENCH FAIL table word 0x1d8 read in the cycle of its write returned)
	@echo "check-extra-bench-fault: PASS, the bench failed on all four faulty copies of the RTL"
