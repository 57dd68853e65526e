# racc routed ECO, between the detailed route and the final stage

$(eval $(call content_stamp,$(TOP)/stamps/eco.hash,\
  $(TOP)/stamps/route.hash $(addprefix $(TOP_FLOW)/,eco.tcl clock_eco.tcl clock_procs.tcl) \
  $(ROOT)/constraints/racc_func.sdc,))

# Slew, setup and hold repair on the routed top's own extraction at both corners, and a new detailed
# route along the kept guides and the changed nets' new ones. The session reads the routed and filled
# database (5_3_fillcell.odb, which the final stage's copy does not touch), stops on any routing
# violation or open net, and writes 5_4_eco.odb and its SDC only at its end.
$(TOP)/stamps/eco.done: $(TOP)/stamps/eco.hash $(TOP)/stamps/route.done
	rm -f $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco.sdc
	$(TOP_ROUTE_RUN) run FLOW_DB=5_3_fillcell.odb RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(TOP_RESULTS)/5_4_eco.odb
	grep -E '^ECO (before|clock|after) ' $(TOP_LOGS)/5_4_eco.log
	touch $@

.PHONY: top-eco
top-eco: $(TOP)/stamps/eco.done
