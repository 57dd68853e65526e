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
          || [string match sram_clkbuf_* [$inst getName]]} {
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

# SRAM clocks
# Each SRAM gets a buffer of its own beside its clock pin, a twin of the nearest leaf buffer fed from the
# same net, so that it is clocked with the registers. Its clock pin loads 25 fF, which would slow a shared
# leaf, and a twin beside the leaf would drive that load through the whole run (12 ps later at 55 um).
set hung 0
foreach {name root_name} $::sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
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
    $pin connect $root
    utl::warn FLW 941 "no tree below $root_name, $name is clocked from it directly"
    continue
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clkbuf_$hung]
  set net [odb::dbNet_create $block sram_clknet_$hung]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [centre [$sram getBBox]] sram_x sram_y
  if {$pin_x < $sram_x} {
    set x [expr {$pin_x - [[$nearest getMaster] getWidth] - round(0.5 * $dbu)}]
  } else {
    set x [expr {$pin_x + round(0.5 * $dbu)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "$name clocked by [$buffer getName], a twin of [$nearest getName] [format %.1f [expr {$best / double($dbu)}]] um away"
  incr hung
}
if {$hung != [llength $::sram_clocks] / 2} {
  utl::error FLW 943 "hung $hung of [expr {[llength $::sram_clocks] / 2}] SRAM clocks on the register tree"
}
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
