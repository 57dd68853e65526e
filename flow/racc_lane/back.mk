# racc_lane from the clock tree to GDS, on top of the settings through placement

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# From the tree on, every session holds the slow and the fast corner, so that hold is repaired where it binds.
# The SRAM has a typical view only, which serves in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform estimates clock wires at 51 ohm/um. Ours run on M4 to M6, so the tree is sized with M5.
export LAYER_PARASITICS_FILE = $(LANE_FLOW)/wire_rc.tcl

# Our own reports replace the stock metrics, which time every stage again.
export SKIP_REPORT_METRICS = 1

# Clock tree
# The SRAM clock pins leave the tree while it is built and join the register tree after it. Timing is
# repaired in the post hook, once the SDC has been read again with the tree in place.
export PRE_CTS_TCL = $(LANE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LANE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_TREE_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# Every SRAM input needs 50 ps of hold at each corner, and a lane timed alone reads a few ps better than
# inside the top, so hold is repaired to 20 ps.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/grt_post.tcl
