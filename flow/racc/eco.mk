# racc routed ECO, between the detailed route and the final stage

$(eval $(call content_stamp,$(TOP)/stamps/eco.hash,\
  $(TOP)/stamps/route.hash $(addprefix $(TOP_FLOW)/,eco.tcl eco_procs.tcl eco_clock.tcl clock_eco.tcl clock_procs.tcl) \
  $(ROOT)/constraints/racc_func.sdc,))

# Three sessions on the routed and filled database (5_3_fillcell.odb, which the final stage's copy
# does not touch): the clock ECO, which writes 5_4_eco_clock.odb with the clock nets it changed
# globally routed, then two rounds of slew, setup and hold repair on the routed top's own extraction
# at both corners, each with a new detailed route along the kept guides and the changed nets' new
# ones (5_4_eco_1.odb, then 5_4_eco.odb). Each round stops on any routing violation or open net, and
# writes its database and SDC only at its end.
$(TOP)/stamps/eco.done: $(TOP)/stamps/eco.hash $(TOP)/stamps/route.done
	rm -f $(TOP_RESULTS)/5_4_eco_clock.odb $(TOP_RESULTS)/5_4_eco_1.odb $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco.sdc
	$(TOP_ROUTE_RUN) run FLOW_DB=5_3_fillcell.odb RUN_SCRIPT=$(TOP_FLOW)/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock \
	  ECO_NAME=5_4_eco_clock
	test -s $(TOP_RESULTS)/5_4_eco_clock.odb
	grep -E '^ECO clock (before|shift|estimate|delay)|^ECO clock:' $(TOP_LOGS)/5_4_eco_clock.log
	$(TOP_ROUTE_RUN) run FLOW_DB=5_4_eco_clock.odb RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_1 \
	  ECO_NAME=5_4_eco_1
	test -s $(TOP_RESULTS)/5_4_eco_1.odb
	grep -E '^ECO (before|after|clock after) ' $(TOP_LOGS)/5_4_eco_1.log
	$(TOP_ROUTE_RUN) run FLOW_DB=5_4_eco_1.odb RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_NAME=5_4_eco ECO_ESTIMATE=placement
	test -s $(TOP_RESULTS)/5_4_eco.odb
	grep -E '^ECO (before|after|clock after) ' $(TOP_LOGS)/5_4_eco.log
	touch $@

.PHONY: top-eco
top-eco: $(TOP)/stamps/eco.done

# Third session: targeted patches on the second round's routed database, without repair (a repeater at
# each lane input over its slew limit, a buffer beside each output pin whose driver sits far from
# it), routed and checked as a repair round is (5_4_eco_patch.odb). It has a stamp of its own, so that
# a patch reruns only this session.
$(eval $(call content_stamp,$(TOP)/stamps/eco_patch.hash,\
  $(TOP)/stamps/eco.hash $(TOP_FLOW)/eco_patch.tcl,))

$(TOP)/stamps/eco_patch.done: $(TOP)/stamps/eco_patch.hash $(TOP)/stamps/eco.done
	rm -f $(TOP_RESULTS)/5_4_eco_patch.odb $(TOP_RESULTS)/5_4_eco_patch.sdc
	$(TOP_ROUTE_RUN) run FLOW_DB=5_4_eco.odb RUN_SCRIPT=$(TOP_FLOW)/eco_patch.tcl RUN_LOG_NAME_STEM=5_4_eco_patch \
	  ECO_NAME=5_4_eco_patch
	test -s $(TOP_RESULTS)/5_4_eco_patch.odb
	grep -E '^ECO (before|after) |^ECO patch' $(TOP_LOGS)/5_4_eco_patch.log
	touch $@

.PHONY: top-eco-patch
top-eco-patch: $(TOP)/stamps/eco_patch.done
