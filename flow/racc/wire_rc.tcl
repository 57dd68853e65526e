# Wire models: the platform's, with clock wires on M6 and M7 and resistance on M8 and M9

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}

# The platform leaves M8 and M9 without resistance, which stops the grid analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
