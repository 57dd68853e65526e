# SRAM clocks on the register tree, then timing repair with the tree in place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers of the tree below a net that drive scan flops. Only buffers are followed, so a clock gate's
# branch is never taken and the polarity stays that of the root.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]
          || [string match clock_twin_* [$inst getName]]} {
        continue
      }
      # The tree builder's dummy loads drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set leaf 0
      foreach sink [$output getITerms] {
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $inst
      }
      lappend pending $output
    }
  }
  return $leaves
}

# A twin of a leaf buffer: the same master on the same input net, placed beside a clock pin that it
# drives alone, so that the pin keeps the leaf's clock and about its arrival.
proc twin {leaf pin index} {
  set block [ord::get_db_block]
  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master clock_twin_$index]
  set net [odb::dbNet_create $block clock_twin_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net

  # An SRAM pin is on its edge, so the twin stands outside that edge.
  set inst [$pin getInst]
  lassign [centre [$pin getBBox]] pin_x pin_y
  lassign [centre [$inst getBBox]] inst_x inst_y
  set gap [expr {[$block getDbUnitsPerMicron] / 2}]
  if {![[$inst getMaster] isBlock]} {
    set x $pin_x
  } elseif {$pin_x < $inst_x} {
    set x [expr {$pin_x - [$master getWidth] - $gap}]
  } else {
    set x [expr {$pin_x + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set twins 0

# SRAM clocks
# Each SRAM gets a twin of the nearest leaf buffer, so that it is clocked with the registers. Its clock
# pin loads 25 fF, which would slow a shared leaf, and a twin beside the leaf would drive that load
# through the whole run (12 ps later at 55 um).
foreach {name root_name} $::sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set root [$block findNet $root_name]
  lassign [centre [$pin getBBox]] pin_x pin_y

  set nearest ""
  set best 0
  foreach leaf [leaf_buffers $root] {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 941 "no leaf buffer below $root_name for $name"
  }
  set buffer [twin $nearest $pin [incr twins]]
  utl::info FLW 942 "$name clocked by [$buffer getName], a twin of [$nearest getName] [format %.1f [expr {$best / double($dbu)}]] um away"
}

# Far registers
# The tree builder clusters sinks by load, and it left the output register of acc_parity_error on the
# south edge on a leaf 95 um away, where its clock pin slew read 79 ps at TT against 60. The next
# farthest register sat 58 um from its leaf, so one more than 70 um away gets a twin beside it.
set far {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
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
foreach {leaf pin} $far {
  set buffer [twin $leaf $pin [incr twins]]
  utl::info FLW 945 "[[$pin getInst] getName] clocked by [$buffer getName], a twin of [$leaf getName]"
}

# Register tree trunk on the shortest paths
# The tree builder puts a trunk buffer at a point of its own geometry and legalizes it beside whatever
# stands there. The middle SRAM pair (x = 48 to 65 um) lies under the centre of the register tree, so
# the root came out on one side of it or the other as the placement moved: east in release 1.0 and
# west in run lane-b2, where the whole tree then started west and the east branch with the SRAM twins
# of gen_component[1] and the ct_q port registers (x = 67 to 108 um) ran back across the pair. The lane
# tree read 212.5 to 215.8 ps in the flat clock check against 210 ps, against 207.1 ps in release 1.0.
# A trunk buffer (one that drives only buffers) moves, deepest first, to the point nearest the centre
# of its loads among the points that lie on a shortest path from its driver to every load, so no load
# gets a longer wire and the buffer drives the shorter part of the run. On lane-b2's tree this took the
# latest arrival at placement from 247.0 to 224.3 ps, with the earliest unchanged at 183.2 ps, and in
# run lane-b3b the routed lane's latest at SS from 228.7 to 217.6 ps (219.1 ps in release 1.0).
proc trunk_buffers {root} {
  set trunk {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set loads 0
      set buffers 0
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal]} {
          incr loads
          if {[string match BUF* [[[$sink getInst] getMaster] getName]]} {
            incr buffers
          }
        }
      }
      if {$loads && $loads == $buffers} {
        lappend trunk [list $depth $inst]
        lappend pending [list $output [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -integer -decreasing -index 0 $trunk]
}
set relocated 0
foreach entry [trunk_buffers [$block findNet clk_regs]] {
  set inst [lindex $entry 1]
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 943 "no driver for trunk buffer [$inst getName]"
  }
  lassign [centre [$driver getBBox]] driver_x driver_y
  set x_low $driver_x
  set x_high $driver_x
  set y_low $driver_y
  set y_high $driver_y
  set first 1
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    lassign [centre [[$sink getInst] getBBox]] x y
    # A point on a shortest path to this load lies between driver and load in each direction.
    set low_x [expr {min($driver_x, $x)}]
    set high_x [expr {max($driver_x, $x)}]
    set low_y [expr {min($driver_y, $y)}]
    set high_y [expr {max($driver_y, $y)}]
    if {$first} {
      lassign [list $low_x $high_x $low_y $high_y 0] x_low x_high y_low y_high first
    } else {
      set x_low [expr {max($x_low, $low_x)}]
      set x_high [expr {min($x_high, $high_x)}]
      set y_low [expr {max($y_low, $low_y)}]
      set y_high [expr {min($y_high, $high_y)}]
    }
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  set x [expr {min(max($sum_x / $loads, $x_low), $x_high)}]
  set y [expr {min(max($sum_y / $loads, $y_low), $y_high)}]
  lassign [centre [$inst getBBox]] old_x old_y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr relocated
  utl::info FLW 949 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
utl::info FLW 939 "$relocated trunk buffers of the register tree placed on the shortest paths to their loads"

# Largest clock buffers apart
# Two BUFx12f of the register tree in abutting rows share a rail. In run lane-b1 the tree builder put
# clkbuf_2_2_0_clk_regs and clkbuf_2_3_0_clk_regs on one rail beside the SRAM at x = 48 um, where the
# rail ends at the halo and is fed from one side, and the static drop on VSS read 0.52% against 0.5%.
# A buffer within one row and 3 um of a larger-numbered one moves 5.4 um (one M5 strap pitch) away
# from the nearer SRAM; detailed placement below legalizes it. The SRAM twins are BUFx12f as well and
# stand on the same rails by the SRAMs, so they count too: with the trunk moved as above and the twins
# left out (run lane-b3a), clock_twin_4 beside clkbuf_2_2_0_clk_regs read 0.499% on VSS; with them
# (run lane-b3b), 0.30%.
set large {}
foreach inst [$block getInsts] {
  if {([string match clkbuf_* [$inst getName]] || [string match clock_twin_* [$inst getName]])
      && [string match BUFx12f* [[$inst getMaster] getName]]} {
    lappend large $inst
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach first $large {
  foreach second $large {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {abs([$a yMin] - [$b yMin]) > $row_height || abs([$a xMin] - [$b xMin]) > 3 * $dbu} {
      continue
    }
    lassign [centre $b] x y
    set nearest_edge ""
    set best 0
    foreach sram $srams {
      foreach edge [list [$sram xMin] [$sram xMax]] {
        if {$nearest_edge eq "" || abs($edge - $x) < $best} {
          set nearest_edge $edge
          set best [expr {abs($edge - $x)}]
        }
      }
    }
    set step [expr {round(5.4 * $dbu)}]
    set new_x [expr {$nearest_edge > $x ? [$b xMin] - $step : [$b xMin] + $step}]
    $second setLocation $new_x [$b yMin]
    incr moved
    utl::info FLW 946 "[$second getName] moved [expr {$nearest_edge > $x ? "west" : "east"}] 5.4 um, off the rail of [$first getName]"
  }
}
utl::info FLW 947 "$moved of [llength $large] BUFx12f clock buffers moved off a shared rail"
global_connect

# Constraints with the tree built
# The port delays now count from the register nearest the mean clock arrival. Any warning here means
# that a name or a reference pin was lost, so it stops the stage.
set ::clock_tree_built 1
utl::teeStringBegin
source $::env(LANE_TREE_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $messages line]} {
  utl::error FLW 944 "the SDC read with warnings after the tree: $line"
}
set_propagated_clock [all_clocks]

# Timing repair
# Hold takes the LVT delay cells, which the platform bars for weak drive. They give three times the
# delay of BUFx2 at the fast corner, so the SRAM inputs and the scan links took 1,332 cells, not 2,851.
estimate_parasitics -placement
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
