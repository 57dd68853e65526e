# Hand-off views of racc and racc_lane for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TOP_FINAL ?= $(TOP)/final
HANDOFF_LANE_FINAL ?= $(LANE)/final
HANDOFF_LANE_VIEWS ?= $(LANE)/views
HANDOFF_CORNERS := slow:WC typical:TC fast:BC
HANDOFF_MODES := func shift

HANDOFF_TOP := $(HANDOFF)/racc
HANDOFF_LANE := $(HANDOFF)/racc_lane
HANDOFF_TOP_INPUTS := $(addprefix $(HANDOFF_TOP_FINAL)/racc.,odb gds v spef)
HANDOFF_LANE_INPUTS := $(addprefix $(HANDOFF_LANE_FINAL)/racc_lane.,odb gds v spef) \
  $(addprefix $(HANDOFF_LANE_VIEWS)/racc_lane,.lef _slow.lib _typical.lib _fast.lib)

# With the default inputs, this build's final stages come first. Inputs named elsewhere are taken as
# they stand.
ifeq ($(HANDOFF_TOP_FINAL),$(TOP)/final)
$(HANDOFF_TOP_INPUTS): $(TOP)/stamps/final.done ;
endif
ifeq ($(HANDOFF_LANE_FINAL),$(LANE)/final)
$(filter $(HANDOFF_LANE_FINAL)/%,$(HANDOFF_LANE_INPUTS)): $(LANE)/stamps/final.done ;
endif
ifeq ($(HANDOFF_LANE_VIEWS),$(LANE)/views)
$(filter $(HANDOFF_LANE_VIEWS)/%,$(HANDOFF_LANE_INPUTS)): $(LANE)/stamps/views.done ;
endif

# Stage inputs
$(eval $(call content_stamp,$(HANDOFF)/stamps/racc_files.hash,\
  $(filter-out %.odb,$(HANDOFF_TOP_INPUTS)),))

$(eval $(call content_stamp,$(HANDOFF)/stamps/racc_views.hash,\
  $(filter %.odb %.spef,$(HANDOFF_TOP_INPUTS)) $(filter %.lib %.lef,$(HANDOFF_LANE_INPUTS)) $(ROOT)/constraints/racc_func.sdc \
  $(TOP_FLOW)/views.tcl $(TOP_FLOW)/config.mk,$(OPENROAD_VERSION) $(HANDOFF_CORNERS)))

$(eval $(call content_stamp,$(HANDOFF)/stamps/racc_sdc.hash,\
  $(filter %.odb %.spef,$(HANDOFF_TOP_INPUTS)) $(ROOT)/constraints/racc_func.sdc $(ROOT)/constraints/racc_shift.sdc \
  $(ROOT)/flow/common/mode_sdc.tcl $(ROOT)/flow/common/setup.tcl,$(OPENROAD_VERSION)))

$(eval $(call content_stamp,$(HANDOFF)/stamps/racc_lane_files.hash,\
  $(filter-out %.odb,$(HANDOFF_LANE_INPUTS)),))

$(eval $(call content_stamp,$(HANDOFF)/stamps/racc_lane_sdc.hash,\
  $(filter %.odb %.spef,$(HANDOFF_LANE_INPUTS)) $(ROOT)/constraints/racc_lane_func.sdc $(ROOT)/constraints/racc_lane_shift.sdc \
  $(ROOT)/flow/common/mode_sdc.tcl $(ROOT)/flow/common/setup.tcl,$(OPENROAD_VERSION)))

# Layout, netlist and parasitics
# The platform's extraction rules hold one process corner, so the final extraction serves every
# corner and is handed off under each corner's name.
define handoff_copy
	mkdir -p $(2)
	cp $(1).gds $(1).v $(2)/
	for corner in $(HANDOFF_CORNERS); do cp $(1).spef $(2)/$(notdir $(1))_$${corner%:*}.spef; done
endef

$(HANDOFF)/stamps/racc_files.done: $(HANDOFF)/stamps/racc_files.hash
	$(call handoff_copy,$(HANDOFF_TOP_FINAL)/racc,$(HANDOFF_TOP))
	touch $@

$(HANDOFF)/stamps/racc_lane_files.done: $(HANDOFF)/stamps/racc_lane_files.hash
	$(call handoff_copy,$(HANDOFF_LANE_FINAL)/racc_lane,$(HANDOFF_LANE))
	cp $(filter %.lef %.lib,$(HANDOFF_LANE_INPUTS)) $(HANDOFF_LANE)/
	touch $@

# Top LEF and Liberty, one corner a session with the lane views of that corner
HANDOFF_VIEW_RUN = $(call orfs,$(TOP_FLOW)/config.mk,$(HANDOFF_WORK)/racc) CORNERS= \
  LANE_LEF=$(HANDOFF_LANE_VIEWS)/racc_lane.lef run RUN_SCRIPT=$(TOP_FLOW)/views.tcl \
  VIEW_DB=$(HANDOFF_TOP_FINAL)/racc.odb VIEW_SPEF=$(HANDOFF_TOP_FINAL)/racc.spef \
  VIEW_SDC=$(ROOT)/constraints/racc_func.sdc VIEW_TO=$(HANDOFF_TOP)/racc

