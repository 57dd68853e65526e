# Reset tree through the channels

# The global placer leaves the repeaters of the clk reset net where their loads pull them, and a
# repeater over a lane column whose loads lie beyond a lane row is estimated with a straight wire
# across the lane. The lanes block M1 to M6 and take no repeater, so the global route paid for that
# wire. In run top-b2 the root inverter of the tree stood in the south band over lane 4, its branch
# to the north band crossed the lane, and the enables of the clock gates that the reset opens missed
# setup by up to 137 ps at global route (+4.9 ps on the placement estimate after the tree). Such a
# repeater now moves sideways to the nearest channel or side band, where its wires and the repair's
# repeaters have room, as the tree stood in release 1.0.
#
# The placer also leaves the reset register itself at the southwest corner, beside the synchronizer
# and the reset pins, while the tree's inverter, which drives nearly all of its 336 loads, stands in
# the south band about 250 um east, where its loads pull it. In run top-b4 the chain between them
# took 4 repeaters and about 200 ps of every path into a clock gate enable, and those paths missed
# setup by up to 137 ps at global route. The register and the repeaters of that chain now move to
# the inverter, so the chain is a few adjacent cells, and the register's own few loads at the corner
# (the synchronizer's scan input, two lane reset stages) take the long wire, on paths of a whole
# cycle with no logic.
source [file join [file dirname [info script]] floorplan.tcl]

set routes [list [expr {$column_x(0) / 2}] [expr {($array_ux + $die_ux) / 2}]]
for {set c 1} {$c < 4} {incr c} {
  lappend routes [expr {($column_x([expr {$c - 1}]) + $lane_width + $column_x($c)) / 2}]
}
# The flow sources this file inside a procedure, so the lane boxes that the procedures below read
# are kept in a global variable.
set ::lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "racc_lane"} {
    lappend ::lane_boxes [$inst getBBox]
  }
}

proc over_lane_column {x} {
  foreach box $::lane_boxes {
    if {$x > [$box xMin] && $x < [$box xMax]} {
      return 1
    }
  }
  return 0
}

proc crosses_lane {x y_from y_to} {
  set low [expr {min($y_from, $y_to)}]
  set high [expr {max($y_from, $y_to)}]
  foreach box $::lane_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $low < [$box yMax] && $high > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set root [$block findInst {u_reset/clk_reset$_DFF_P_}]
if {$root eq "NULL"} {
  utl::error FLW 982 "no clk reset register u_reset/clk_reset"
}
set pending [list [[$root findITerm QN] getNet]]
set moved 0
set repeaters 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    incr repeaters
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend pending $output
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![over_lane_column $x]} {
      continue
    }
    set across 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        set load_box [[$load getInst] getBBox]
        if {[crosses_lane $x $y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]]} {
          set across 1
        }
      }
    }
    if {!$across} {
      continue
    }
    set best ""
    foreach route $routes {
      set route_x [expr {round($route * $dbu)}]
      if {$best eq "" || abs($route_x - $x) < abs($best - $x)} {
        set best $route_x
      }
    }
    $inst setLocation [expr {$best - [$box getDX] / 2}] [$box yMin]
    incr moved
    utl::info FLW 983 "[$inst getName] of the clk reset tree moved [format %.1f [expr {($best - $x) / double($dbu)}]] um into a channel"
  }
}
utl::info FLW 984 "$moved of $repeaters repeaters of the clk reset tree moved off the lane columns"

# The tree's inverter: of the inverters that the register reaches through buffers alone, the one
# with the most loads below it. The chain to it is kept from the walk.
proc tree_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        incr count [tree_loads $output]
      }
    } else {
      incr count
    }
  }
  return $count
}

set chain_of [dict create]
set pending [list [list [[$root findITerm QN] getNet] {}]]
set inverter ""
set inverter_loads 0
while {[llength $pending]} {
  lassign [lindex $pending 0] net chain
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[regexp {^BUF} $master] && $output ne "NULL"} {
      lappend pending [list $output [concat $chain [list $inst]]]
    } elseif {[regexp {^(INV|CKINV)} $master] && $output ne "NULL"} {
      set loads [tree_loads $output]
      if {$loads > $inverter_loads} {
        set inverter $inst
        set inverter_loads $loads
        set inverter_chain $chain
      }
    }
  }
}
if {$inverter eq ""} {
  utl::error FLW 985 "the clk reset register reaches no inverter through buffers"
}
set box [$inverter getBBox]
set inverter_x [expr {([$box xMin] + [$box xMax]) / 2}]
set inverter_y [$box yMin]
set root_box [$root getBBox]
set distance [expr {(abs(([$root_box xMin] + [$root_box xMax]) / 2 - $inverter_x) \
  + abs([$root_box yMin] - $inverter_y)) / double($dbu)}]
foreach inst [concat [list $root] $inverter_chain] {
  set inst_box [$inst getBBox]
  $inst setLocation [expr {$inverter_x - [$inst_box getDX] / 2}] $inverter_y
}
utl::info FLW 986 "clk reset register and [llength $inverter_chain] repeaters moved [format %.1f $distance] um to\
  [$inverter getName], which drives $inverter_loads of its loads"
