# Lane abstract and timing view at one corner, from the routed lane and its parasitics

source [file join [file dirname [info script]] .. common setup.tcl]

# LANE_VIEWS keeps the port driver out of the SDC, because write_timing_model would count it into
# every arc. The session holds one corner, so no view takes another corner's clock-to-output.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Input slews
# The view's check arcs are scalar, and the hold buffers at the lane inputs make them follow the input
# slew closely: at SS a setup arc grows by about 45 ps from a sharp input to a 150 ps one, and by 80 ps
# at the kit's 320 ps. Each arc is therefore taken at the worst end of the slews that the top may
# deliver, setup at the slowest data and the sharpest clock, hold the other way round. The top must
# buffer its wires to the lanes to keep within 150 ps on data pins and 120 ps on clk.
set data_slew 150
set clock_slew 120
set data_pins [delete_from_list [all_inputs] [get_ports clk]]
set_input_transition -min 0 $data_pins
set_input_transition -max $data_slew $data_pins
set_input_transition -min 0 [get_ports clk]
set_input_transition -max $clock_slew [get_ports clk]
read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
set view $::env(VIEW_TO)_$corner.lib
write_timing_model -library_name racc_lane_$corner -cell_name racc_lane $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_TO).lef
}

# Slew limits in the view
# write_timing_model gives the pins no max_transition, and a library's default limit binds outputs
# only, so nothing would hold the top to the slews above. We add them to every input port.
set handle [open $view]
set text [read $handle]
close $handle
set limited 0
foreach port [all_inputs] {
  set name [get_name $port]
  set limit [expr {$name eq "clk" ? $clock_slew : $data_slew}]
  set pattern [format {(pin\("%s"\) \{\s*direction : input;)} [string map {[ \\[ ] \\]} $name]]
  incr limited [regsub $pattern $text "\\1\n      max_transition : $limit;" text]
}
if {$limited != [llength [all_inputs]]} {
  utl::error FLW 975 "max_transition went on $limited of [llength [all_inputs]] input ports in $view"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
