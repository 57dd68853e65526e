# Route session of the CYCLES ECO, on the placed ECO database (eco1_place.odb)
#
# The whole top is routed again, as release 1.0's patch session does: a global route, then every
# signal wire laid again along its guides with the flow's router arguments. Routing only the new
# and changed nets left spacing violations between them and the held wires (run top-e1). Timing is
# reported on the incoming database (the release's wires, with the new nets estimated) and on the
# new extraction, at both corners.

source [file join [file dirname [info script]] .. common setup.tcl]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. racc eco_procs.tcl]
source [file join [file dirname [info script]] .. racc clock_eco.tcl]

remove_fillers
set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
extract $block $spef
step_done extraction

source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -placement
set ::clock_tree_built 1
load_parasitics $spef
read_sdc $::env(SDC_FILE)
load_parasitics $spef
step_done parasitics
report_eco_timing before

# Global route of the whole top
global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
step_done global_route

# Every signal wire again, with the flow's router arguments, and antennas repaired as its detailed
# route step repairs them
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -output_maze $::env(RESULTS_DIR)/$::env(ECO_NAME)_maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
detailed_route {*}$route_args
step_done detailed_route
set repairs 0
while {[check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr repairs
  step_done antenna_repair_$repairs
}
set violations [drt::detailed_route_num_drvs]
utl::report "ECO detailed route ends with $violations violations after $repairs antenna repairs"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_antennas.log]
set routed [design_is_routed -verbose]
step_done route_checks
if {$violations > 0} {
  utl::error FLW 972 "the ECO's detailed route left $violations violations"
}
if {$antennas > 0} {
  utl::error FLW 975 "$antennas nets break the antenna rules after the ECO"
}
if {!$routed} {
  utl::error FLW 971 "the ECO left unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done fill

# Timing on a new extraction
set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_after.spef
extract $block $spef
load_parasitics $spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
step_done extraction_after
report_eco_timing after
write_sdc $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc
clock_eco_report $block after
# The database is written for diagnosis first, and make stops here on a net left open
write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  utl::error FLW 973 "open nets after the ECO: $annotation"
}
