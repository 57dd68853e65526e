# racc for OpenROAD-flow-scripts

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = racc
export DESIGN_NICKNAME = racc
export PLATFORM = asap7

# Design
# racc_lane is synthesized on its own and enters here as a black box. Its placed views are
# handed in by racc.mk as LANE_LEF and LANE_LIBS once the floorplan needs them.
export VERILOG_FILES ?= $(TOP_ROOT)/rtl/racc_pkg.sv \
  $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(TOP_ROOT)/rtl/lane/*.sv)) \
  $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/racc_func.sdc
export SCAN_EN_FREE = 1
export SYNTH_BLACKBOXES = racc_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_lanes.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(LANE_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT
# The stock adder map builds counters from chains of half adders. The beat counter's carry, which
# decides the last beat, went through ten of them (350 ps at SS) on its way to the operand clock
# gates, and missed setup by 69 ps after the tree. Without the map, ABC shapes those carries.
export ADDER_MAP_FILE =

# Every module keeps its hierarchy, so cells can be counted and placed by unit. A size
# threshold can't be used because the black box has no cost.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE =

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/racc_lane/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/lanes.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/gp_post.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/supplies.tcl
# Every later repair keeps the same margins as the repeaters at placement.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
