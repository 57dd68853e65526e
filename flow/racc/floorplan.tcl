# Top geometry, derived from the lane outline and shared by the outline, lane, pin and grid scripts (um)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lane [[ord::get_db] findMaster racc_lane]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]

# Bands and channels
# The south band holds the whole drain, whose FIFO and output selects need more horizontal tracks
# than 13 um of band gave (global route overflowed there). The 2:1 outline leaves the north band
# far wider than it needs, so the south band takes 21 um at no cost in area.
set west_band 20.0
set south_band 21.0
set channel 12.0
set east_band_min 20.0
set north_band_min 20.0

# Lane array
# Columns count from the west and rows from the south. A lane's pins sit on its own 48 nm M4 and
# M5 tracks, so each origin is taken onto that grid, rounding every channel down.
set pin_grid 0.048
set column_x(0) [expr {floor($west_band / $pin_grid) * $pin_grid}]
for {set c 1} {$c < 4} {incr c} {
  set x [expr {$column_x([expr {$c - 1}]) + $lane_width + $channel}]
  set column_x($c) [expr {floor($x / $pin_grid + 1e-6) * $pin_grid}]
}
set row_y(0) [expr {floor($south_band / $pin_grid) * $pin_grid}]
set row_y(1) [expr {floor(($row_y(0) + $lane_height + $channel) / $pin_grid + 1e-6) * $pin_grid}]
set array_ux [expr {$column_x(3) + $lane_width}]
set array_uy [expr {$row_y(1) + $lane_height}]

# Outline
# The die is a 2:1 rectangle around the array and the minimum bands. Whichever side has room to
# spare widens the east band or the north band, where the operand wiring runs.
set die_ux [expr {$array_ux + $east_band_min}]
set die_uy [expr {$array_uy + $north_band_min}]
if {$die_ux < 2 * $die_uy} {
  set die_uy [expr {ceil($die_uy / 0.01) * 0.01}]
  set die_ux [expr {2 * $die_uy}]
} else {
  set die_ux [expr {ceil($die_ux / 0.02) * 0.02}]
  set die_uy [expr {$die_ux / 2}]
}
set east_band [expr {$die_ux - $array_ux}]
set north_band [expr {$die_uy - $array_uy}]

# Core on the site and row grid, inset from the die for the pins
set core_lx 1.296
set core_ly 2.16
set core_ux [expr {$core_lx + floor(($die_ux - 2 * $core_lx) / 0.054) * 0.054}]
set core_uy [expr {$core_ly + floor(($die_uy - 2 * $core_ly) / 0.27) * 0.27}]

# Partition P sits in column lane_column(P) and row lane_row(P). Pairs {0 1}, {4 5}, {2 3} and
# {6 7} take columns 0 to 3, so no column boundary carries more than four operand lanes.
array set lane_column {0 0 1 0 4 1 5 1 2 2 3 2 6 3 7 3}
array set lane_row {0 0 1 1 4 0 5 1 2 0 3 1 6 0 7 1}

# Supply straps, shared with the pin script so that north and south pins stay clear of M5
set strap_pitch 5.4
set m5_strap_offset 0.3
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_offset 0.513
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m7_strap_offset 2.0
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8

# Over each lane M7 has its own straps at the lane's strap pitch, counted from the lane's origin. The
# sign-off analysis draws a lane's whole current at the middle of each of its M6 supply pins, so a
# VSS and VDD pair straddles that point. In run top-r3 the nearest strap stood 7.2 um away there,
# which cost 14 mV along the 0.288 um pins.
set lane_pin_left inf
set lane_pin_right -inf
foreach term [$lane getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set lane_pin_left [expr {min($lane_pin_left, [$box xMin] / double($dbu))}]
        set lane_pin_right [expr {max($lane_pin_right, [$box xMax] / double($dbu))}]
      }
    }
  }
}
set lane_m7_pitch $strap_pitch
set lane_m7_offset [expr {($lane_pin_left + $lane_pin_right - $m7_strap_width - $m7_strap_spacing) / 2}]
set lane_m7_offset [expr {round(fmod($lane_m7_offset, $lane_m7_pitch) * 1000) / 1000.0}]

# M8 carries the lanes' current sideways to the pad columns 50 um apart, so it takes the widest strap
# that the deck allows (2 um) at the spacing of wide wires (1 um). M9 keeps a VDD and VSS pair every
# 8 um, so every 16 um supply pad on M9 covers two straps of its own net wherever it lands.
set m8_strap_offset 4.0
set m8_strap_width 2.0
set m8_strap_spacing 1.0
set m8_strap_pitch 6.0
set m9_strap_offset 4.0
set m9_strap_width 1.6
set m9_strap_spacing 1.6
set m9_strap_pitch 8.0
