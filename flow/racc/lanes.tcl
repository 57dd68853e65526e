# Lane placement, found by instance name and placed by partition

source [file join [file dirname [info script]] floorplan.tcl]

set die [$block getDieArea]
if {abs([$die xMax] - round($die_ux * $dbu)) > 1 || abs([$die yMax] - round($die_uy * $dbu)) > 1} {
  utl::error FLW 921 "die does not match the outline derived from the lane"
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "racc_lane"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_lane(\d)$} $name -> partition]} {
    utl::error FLW 922 "lane $name does not name its partition"
  }
  set x $column_x($lane_column($partition))
  set y $row_y($lane_row($partition))
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 8} {
  utl::error FLW 923 "found $placed lanes, expected 8"
}

# Channels
# Soft blockages keep the global placer's logic in the bands, so the channels stay free for the
# lane pins, the clock branches and the M7 crossings. Buffers from later repair can still go in.
set channel_boxes [list [list $column_x(0) [expr {$row_y(0) + $lane_height}] $array_ux $row_y(1)]]
for {set c 1} {$c < 4} {incr c} {
  lappend channel_boxes [list [expr {$column_x([expr {$c - 1}]) + $lane_width}] $row_y(0) $column_x($c) $array_uy]
}
foreach box $channel_boxes {
  lassign $box x_from y_from x_to y_to
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x_from * $dbu)}] [expr {round($y_from * $dbu)}] \
    [expr {round($x_to * $dbu)}] [expr {round($y_to * $dbu)}]]
  $blockage setSoft
}

utl::report [format "lanes %.3f x %.3f um, bands west %.2f south %.2f north %.2f east %.2f, channels %.2f" \
  $lane_width $lane_height $west_band $south_band $north_band $east_band $channel]
