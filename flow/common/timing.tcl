# Timing of a block in one mode at one corner, with the mode's derates and uncertainty

source [file join [file dirname [info script]] setup.tcl]

# Parasitics from the routed layout when TIMING_SPEF names them, from the global route when
# TIMING_PARASITICS is global_routing, else from placement
proc load_parasitics {} {
  if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
  } elseif {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# With the tree built (TREE_BUILT set), the port delays count from the register nearest the mean
# clock arrival, which is measured on the parasitics, so they are loaded before the SDC as well.
if {[info exists ::env(TREE_BUILT)]} {
  set ::clock_tree_built 1
  load_parasitics
}
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
load_parasitics

set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Clock arrival at every register and macro clock pin, clock gates aside
if {[info exists ::env(TREE_BUILT)]} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp { clk \^ \(clock prop\)} [$path tag]]} {
        lappend latest [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {[llength $latest]} {
      lappend arrivals [list [tcl::mathfunc::max {*}$latest] [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 0]}]
  }
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set handle [open $report a]
  puts $handle "clock sinks [llength $arrivals] of [llength [all_registers -clock_pins]]"
  puts $handle [format "insertion min %.1f (%s)" {*}$first]
  puts $handle [format "insertion max %.1f (%s)" {*}$last]
  puts $handle [format "insertion mean %.1f" [expr {$total / [llength $arrivals]}]]
  puts $handle [format "insertion spread %.1f" [expr {[lindex $last 0] - [lindex $first 0]}]]
  close $handle
  report_clock_skew -setup -include_internal_latency >> $report
  report_clock_skew -hold -include_internal_latency >> $report
}

# Worst endpoints, then the worst paths stage by stage
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
