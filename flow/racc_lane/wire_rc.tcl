# Wire models: the platform's, with clock wires on M5

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
