# Routed ECO, first session: the clock ECO (clock_eco.tcl) on the routed top's own extraction
#
# The clock nets that it changes lose their wires and get guides from an incremental global route.
# The repair session (eco.tcl) then reads them on global-route estimates, and its detailed route
# lays them with every other net. The clock edits have a session of their own because the resizer
# stopped on its parasitics (EST-0104) when it repaired in the session that made them.

source [file join [file dirname [info script]] .. common setup.tcl]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]

set spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
extract $block $spef
step_done extraction

source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
set ::clock_tree_built 1
load_parasitics $spef
read_sdc $::env(SDC_FILE)
load_parasitics $spef
step_done parasitics

remove_fillers
eco_snapshot $block
global_route -start_incremental
clock_eco $block
step_done clock_eco
eco_legalize $block
step_done legalization
eco_unroute_changed $block
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_clock_congestion.rpt
step_done global_route

write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
