# Global route of the placed top, with wires across the north band and over the lanes

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] floorplan.tcl]
source $::env(FASTROUTE_TCL)

global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT).rpt

# Guides that cross a cut line, against the tracks of their layer along that cut
proc crossings {layer_name axis position from to} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set cut [expr {round($position * $dbu)}]
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      if {$axis eq "x"} {
        set crosses [expr {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] >= $low && [$box yMax] <= $high}]
      } else {
        set crosses [expr {[$box yMin] < $cut && [$box yMax] > $cut && [$box xMin] >= $low && [$box xMax] <= $high}]
      }
      if {$crosses} {
        incr count
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set tracks 0
  foreach track [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}] {
    if {$track >= $low && $track <= $high} {
      incr tracks
    }
  }
  return [list $count $tracks]
}

set report [open $::env(CONGESTION_REPORT).txt w]

# North band: horizontal wires across each channel and the middle of the array
puts $report "North band, y [format %.2f $array_uy] to [format %.2f $die_uy] um: guides across a vertical cut / tracks"
set cuts {}
for {set c 1} {$c < 4} {incr c} {
  lappend cuts [expr {($column_x([expr {$c - 1}]) + $lane_width + $column_x($c)) / 2}]
}
foreach x $cuts {
  set line [format "  x %7.2f" $x]
  foreach layer_name {M2 M4 M6} {
    lassign [crossings $layer_name x $x $array_uy $die_uy] count tracks
    append line [format "   %s %5d / %5d" $layer_name $count $tracks]
  }
  puts $report $line
}

# Channels: vertical wires through each channel beside row 1, horizontal wires along the middle
# channel at the centre of each column
puts $report "Vertical channels, across the centre line of row 1: guides / tracks"
for {set c 1} {$c < 4} {incr c} {
  set x_from [expr {$column_x([expr {$c - 1}]) + $lane_width}]
  set y [expr {$row_y(1) + $lane_height / 2}]
  set line [format "  channel %d" $c]
  foreach layer_name {M3 M5 M7} {
    lassign [crossings $layer_name y $y $x_from $column_x($c)] count tracks
    append line [format "   %s %4d / %4d" $layer_name $count $tracks]
  }
  puts $report $line
}
puts $report "Middle channel, across each column centre: guides / tracks"
foreach c {0 1 2 3} {
  set x [expr {$column_x($c) + $lane_width / 2}]
  set line [format "  column %d" $c]
  foreach layer_name {M2 M4 M6} {
    lassign [crossings $layer_name x $x [expr {$row_y(0) + $lane_height}] $row_y(1)] count tracks
    append line [format "   %s %4d / %4d" $layer_name $count $tracks]
  }
  puts $report $line
}

# Over the lanes: M7 wires across the middle of each lane
puts $report "Over the lanes: M7 guides across the lane's horizontal centre line / tracks"
foreach c {0 1 2 3} {
  foreach r {0 1} {
    set y [expr {$row_y($r) + $lane_height / 2}]
    lassign [crossings M7 y $y $column_x($c) [expr {$column_x($c) + $lane_width}]] count tracks
    puts $report [format "  column %d row %d   M7 %5d / %5d" $c $r $count $tracks]
  }
}
close $report
