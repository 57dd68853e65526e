# Lane abstract and timing view at one corner, from the routed lane and its parasitics

source [file join [file dirname [info script]] .. common setup.tcl]

# LANE_VIEWS keeps the port driver out of the SDC, because write_timing_model would count it into
# every arc. The session holds one corner, so no view takes another corner's clock-to-output.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name racc_lane_$corner -cell_name racc_lane $::env(VIEW_TO)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_TO).lef
}
