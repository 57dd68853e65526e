# Timing of a placed block in one mode at the slow corner, with the mode's derates and uncertainty

source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(GATES_HELD_OPEN)]} {
  clock_through_gates
}
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst endpoints, then the worst paths stage by stage
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
