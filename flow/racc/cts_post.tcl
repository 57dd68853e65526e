# Clock trunk finished and balanced, then timing repair with the SDC read again

# Far registers
# The tree builder clusters sinks by load and left 41 registers more than 70 um from their leaf
# buffer, where a clock pin slew read 440 ps at global route. Each gets a twin of its leaf, the same
# master on the same input net, placed beside its clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set far {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  lassign [centre [$inst getBBox]] leaf_x leaf_y
  foreach pin [$output getITerms] {
    if {![string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      continue
    }
    lassign [centre [$pin getBBox]] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > 70 * $dbu} {
      lappend far $inst $pin
    }
  }
}
set twins 0
foreach {leaf pin} $far {
  incr twins
  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master clock_twin_$twins]
  set net [odb::dbNet_create $block clknet_twin_$twins]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  $buffer setLocation {*}[centre [$pin getBBox]]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 969 "$twins registers far from their leaf got a twin of it"

source [file join [file dirname [info script]] clock_balance.tcl]
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# Setup repair
# Hold waits for the global route, where the taps are balanced once more on its parasitics.
estimate_parasitics -placement
repair_timing_helper -setup -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_taps $::env(REPORTS_DIR)/clock_taps_cts.txt
