# Lane abstract and timing view at one corner, from the placed lane

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The lane's SDC leaves out its port driver when LANE_VIEWS is set, because write_timing_model
# would count the driver into every arc. One corner per session, so no view takes another's
# clock-to-output.
set ::env(LANE_VIEWS) 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name racc_lane_$corner -cell_name racc_lane $::env(VIEW_TO)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_TO).lef
}
