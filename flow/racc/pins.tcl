# Top pins, placed by port name

source [file join [file dirname [info script]] floorplan.tcl]

proc bits {name from count} {
  set names {}
  for {set bit $from} {$bit < $from + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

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

proc spread_horizontal {names from to y straps} {
  set slots [m5_slots $from $to $straps]
  set count [llength $names]
  if {$count > [llength $slots]} {
    utl::error FLW 931 "$count pins do not fit in [llength $slots] tracks"
  }
  set step [expr {[llength $slots] / double($count)}]
  set index 0
  foreach name $names {
    set x [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
    incr index
  }
}

proc spread_vertical {names from to x} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set y [expr {$from + ($index + 0.5) * $step}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
    incr index
  }
}

set straps [list [expr {$core_lx + $m5_strap_offset}] [expr {2 * $m5_strap_width + $m5_strap_spacing}] $strap_pitch]

# North: operand lanes in natural order from the west, with valid, ready and the tags over the
# middle channel. Input lane l carries op_data bits 84l to 84l+83.
set west_half_ux [expr {$column_x(1) + $lane_width}]
set operand_lane_width [expr {($west_half_ux - $column_x(0)) / 4}]
for {set input_lane 0} {$input_lane < 8} {incr input_lane} {
  set from [expr {$input_lane < 4 ? $column_x(0) : $column_x(2)}]
  set from [expr {$from + ($input_lane % 4) * $operand_lane_width}]
  spread_horizontal [bits op_data [expr {84 * $input_lane}] 84] $from [expr {$from + $operand_lane_width}] $die_uy $straps
}
spread_horizontal [concat op_valid op_ready [bits op_data 672 18]] $west_half_ux $column_x(2) $die_uy $straps

# South: each partition's drained sums above the column that holds it, the row 0 lane on the
# west half. Valid and ready sit over the middle channel.
foreach partition {0 1 2 3 4 5 6 7} {
  set from [expr {$column_x($lane_column($partition)) + $lane_row($partition) * $lane_width / 2}]
  spread_horizontal [bits dr_data [expr {56 * $partition}] 56] [expr {$from + 1.0}] [expr {$from + $lane_width / 2 - 1.0}] 0 $straps
}
spread_horizontal {dr_valid dr_ready} $west_half_ux $column_x(2) 0 $straps

# Southwest corner: clocks on the south edge, resets at the south end of the west edge
spread_horizontal {clk cfg_clk} 3.0 6.0 0 $straps
spread_vertical {rst_n cfg_rst_n} 5.0 8.0 0

# West: AXI4-Lite and the interrupt along the register file
set axi [concat \
  [ports {^s_axi_aw}] [ports {^s_axi_w}] [ports {^s_axi_b}] \
  [ports {^s_axi_ar}] [ports {^s_axi_r}] cfg_irq]
spread_vertical [lreverse $axi] $row_y(0) $array_uy 0

# East: scan enable and the chains, each input beside its output
set scan {scan_en}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_vertical $scan $row_y(0) $array_uy $die_ux

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 932 "port [$bterm getName] has no place"
  }
}
