# Harlan-RACC build
#
#   make lane-synth       synthesis of racc_lane at SS
#   make lane-floorplan   outline, SRAMs, pins, taps, supply grid and scan flops
#   make lane-gp          global placement with the scan chains stitched
#   make lane-place       detailed placement, exported to build/racc_lane/place/
#   make lane-timing      timing of the placed lane at SS with OCV, both modes
#   make lane-check       floorplan and scan targets on the placed lane
#   make lane-cts         clock tree with repair at SS and FF
#   make lane-grt         global route, stopping short of detailed routing on overflow or a far miss
#   make lane-route       detailed route
#   make lane-final       fill, GDS, final netlist and the timing views
#   make lane-views       LEF and slow, typical and fast Liberty of the routed lane, a session each
#   make lane-ci          the CI gate through global placement
#   make clean-lane
#   make top-synth        synthesis of racc with the lanes as black boxes
#   make top-lane-views   lane LEF and Liberty for the top, a corner a session
#   make top-place        the top through detailed placement with the lanes placed
#   make top-timing       placed timing of the top, both modes
#   make top-congestion   global route of the placed top, for the congestion report
#   make check-xprop        four-state reset simulation of the RTL
#   make check-xprop-fault  the same on RTL with a reset removed, passes when that fails
#   make check-scan-lane    scan shift through every chain of the placed lane
#   make check-scan-fault   the same with one chain cut, passes when that fails
#   make check-floorplan-lane  floorplan and scan targets on the final lane
#   make check-vt           SLVT share of LEVEL (racc_lane) from NETLIST, .v or .odb
#   make check-vt-fault     the same on a mostly SLVT netlist, passes when that fails
#   make flat-timing        flat setup and hold of racc with its lanes, SS and FF, both modes
#   make flat-timing-fault  the same with clk cut to 500 ps, passes when that fails
#   make clock-flat         clk and cfg_clk insertion delay and skew over every sink, flat
#   make clock-flat-fault   the same with the clk pin of u_lane5 open, passes when that fails
#   make worst-paths        clock points and worst path groups of racc flat, SS, TT and FF
#   make worst-paths-fault  the same without the top's FF SPEF, passes when that fails
#   make layout-picture     picture of the final top with its lanes, SRAMs, units and pins
#   make ir-layers          static IR drop of IR_RUN by layer and via level, both rails
#   make ir-layers-fault    the split on a small case, then with a current unreadable and a file gone
#   make model            Murphi models of the lane pipeline (outside CI)
#   make check-cycles-top CYCLES near the top of its range on the RTL (and -fault)
#   make check-extra-bench  the extra testbench on the RTL (and -fault)
#   make check-floorplan-top  floorplan and scan targets of a top DEF (and -fault)
#   make check-spares-lane, make check-spares-top  spare cells of each level's final database
#   make spare-pictures   pictures of both final levels with their spare clusters marked
#   make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of racc and racc_lane, under build/handoff
#   make ci               the CI steps of scripts/ci_steps.txt
#   make signoff          racc_lane and racc from a clean checkout to GDS, the sign-off command at each
#                         beside our own checks; RELEASE=1 applies the release bars
#
# Stages are redone when the content of their inputs changes. NUM_CORES caps every tool's threads.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
NUM_CORES ?= 8
export TMPDIR ?= /tmp

include $(ROOT)/flow/common/stamps.mk
include $(ROOT)/flow/common/orfs.mk
include $(ROOT)/flow/racc_lane/lane.mk
include $(ROOT)/flow/racc/racc.mk
include $(ROOT)/flow/common/checks.mk
include $(ROOT)/flow/common/ci.mk
include $(ROOT)/flow/common/hierarchy.mk
include $(ROOT)/flow/common/handoff.mk
include $(ROOT)/flow/common/paths.mk
include $(ROOT)/flow/common/picture.mk
include $(ROOT)/flow/common/floorplan_top.mk
include $(ROOT)/flow/common/extra_bench.mk
include $(ROOT)/flow/common/cycles.mk
include $(ROOT)/flow/common/spares.mk
include $(ROOT)/flow/common/spare_picture.mk
include $(ROOT)/flow/common/release.mk
