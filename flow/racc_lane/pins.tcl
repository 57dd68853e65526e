# Lane pins, placed by port name

source [file join [file dirname [info script]] floorplan.tcl]

# Port names matching any of the patterns (regular expressions), in bit order
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[regexp $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# North and south pins go on M5 tracks clear of the supply straps.
proc m5_slots {from to straps} {
  lassign $straps strap_start strap_span strap_pitch
  set slots {}
  for {set track [expr {int(ceil(($from - 0.012) / 0.048))}]} {0.012 + $track * 0.048 <= $to} {incr track} {
    set x [expr {0.012 + $track * 0.048}]
    set phase [expr {fmod($x - $strap_start + 10 * $strap_pitch, $strap_pitch)}]
    if {$phase < $strap_span + 0.1 || $phase > $strap_pitch - 0.1} {
      continue
    }
    lappend slots $x
  }
  return $slots
}

proc spread_horizontal {names slots y} {
  set count [llength $names]
  if {$count > [llength $slots]} {
    utl::error FLW 911 "$count pins do not fit in [llength $slots] tracks"
  }
  set step [expr {[llength $slots] / double($count)}]
  set index 0
  foreach name $names {
    set x [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
    incr index
  }
}

proc spread_vertical {names centre x} {
  set pitch 0.384
  set y [expr {0.012 + round(($centre - [llength $names] * $pitch / 2 - 0.012) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set straps [list [expr {$core_lx + $m5_strap_offset}] [expr {2 * $m5_strap_width + $m5_strap_spacing}] $m5_strap_pitch]
set centre_half [expr {$sram_width + $pin_keepout}]
set centre_west [expr {$middle - $centre_half}]
set centre_east [expr {$middle + $centre_half}]

# North: beats and modulus
spread_horizontal [ports {^beat_ct0\[}] [m5_slots $core_lx $centre_west $straps] $die_uy
spread_horizontal [concat [ports {^mod_q\[}] [ports {^beat_pt\[}] [ports {^beat_valid$} {^beat_init$} {^beat_addr\[} {^parity_invert$}] \
  [ports {^mod_qinv\[}]] [m5_slots $centre_west $centre_east $straps] $die_uy
spread_horizontal [ports {^beat_ct1\[}] [m5_slots $centre_east $core_ux $straps] $die_uy

# South: drain requests and drained sums, each component in front of its own region
lassign $region(c0) c0_from c0_to
lassign $region(c1) c1_from c1_to
spread_horizontal [concat [ports {^drain_out_c0\[}] [ports {^drain_valid$} {^drain_addr\[}]] \
  [m5_slots [expr {$c0_from + $pin_keepout}] [expr {$c0_to - $pin_keepout}] $straps] 0
spread_horizontal [concat [ports {^drain_out_valid$} {^drain_out_parity_error$} {^acc_parity_error$}] [ports {^drain_out_c1\[}]] \
  [m5_slots [expr {$c1_from + $pin_keepout}] [expr {$c1_to - $pin_keepout}] $straps] 0

# West and east: clock, reset and scan at mid-height
set mid_height [expr {$die_uy / 2}]
spread_vertical [ports {^clk$} {^rst_n$} {^scan_en$} {^scan_(in|out)\[[01]\]}] $mid_height 0
spread_vertical [ports {^scan_(in|out)\[[23]\]}] $mid_height $die_ux

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "port [$bterm getName] has no place"
  }
}
