# racc clock tree, on top of the settings through placement

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# From the tree on, every session holds the slow and the fast corner, each with the lane view written
# at that corner, so that hold is repaired where it binds.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(LANE_FAST_LIB)

# Clock wires run on M6 and M7, and M8 and M9 get the resistance that the platform leaves out.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/wire_rc.tcl

# Our own reports replace the stock metrics, which time every stage again.
export SKIP_REPORT_METRICS = 1

# Clock tree
# The pre hook builds the trunk to the lanes and a tap for each band, and the tree builder then
# gives each band and cfg_clk a tree of their own. The post hook puts the lanes on the trunk,
# balances every register tree to the lane registers and repairs timing with the SDC read again.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_TREE_SDC = $(SDC_FILE)
# Clock gates at the top are the tree builder's macro sinks, and its default cluster of 4 gates
# spanned up to 226 um of band. Clusters of 30 um keep each gate's wire short. The modulus table
# puts 64 gates and their 150 tree buffers within 20 um, where clock nets at double spacing
# overflowed the global route, so the tree gets no wide rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_max_diameter 30 \
  -apply_ndr none -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"

# Hold inside a lane reads a few ps worse flat than alone, and the lane keeps that margin itself.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10
