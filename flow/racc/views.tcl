# Top abstract and timing view at one corner, from the final layout and its parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# TOP_VIEWS keeps the port driver out of the SDC, because write_timing_model would count it into
# every arc. The session holds one corner, with the lane views of that corner, so no view takes
# another corner's clock-to-output.
set ::env(TOP_VIEWS) 1
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The 0 to 20 ps offset of cfg_clk at its pin comes from the cluster's clock generator. It is
# source latency in the SDC, and write_timing_model would add it to every cfg_clk arc.
set_clock_latency -source 0 [all_clocks]

read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name racc_$corner -cell_name racc $::env(VIEW_TO)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_TO).lef
}
