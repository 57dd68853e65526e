# Routed ECO of the top: slew, setup and hold repair on extracted parasitics, and a new detailed route

source [file join [file dirname [info script]] .. common setup.tcl]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  utl::report "ECO step $name: [expr {$now - $::step_start}] s"
  set ::step_start $now
}

proc report_eco_timing {label} {
  set report $::env(REPORTS_DIR)/5_4_eco_$label.txt
  set handle [open $report w]
  foreach scene [sta::scenes] {
    foreach {kind minmax} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $minmax] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $minmax] * 1e12}]
      set line [format "ECO %s %s %s worst %.1f ps, tns %.1f ps" $label $scene $kind $worst $total]
      puts $handle $line
      utl::report $line
    }
  }
  set line [format "ECO %s endpoints over: setup %d, hold %d; pins over: slew %d, capacitance %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $handle $line
  utl::report $line
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach scene [sta::scenes] {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  }
}

# Extraction
# Both corners read the one extraction, as the final report does. The extractor reorders every
# wire that it reads, after which the router's own checker found over 79,000 markers on run top-r3
# as routed instead of 245, so each wire is put back as it was once the SPEF is written.
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

define_process_corner -ext_model_index 0 X
proc extract {block spef} {
  set copies {}
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
}

proc load_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
extract $block $spef
step_done extraction

# Parasitics and constraints
# Global-route estimates come first, so that the resizer estimates each net it changes from its
# incremental global route. The extraction then replaces them on every routed net. The SDC sets the
# port delays at the mean clock arrival, which it measures on the parasitics already loaded.
source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
set ::clock_tree_built 1
load_parasitics $spef
read_sdc $::env(SDC_FILE)
load_parasitics $spef
step_done parasitics
report_eco_timing before

# Cells and pins before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}
step_done snapshot

# Clock ECO (clock_eco.tcl), then the SDC once more, which brings back its derates and generator
# offset and measures the port delays' clock point on the changed tree
global_route -start_incremental
source [file join [file dirname [info script]] clock_eco.tcl]
clock_eco $block
read_sdc $::env(SDC_FILE)
step_done clock_eco
report_eco_timing clock

# Repair at both corners with the flow's margins
repair_design_helper
step_done repair_design
repair_timing_helper -setup
step_done repair_setup
repair_timing_helper -hold
step_done repair_hold

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "ECO [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $locked] held in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done legalization

# Global route of the changed nets
# The wires of every net whose pins changed or moved go, and the incremental global route lays
# guides for them.
set changed 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::report "ECO $changed nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
step_done global_route

# Detailed route with the flow's settings
# Every other signal wire goes too, and the router lays the whole top again along the kept guides.
# It can't route part of a routed database: its first pass rips up and lays again every wire in
# every window, and kept wires ended that pass with over a million violations. Held as fixed special
# wiring instead, they let it route the changed nets alone in 34 minutes, but it counted none of the
# 569 corner, end-of-line and other spacing violations that sign-off then found between its new
# wires and the held ones.
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The router's arguments are the flow's own (as its detailed route step builds them), and antennas
# are repaired as that step repairs them, with a route after each repair.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log]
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
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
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
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
extract $block $spef
load_parasitics $spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  utl::error FLW 973 "open nets after the ECO: $annotation"
}
step_done extraction_after
report_eco_timing after
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
clock_eco_report $block after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
