# Repeaters on long nets, then supply pins of the cells that repair added

# Run top-r3 left 308 signal pins over the 320 ps slew limit at SS after routing, most at the ends of
# crossbar and drain wires of 150 to 300 um to the far lanes, which repair at placement had left
# unbuffered because their estimated slew passed. A repeater every 120 um and a 20% slew margin keep
# them under the limit once the router has taken its detours and lower layers.
estimate_parasitics -placement
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20 -verbose
global_connect
