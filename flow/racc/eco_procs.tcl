# Procedures shared by the two sessions of the routed ECO: the clock ECO (eco_clock.tcl) and the
# repair (eco.tcl)

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  utl::report "ECO step $name: [expr {$now - $::step_start}] s"
  set ::step_start $now
}

proc report_eco_timing {label} {
  set report $::env(REPORTS_DIR)/$::env(ECO_NAME)_$label.txt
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

# Cells and pins of a net, to find the nets that an edit changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}


# Masters of every cell and pins of every signal net, before an edit
proc eco_snapshot {block} {
  set ::eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::eco_pins [dict create]
  foreach net [signal_nets $block] {
    dict set ::eco_pins [$net getName] [net_pins $net]
  }
}

# Legalize the new, resized and moved cells alone: every other placed cell is locked around the placer
proc eco_legalize {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
        && [dict get $::eco_masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::report "ECO [expr {[llength [$block getInsts]] - [dict size $::eco_masters]}] cells more than before, [llength $locked] held in place"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Remove the wire of every net whose pins changed or moved since the snapshot
proc eco_unroute_changed {block} {
  set changed 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::report "ECO $changed nets changed"
  return $changed
}
