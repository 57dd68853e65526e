# Clock arrival and delay chains, shared by the tree step and the global-route step

# Parasitics of the stage: placement estimates after the tree, the global route after it
proc load_clock_parasitics {} {
  estimate_parasitics -$::balance_parasitics
}

# Clock sinks below a net: the clock pins of scan flops, through buffers and clock gates
proc clock_sinks {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

# Latest propagated arrival at a pin
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop\)} [$path tag]]} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $latest
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc mean_arrival {pins} {
  load_clock_parasitics
  sta::worst_slack_cmd max
  return [mean_of $pins]
}

proc centre_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Chain of delay buffers name_1 .. name_count in front of a buffer's input pin. Each call rebuilds the
# chain, found by name, so a later session can change it too.
proc delay_chain {name count load x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first [$block findInst ${name}_1]
  if {$first ne "NULL"} {
    set source [[$first findITerm A] getNet]
  } else {
    set source [$load getNet]
  }
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_\\d+\$" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set net $source
  for {set index 1} {$index <= $count} {incr index} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_$index]
    set output [odb::dbNet_create $block [regsub {^clk_} ${name}_$index clknet_]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net $output
  }
  $load disconnect
  $load connect $net
}

proc chain_length {name} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${name}_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  return $count
}

# Chain in front of a buffer that brings a figure of its sinks (the mean, or the latest group mean)
# to a target, to the nearest buffer or (rounding floor) never more than a third of a buffer past it. Each round takes the delay of
# a chain buffer from the last two, so two or three rounds settle it.
proc balance {name buffer measure target {rounding round}} {
  set load [$buffer findITerm A]
  lassign [centre_of $buffer] x y
  set x [expr {$x - 1.0}]
  set step 23.1
  set count [chain_length $name]
  set value [{*}$measure]
  for {set round 0} {$round < 6} {incr round} {
    set change [expr {($target - $value) / $step}]
    set change [expr {$rounding eq "floor" ? int(floor($change + 0.7)) : round($change)}]
    set next [expr {max(0, $count + $change)}]
    utl::info FLW 964 [format "%s: %d buffers, %.1f ps, target %.1f ps" $name $count $value $target]
    if {$next == $count} {
      break
    }
    set last_count $count
    set last_value $value
    delay_chain $name $next $load $x $y
    set count $next
    set value [{*}$measure]
    if {abs($value - $last_value) > 1.0} {
      set step [expr {max(5.0, ($value - $last_value) / ($count - $last_count))}]
    }
  }
  return $value
}

# Latest of the group means
proc latest_group {groups} {
  load_clock_parasitics
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pins $groups {
    set latest [expr {max($latest, [mean_of $pins])}]
  }
  return $latest
}

# Arrival by tap: registers, mean, earliest and latest, and the lane clock pins and cfg_clk
proc report_taps {file} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set handle [open $file w]
  puts $handle [format "%-24s %9s %8s %8s %8s" group registers mean min max]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_band_(\w+)$} [$inst getName] -> tap]} {
      lappend groups [list $tap [clock_sinks [[$inst findITerm Y] getNet]]]
    }
  }
  lappend groups [list cfg_clk [clock_sinks [[$block findBTerm cfg_clk] getNet]]]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "racc_lane"} {
      lappend lanes [get_pins [$inst getName]/clk]
    }
  }
  lappend groups [list lane_pins $lanes]
  foreach group [lsort -index 0 $groups] {
    lassign $group name pins
    if {![llength $pins]} {
      continue
    }
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [clock_arrival $pin]
    }
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    puts $handle [format "%-24s %9d %8.1f %8.1f %8.1f" $name [llength $pins] [expr {$total / [llength $pins]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  close $handle
}
