# Port registers of the lane chains into the east band, each beside its own scan port

# The global placer leaves them between the port and the lane, out in the bands and channels, where
# they widened the north and south band trees and put those registers 80 ps later. In the east band
# they form a clock band of their own.
source [file join [file dirname [info script]] floorplan.tcl]

# Driver of a net, if it is a buffer or an inverter
proc repeater_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffer or inverter that a net drives, if it is the only load
proc repeater_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[lindex $loads 0] getMaster] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

set x [expr {round(($array_ux + $east_band / 2) * $dbu)}]
set core [$block getCoreArea]
set moved 0
set repeaters 0
foreach inst [$block getInsts] {
  if {![regexp {^lane_scan_(in|out_q)\W+(\d+)} [$inst getName] -> kind chain]} {
    continue
  }
  set port [$block findBTerm [expr {$kind eq "in" ? "scan_in\[$chain\]" : "scan_out\[$chain\]"}]]
  set box [$port getBBox]
  set height [[$inst getMaster] getHeight]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved

  # The timing-driven global placer buffered the wire to the register where it first stood, so
  # the repeaters between port and register come along.
  if {$kind eq "in"} {
    set repeater [repeater_driver [[$inst findITerm D] getNet]]
    while {$repeater ne ""} {
      $repeater setLocation $x $y
      incr repeaters
      set repeater [repeater_driver [[$repeater findITerm A] getNet]]
    }
  } else {
    set repeater [repeater_load [[$inst findITerm QN] getNet]]
    while {$repeater ne ""} {
      $repeater setLocation $x $y
      incr repeaters
      set repeater [repeater_load [[$repeater findITerm Y] getNet]]
    }
  }
}
if {$moved != 64} {
  utl::error FLW 958 "moved $moved port registers of the lane chains, expected 64"
}
utl::info FLW 959 "moved $moved port registers of the lane chains and $repeaters repeaters into the east band"

# Scan hops along the bands
# Between a port register in the east band and its lane pin, the global placer leaves the repeaters
# wherever the straight line runs. In run top-b1 it put lane 1's scan_in[1] inverter in the west band
# at the height of row 0, so the wire crossed row 0 with its repeaters in the channels 125 um apart,
# and the hop missed setup by 41.7 ps at global route (+15.4 ps in release 1.0, whose inverter stood
# in the south band). The repeaters of each hop now start at the corner where the lane pin's column
# meets the south or north band, whichever gives the shorter path, so that the repair buffers it
# along the band and up the pin's channel.
set south_y [expr {round(($core_ly + $row_y(0)) / 2 * $dbu)}]
set north_y [expr {round(($array_uy + $core_uy) / 2 * $dbu)}]
set corners 0
foreach inst [$block getInsts] {
  if {![regexp {^lane_scan_(in|out_q)\W+(\d+)} [$inst getName] -> kind chain]} {
    continue
  }
  set lane [$block findInst u_lane[expr {$chain / 4}]]
  set pin [$lane findITerm [expr {$kind eq "in" ? "scan_in\[[expr {$chain % 4}]\]" : "scan_out\[[expr {$chain % 4}]\]"}]]
  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set register_y [[$inst getBBox] yMin]
  if {abs($register_y - $south_y) + abs($pin_y - $south_y) <= abs($north_y - $register_y) + abs($north_y - $pin_y)} {
    set y $south_y
  } else {
    set y $north_y
  }
  set lane_box [$lane getBBox]
  set step [expr {$dbu}]
  if {[$pin_box xMin] <= [$lane_box xMin]} {
    set x [expr {[$lane_box xMin] - 3 * $step}]
  } else {
    set x [expr {[$lane_box xMax] + $step}]
  }
  if {$kind eq "in"} {
    set repeater [repeater_load [[$inst findITerm QN] getNet]]
    while {$repeater ne ""} {
      $repeater setLocation $x $y
      incr corners
      set repeater [repeater_load [[$repeater findITerm Y] getNet]]
    }
  } else {
    set repeater [repeater_driver [[$inst findITerm D] getNet]]
    while {$repeater ne ""} {
      $repeater setLocation $x $y
      incr corners
      set repeater [repeater_driver [[$repeater findITerm A] getNet]]
    }
  }
}
utl::info FLW 957 "$corners repeaters of the lane scan hops at their band corners"
