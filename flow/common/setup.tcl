# Libraries, database and wire models for our own sessions, run through the ORFS run target

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# OpenSTA passes no edge through an ICG whose SE or ENA is held at 1, as in scan shift, which leaves the
# registers behind it untimed. Sign-off times them, so with GATES_HELD_OPEN set our own sessions give every
# gate output a combinational generated clock.
proc clock_through_gates {} {
  set index 0
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set clock [lindex [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] 0]
    set gated_pin [get_pins -of_objects $cell -filter "direction == output"]
    create_generated_clock -name gated_clk_[incr index] -source [get_property $clock sources] -combinational $gated_pin
  }
}
