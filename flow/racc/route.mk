# racc from global route to GDS, on top of the clock tree settings

include $(dir $(lastword $(MAKEFILE_LIST)))back.mk

# Routing
# Clock wires go on M6 and M7, as the tree was sized for them. That overflowed once, when 64 clock
# gates of the modulus table stood in one pile with their trees at double spacing, and holds since
# the gates stand by their registers. Resistance-aware routing served the long scan port wires, which
# the port registers have since cut, and its incremental reroute during repair stopped on a heap
# underflow (GRT-0183), so it is off.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl

# GDS
# The lanes come in as the routed lane's own GDS. The SRAMs inside it are abstracts and stay empty.
export ADDITIONAL_GDS = $(LANE_GDS)
