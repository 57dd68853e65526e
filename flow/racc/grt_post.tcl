# Taps balanced again, then repair, on global-route parasitics

# The stock step's repair is skipped, because hold must be repaired after the taps are balanced on
# the routed clock nets, not before. Every change is routed by the incremental router.
set ::balance_parasitics global_routing
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_procs.tcl]
report_taps $::env(REPORTS_DIR)/clock_taps_grt_before.txt
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -global_routing
report_taps $::env(REPORTS_DIR)/clock_taps_grt.txt

# Repair
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# Timing at both corners, to judge the layout before detailed routing
set report $::env(REPORTS_DIR)/grt_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set handle [open $report a]
puts $handle "hold buffers $hold_buffers"
close $handle
