# Routed ECO of the top: slew, setup and hold repair on extracted parasitics, routed incrementally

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
# wire that it reads, and the router's checker then finds tens of thousands of markers where it
# found 245 before, so each wire is put back as it was once the SPEF is written.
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

# Repair at both corners with the flow's margins
global_route -start_incremental
repair_design_helper
step_done repair_design
repair_timing_helper -setup
step_done repair_setup
repair_timing_helper -hold
step_done repair_hold

# Legalize the new and resized cells alone
set locked {}
set placed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dict set placed $name 1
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
# The wires of every net whose pins changed or moved go, so that the router lays them anew. So do
# the wires on M1 and M2 and their vias that pass over a new or resized cell. Held, these left the
# router with about 90 shorts at the pins of the hold buffers among the operand port buffers, which
# it could not mend, and a second detailed route in the same session fails its guide check
# (DRT-0218). Each such net is taken off one pin and put back, which puts it on the incremental
# global route too.
set bins [dict create]
set bin_size 2000
foreach name [dict keys $placed] {
  set box [[$block findInst $name] getBBox]
  set x_min [expr {[$box xMin] - 100}]
  set y_min [expr {[$box yMin] - 100}]
  set x_max [expr {[$box xMax] + 100}]
  set y_max [expr {[$box yMax] + 100}]
  for {set i [expr {$x_min / $bin_size}]} {$i <= $x_max / $bin_size} {incr i} {
    for {set j [expr {$y_min / $bin_size}]} {$j <= $y_max / $bin_size} {incr j} {
      dict lappend bins $i,$j [list $x_min $y_min $x_max $y_max]
    }
  }
}

proc over_placed_cell {wire bins bin_size} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found 0
  $paths begin $wire
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level == 0 || $level > 2} {
        continue
      }
      set box [$shape getBox]
      for {set i [expr {[$box xMin] / $bin_size}]} {!$found && $i <= [$box xMax] / $bin_size} {incr i} {
        for {set j [expr {[$box yMin] / $bin_size}]} {!$found && $j <= [$box yMax] / $bin_size} {incr j} {
          if {![dict exists $bins $i,$j]} {
            continue
          }
          foreach cell [dict get $bins $i,$j] {
            lassign $cell x_min y_min x_max y_max
            if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
              set found 1
              break
            }
          }
        }
      }
    }
  }
  foreach object [list $paths $path $path_shape] {
    rename $object ""
  }
  return $found
}

set changed [dict create]
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set changed $name 1
}
set pin_changes [dict size $changed]
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![over_placed_cell $wire $bins $bin_size]} {
    continue
  }
  odb::dbWire_destroy $wire
  dict set changed [$net getName] 1
  set pin [lindex [concat [$net getITerms] [$net getBTerms]] 0]
  $pin disconnect
  $pin connect $net
}
utl::report "ECO [dict size $changed] nets to route, [expr {[dict size $changed] - $pin_changes}] of them for wires over new cells"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
step_done global_route

# Hold the routed nets
# The detailed router rips up and lays again every wire in its first pass, guides or not, and on
# this top that ended in over a million violations. Each net that keeps its wire is therefore made
# special for the route, with its shapes as special wiring that the router takes as fixed, and its
# guides set aside. The router neither sees a special net's plain wire nor leaves it in place, so
# each wire waits in a copy that no net owns. The router's write-back crashes on the pin access
# points that the earlier route stored, so those are cleared, and it works out new ones for the
# pins that it routes.
proc wire_to_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  foreach object [list $paths $path $path_shape] {
    rename $object ""
  }
}

proc hold_routed_nets {block} {
  set held {}
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    wire_to_special $net $wire
    set copy [odb::dbWire_create $block]
    $copy append $wire
    odb::dbWire_destroy $wire
    lappend held [list $net $copy $guides]
    $net clearGuides
    $net setSpecial
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net copy guides
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
    foreach fields $guides {
      lassign $fields layer via_layer x_min y_min x_max y_max congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
}

# Detailed route of the changed nets with the flow's settings
set held [hold_routed_nets $block]
utl::report "ECO [llength $held] nets held"
step_done hold
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]
release_nets $held
utl::report "ECO detailed route ends with $violations violations"
step_done detailed_route
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
set routed [design_is_routed -verbose]
step_done route_checks
if {$violations > 0} {
  utl::error FLW 972 "the ECO's detailed route left $violations violations"
}
if {!$routed} {
  utl::error FLW 971 "the ECO left unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done fill

# Routing check of the result
# The router's own checker, run over the whole die, finds a few hundred markers on a route that the
# router finished clean (245 on run top-r3 as routed: end-of-line keep-out, corner spacing, and
# spacing and width within one net), so the stage stops only on a short that touches a net or cell
# of the ECO. It runs only here, because in a session where it ran first the route stopped at once
# on a pin without access point (DRT-1231).
proc check_routing {block report} {
  set die [$block getDieArea]
  drt::check_drc_cmd $report [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text]
}

set markers [check_routing $block $::env(REPORTS_DIR)/5_4_eco_check.rpt]
set shorts 0
foreach {line type sources} $markers {
  if {$type ni {Short {Cut Short}}} {
    continue
  }
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed $name]
        || [regexp {^inst:(.*)$} $source -> name] && [dict exists $placed $name]} {
      incr shorts
      break
    }
  }
}
utl::report "ECO check of the result finds [expr {[llength $markers] / 3}] markers, $shorts of them shorts on the ECO's nets or cells"
step_done check
if {$shorts > 0} {
  utl::error FLW 974 "$shorts shorts touch the ECO's nets or cells"
}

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

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
