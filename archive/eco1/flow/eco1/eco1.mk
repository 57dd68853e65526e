# Release 1.1 ECO: the patched RTL tree and its reference synthesis

ECO1 := $(BUILD)/eco1
ECO1_TREE := $(ECO1)/tree
ECO1_RESULTS := $(ECO1)/results/asap7/racc/base
ECO1_PATCH := $(ROOT)/eco/eco1/rtl.patch
ECO1_TB_PATCH := $(ROOT)/eco/eco1/tb.patch
ECO1_DOC_PATCH := $(ROOT)/eco/eco1/interface.patch
ECO1_RTL_FILES := $(sort $(shell find $(ROOT)/rtl -type f))
ECO1_TB_FILES := $(sort $(shell find $(ROOT)/tb -type f))

# Expanded when the synthesis recipe runs, so that a file added by the patch is read too
ECO1_VERILOG = $(ECO1_TREE)/rtl/racc_pkg.sv $(sort $(wildcard $(ECO1_TREE)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(ECO1_TREE)/rtl/lane/*.sv)) $(sort $(wildcard $(ECO1_TREE)/rtl/top/*.sv))

# The release 1.0 top settings, pointed at the patched sources
ECO1_RUN = $(call orfs,$(TOP_FLOW)/config.mk,$(ECO1)) VERILOG_FILES='$(ECO1_VERILOG)'

# Stage inputs
$(eval $(call content_stamp,$(ECO1)/stamps/tree.hash,\
  $(ECO1_PATCH) $(ECO1_TB_PATCH) $(ECO1_DOC_PATCH) $(ECO1_RTL_FILES) $(ECO1_TB_FILES) $(ROOT)/doc/interface.rst,))

$(eval $(call content_stamp,$(ECO1)/stamps/synth.hash,\
  $(ECO1)/stamps/tree.hash $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_lanes.tcl $(ROOT)/flow/common/orfs.mk $(TOP_SDC),\
  $(YOSYS_VERSION) $(OPENROAD_VERSION) $(NUM_CORES)))

# Stages
# A hunk that no longer matches exactly fails the stage instead of landing by fuzz.
$(ECO1)/stamps/tree.done: $(ECO1)/stamps/tree.hash
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r $(ROOT)/rtl $(ECO1_TREE)/rtl
	cp -r $(ROOT)/tb $(ECO1_TREE)/tb
	mkdir -p $(ECO1_TREE)/doc
	cp $(ROOT)/doc/interface.rst $(ECO1_TREE)/doc/interface.rst
	patch -d $(ECO1_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -d $(ECO1_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO1_TB_PATCH)
	patch -d $(ECO1_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO1_DOC_PATCH)
	touch $@

$(ECO1)/stamps/synth.done: $(ECO1)/stamps/synth.hash $(ECO1)/stamps/tree.done
	$(ECO1_RUN) do-yosys-canonicalize do-yosys
	mkdir -p $(ECO1)/synth
	cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/synth/racc.v
	touch $@

.PHONY: eco1-tree eco1-synth clean-eco1
eco1-tree: $(ECO1)/stamps/tree.done
eco1-synth: $(ECO1)/stamps/synth.done

clean-eco1:
	rm -rf $(ECO1)
