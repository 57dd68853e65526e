# Release 1.1 ECO on the routed top of release 1.0: placement, route and final database

ECO1_FLOW := $(ROOT)/flow/eco1
ECO1_LOGS := $(ECO1)/logs/asap7/racc/base

# The ECO's sessions run with the release top's settings and lane views, in the ECO's own work folder
ECO1_LANE_VIEWS = LANE_LEF='$(TOP_LANE_VIEWS).lef' LANE_LIBS='$(TOP_LANE_VIEWS)_slow.lib' \
  LANE_SLOW_LIB='$(TOP_LANE_VIEWS)_slow.lib' LANE_FAST_LIB='$(TOP_LANE_VIEWS)_fast.lib'
# The ECO's placement and route sessions keep a thread count of their own, since the detailed
# route depends on it and run eco1-a was made with 4. They run beside the sign-off of racc.
ECO1_CORES ?= 4
ECO1_ROUTE_RUN = $(call orfs,$(TOP_FLOW)/route.mk,$(ECO1)) VERILOG_FILES='$(ECO1_VERILOG)' $(ECO1_LANE_VIEWS) \
  LANE_GDS='$(LANE_GDS)' NUM_CORES=$(ECO1_CORES)
ECO1_BACK_RUN = $(call orfs,$(TOP_FLOW)/back.mk,$(ECO1)) VERILOG_FILES='$(ECO1_VERILOG)' $(ECO1_LANE_VIEWS)

# Stage inputs
$(eval $(call content_stamp,$(ECO1)/stamps/place.hash,\
  $(TOP)/stamps/final.hash $(addprefix $(ECO1_FLOW)/,eco1_logic.tcl eco1_count.sv eco1_read.sv eco1_place.tcl) \
  $(addprefix $(TOP_FLOW)/,eco_procs.tcl clock_eco.tcl clock_procs.tcl) $(ROOT)/flow/common/setup.tcl,\
  $(YOSYS_VERSION) $(OPENROAD_VERSION) threads $(ECO1_CORES)))

$(eval $(call content_stamp,$(ECO1)/stamps/route.hash,\
  $(ECO1)/stamps/place.hash $(ECO1_FLOW)/eco1_route.tcl,threads $(ECO1_CORES)))

$(eval $(call content_stamp,$(ECO1)/stamps/final.hash,\
  $(ECO1)/stamps/route.hash $(LANE_GDS),))

# Timing and clock arrival of an ECO database in both modes as sign-off holds them, one corner a session
define eco1_corner_timing
	mkdir -p $(ECO1)/timing
	for corner in $(TOP_CORNERS); do \
	  for mode in func shift; do \
	    $(ECO1_BACK_RUN) CORNERS= CORNER=$${corner#*:} LANE_LIBS='$(TOP_LANE_VIEWS)_'$${corner%:*}.lib \
	      run FLOW_DB=$(2) RUN_SCRIPT=$(ROOT)/flow/common/timing.tcl TREE_BUILT=1 SCAN_EN_FREE=0 $(3) \
	      RUN_LOG_NAME_STEM=timing_$(1)_$${mode}_$${corner%:*} TIMING_SDC=$(ROOT)/constraints/racc_$${mode}.sdc \
	      $$([ $$mode = shift ] && echo GATES_HELD_OPEN=1) \
	      TIMING_REPORT=$(ECO1)/timing/$(1)_$${mode}_$${corner%:*}.txt > /dev/null; \
	  done; \
	done
	grep -H -E '^(worst slack|tns|insertion)' $(ECO1)/timing/$(1)_*.txt
endef

# Stages
# Placement: the gate netlists of the new logic, then the edit on a copy of the release's final
# database, with the new clock arrivals read on the release's own extraction. The new nets are left
# unrouted.
$(ECO1)/stamps/place.done: $(ECO1)/stamps/place.hash $(TOP)/stamps/final.done
	rm -f $(ECO1_RESULTS)/eco1_place.odb
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	cp $(TOP)/final/racc.odb $(ECO1_RESULTS)/eco1_start.odb
	$(ECO1_RUN) run-yosys RUN_YOSYS_ARGS='-c $(ECO1_FLOW)/eco1_logic.tcl' > $(ECO1_LOGS)/eco1_logic.log
	$(ECO1_ROUTE_RUN) run FLOW_DB=eco1_start.odb RUN_SCRIPT=$(ECO1_FLOW)/eco1_place.tcl RUN_LOG_NAME_STEM=eco1_place ECO_NAME=eco1 \
	  ECO1_SPEF=$(TOP)/final/racc.spef
	test -s $(ECO1_RESULTS)/eco1_place.odb
	grep -E '^ECO1 ' $(ECO1_LOGS)/eco1_place.log
	touch $@

# Route: the whole top again, with antenna repair, fill and a new extraction, then timed in both modes
# at both corners as sign-off holds them (the release's own figures are in its timing/final_*)
$(ECO1)/stamps/route.done: $(ECO1)/stamps/route.hash $(ECO1)/stamps/place.done
	rm -f $(ECO1_RESULTS)/eco1_route.odb $(ECO1_RESULTS)/eco1_route.sdc
	$(ECO1_ROUTE_RUN) run FLOW_DB=eco1_place.odb RUN_SCRIPT=$(ECO1_FLOW)/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_route \
	  ECO_NAME=eco1_route
	test -s $(ECO1_RESULTS)/eco1_route.odb
	grep -E '^ECO (before|after|clock after) |^ECO detailed' $(ECO1_LOGS)/eco1_route.log
	$(call eco1_corner_timing,route,eco1_route.odb,TIMING_SPEF=$(ECO1_RESULTS)/eco1_route_after.spef)
	touch $@

# Final database, parasitics, GDS with the lane GDS inside, netlist and timing at each corner, as the
# release top's final stage writes them
$(ECO1)/stamps/final.done: $(ECO1)/stamps/final.hash $(ECO1)/stamps/route.done
	cp $(ECO1_RESULTS)/eco1_route.odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1_RESULTS)/eco1_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ROUTE_RUN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO1)/final
	for kind in odb gds v def spef sdc; do cp $(ECO1_RESULTS)/6_final.$$kind $(ECO1)/final/racc.$$kind; done
	$(call eco1_corner_timing,final,6_final.odb,TIMING_SPEF=$(ECO1)/final/racc.spef)
	touch $@

.PHONY: eco1-place eco1-route eco1-final
eco1-place: $(ECO1)/stamps/place.done
eco1-route: $(ECO1)/stamps/route.done
eco1-final: $(ECO1)/stamps/final.done
