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