$(HANDOFF)/stamps/racc_views.done: $(HANDOFF)/stamps/racc_views.hash
	mkdir -p $(HANDOFF_TOP)
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_VIEW_RUN) CORNER=$${corner#*:} VIEW_CORNER=$${corner%:*} \
	    LANE_LIBS=$(HANDOFF_LANE_VIEWS)/racc_lane_$${corner%:*}.lib RUN_LOG_NAME_STEM=views_$${corner%:*} > /dev/null; \
	done
	touch $@

# Constraints of each mode as sign-off reads them, with the mean-arrival references resolved at the
# slow corner
# $(call handoff_sdc,RUN,FINAL STEM,SDC STEM,OUT STEM)
define handoff_sdc
	mkdir -p $(dir $(4))
	for mode in $(HANDOFF_MODES); do \
	  $(1) CORNERS= CORNER=WC run RUN_SCRIPT=$(ROOT)/flow/common/mode_sdc.tcl \
	    SDC_DB=$(2).odb SDC_SPEF=$(2).spef SDC_MODE_FILE=$(3)_$$mode.sdc SDC_TO=$(4)_$$mode.sdc \
	    $$([ $$mode = shift ] && echo GATES_HELD_OPEN=1) RUN_LOG_NAME_STEM=sdc_$$mode > /dev/null; \
	done
endef

HANDOFF_TOP_SDC_RUN = $(call orfs,$(TOP_FLOW)/config.mk,$(HANDOFF_WORK)/racc) \
  LANE_LEF=$(HANDOFF_LANE_VIEWS)/racc_lane.lef LANE_LIBS=$(HANDOFF_LANE_VIEWS)/racc_lane_slow.lib
HANDOFF_LANE_SDC_RUN = $(call orfs,$(LANE_FLOW)/config.mk,$(HANDOFF_WORK)/racc_lane)

$(HANDOFF)/stamps/racc_sdc.done: $(HANDOFF)/stamps/racc_sdc.hash
	$(call handoff_sdc,$(HANDOFF_TOP_SDC_RUN),$(HANDOFF_TOP_FINAL)/racc,$(ROOT)/constraints/racc,$(HANDOFF_TOP)/racc)
	touch $@

$(HANDOFF)/stamps/racc_lane_sdc.done: $(HANDOFF)/stamps/racc_lane_sdc.hash
	$(call handoff_sdc,$(HANDOFF_LANE_SDC_RUN),$(HANDOFF_LANE_FINAL)/racc_lane,$(ROOT)/constraints/racc_lane,$(HANDOFF_LANE)/racc_lane)
	touch $@

# Checksums of what is handed off
$(HANDOFF_TOP)/SHA256SUMS: $(addprefix $(HANDOFF)/stamps/racc_,files.done views.done sdc.done)
	cd $(@D) && ls | grep -v SHA256SUMS | xargs sha256sum > $(@F).new && mv $(@F).new $(@F)

$(HANDOFF_LANE)/SHA256SUMS: $(addprefix $(HANDOFF)/stamps/racc_lane_,files.done sdc.done)
	cd $(@D) && ls | grep -v SHA256SUMS | xargs sha256sum > $(@F).new && mv $(@F).new $(@F)

.PHONY: handoff clean-handoff
handoff: $(HANDOFF_TOP)/SHA256SUMS $(HANDOFF_LANE)/SHA256SUMS
	ls -l $(HANDOFF_TOP) $(HANDOFF_LANE)

clean-handoff:
	rm -rf $(HANDOFF)

# Integrator's view check: the top's LEF against the plan's pin edges, its Liberty against the flat
# layout, port by port at each corner
VIEWS_CHECK := $(BUILD)/checks/views
HANDOFF_THREADS ?= 2
VIEWS_RUN = python3 $(ROOT)/scripts/check_views.py --lane-handoff $(HANDOFF_LANE) --threads $(HANDOFF_THREADS)

.PHONY: check-views check-views-fault
check-views: $(HANDOFF_TOP)/SHA256SUMS $(HANDOFF_LANE)/SHA256SUMS
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_RUN) --handoff $(HANDOFF_TOP) --build $(VIEWS_CHECK)/run 2>&1 | tee $(VIEWS_CHECK).log

# The same on a copy of the top's views with op_ready moved to the south edge and the setup arcs of
# op_valid 50 ps late, at the slow corner. It passes only when the check fails on both.
check-views-fault: $(HANDOFF_TOP)/SHA256SUMS $(HANDOFF_LANE)/SHA256SUMS
	rm -rf $(VIEWS_CHECK)_fault
	mkdir -p $(VIEWS_CHECK)_fault/racc
	ln -s $(filter-out %/racc.lef %/racc_slow.lib,$(wildcard $(HANDOFF_TOP)/*)) $(VIEWS_CHECK)_fault/racc/
	sed -E -f $(FAULTS)/views_pin_moved.sed $(HANDOFF_TOP)/racc.lef > $(VIEWS_CHECK)_fault/racc/racc.lef
	awk -f $(FAULTS)/views_arc_shifted.awk $(HANDOFF_TOP)/racc_slow.lib > $(VIEWS_CHECK)_fault/racc/racc_slow.lib
	! cmp -s $(HANDOFF_TOP)/racc.lef $(VIEWS_CHECK)_fault/racc/racc.lef
	! cmp -s $(HANDOFF_TOP)/racc_slow.lib $(VIEWS_CHECK)_fault/racc/racc_slow.lib
	if $(VIEWS_RUN) --handoff $(VIEWS_CHECK)_fault/racc --corners slow --build $(VIEWS_CHECK)_fault/run \
	  > $(VIEWS_CHECK)_fault/check.log 2>&1; then \
	  echo "check-views-fault: FAIL, the check passed on the faulty views"; exit 1; fi
	grep -E '^FAIL LEF: pin op_ready is on the south edge, the plan puts it on the north edge$$' $(VIEWS_CHECK)_fault/check.log
	grep -E '^FAIL slow: setup at op_valid is -?[0-9.]+ ps in the Liberty and -?[0-9.]+ ps flat \(\+50\.0 ps' $(VIEWS_CHECK)_fault/check.log
	@echo "check-views-fault: PASS, the check failed on the moved pin and on the shifted arc"
