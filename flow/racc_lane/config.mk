# racc_lane for OpenROAD-flow-scripts

LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_ROOT := $(abspath $(LANE_FLOW)/../..)

export DESIGN_NAME = racc_lane
export DESIGN_NICKNAME = racc_lane
export PLATFORM = asap7

# Design
export VERILOG_FILES ?= $(LANE_ROOT)/rtl/racc_pkg.sv \
  $(LANE_ROOT)/rtl/lib/racc_clock_gate.sv \
  $(LANE_ROOT)/rtl/lib/racc_sram_bank.sv \
  $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(LANE_ROOT)/constraints/racc_lane_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
# The stock adder map and ABC's pre-mapping give slow multipliers, so both are off. With LVT alone, ABC left
# ripple carries in the Montgomery and modular adders, 130 ps short after placement. LVT and SLVT met timing
# with 14% SLVT cells, where ABC_AREA = 1 met it with 20% more area.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The core is 91.8 um high (SRAM stack and north strip) and as wide as 54% utilization needs for the
# synthesized cells (3,133 um2) beside the SRAMs and their keep-outs. Its width is 8.36 um plus whole sites,
# so that the east SRAM column lands on the site grid.
export DIE_AREA = 0 0 112.904 96.0
export CORE_AREA = 1.296 2.16 111.608 93.96
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(LANE_FLOW)/resize_pre.tcl
export POST_RESIZE_TCL = $(LANE_FLOW)/resize_post.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
