# Spare cells for metal-only fixes, created after global placement and the scan chains
#
# Each cluster holds two each of NAND2, NOR2, INV, BUF and hold buffers, one each of AOI22, OAI22
# and XOR2, and one scan flop of the design's type, all at small drive strengths, and a tie cell of
# its own. Every input of a spare is tied low through its cluster's tie cell (28 inputs, a clock, a
# scan enable and a scan input among them; the flop has no reset pin), and every output is left open.
# All go under the instance prefix spare_ as spare_<cluster>_<kind>, with the tie cell
# spare_<cluster>_tie driving the net spare_<cluster>_lo. Detailed placement legalizes them with the rest.
#
# Spare gates, tie cells and tie nets are dont_touch, so that no repair removes, resizes or reuses
# them. The spare flops are left free of dont_touch, since the tree builder stops on a dont_touch flop
# (ODB-0370). Nothing removes them: their clock pin is tied, so they are no clock sink, their data
# pins are tied and their output open, so no timing path reaches them, and no stage after this one
# deletes an instance that it did not make. The spare check counts them in the final database.
#
# Cluster points
# - racc_lane: the core is cut into tiles of SPARE_TILE um (about 30). A tile with at least
#   SPARE_MIN_CELLS logic cells gets a cluster at the logic cell nearest its cells' centroid.
# - racc: points every SPARE_STEP um (about 40) along the middle of each band, kept where logic
#   lies within half a step; points every SPARE_STEP um along the middle channel and one in each
#   vertical channel at each lane row's mid-height, always kept, since the column clock buffers,
#   reset stages, scan repeaters and hold buffers that later stages add stand there.
# - both: the centroid of each named unit gets a cluster unless one stands within SPARE_UNIT um;
#   then any logic cell farther than SPARE_REACH um from every cluster gets one at the logic cell
#   nearest the centroid of the uncovered cells around it, until none is left. SPARE_REACH stays
#   below the spare check's spacing (30 um lane, 40 um top), for the cells that later stages add and
#   for the legalizer's moves.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# kind master: the cluster's contents, in creation order
set spare_kinds {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  buf_0 BUFx2 buf_1 BUFx2 hb_0 HB4xp67 hb_1 HB4xp67 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
  sdff SDFHx1
}
set spare_vt L

switch -- $design {
  racc_lane {
    set spare_tile 30.0
    set spare_min_cells 40
    set spare_reach 22.0
    set spare_unit 15.0
    set spare_units {}
  }
  racc {
    set spare_step 40.0
    set spare_min_cells 20
    set spare_reach 30.0
    set spare_unit 15.0
    set spare_units {u_regfile/ u_sequencer/ u_drain/ u_operand_dist/ u_index_gen/}
  }
  default {
    utl::error FLW 970 "no spare plan for $design"
  }
}

foreach {kind master} $spare_kinds {
  if {[$db findMaster ${master}_ASAP7_75t_$spare_vt] eq "NULL"} {
    utl::error FLW 971 "no master ${master}_ASAP7_75t_$spare_vt for spare $kind"
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]

# Logic cells: placeable core cells other than taps, fill and spares, by their centers (um). A cell that
# global placement left over a macro is left out, since legalization moves it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over 0
  foreach macro $macros {
    if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
      set over 1
      break
    }
  }
  if {!$over} {
    lappend logic [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName]]
  }
}
if {[llength $logic] == 0} {
  utl::error FLW 972 "no logic cells to give spares to"
}

proc spare_nearest {cells x y} {
  set best {}
  set best_d2 inf
  foreach cell $cells {
    lassign $cell cx cy
    set d2 [expr {($cx - $x) ** 2 + ($cy - $y) ** 2}]
    if {$d2 < $best_d2} {
      set best_d2 $d2
      set best [list $cx $cy]
    }
  }
  return $best
}

proc spare_centroid {cells} {
  set sx 0.0
  set sy 0.0
  foreach cell $cells {
    set sx [expr {$sx + [lindex $cell 0]}]
    set sy [expr {$sy + [lindex $cell 1]}]
  }
  return [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}

proc spare_distance {points x y} {
  set best inf
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, hypot($px - $x, $py - $y))}]
  }
  return $best
}

# points: {x y source}
set points {}
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

if {$design eq "racc_lane"} {
  set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_tile))}]
  set rows [expr {int(ceil(($core_uy - $core_ly) / $spare_tile))}]
  set tile_w [expr {($core_ux - $core_lx) / $columns}]
  set tile_h [expr {($core_uy - $core_ly) / $rows}]
  array unset tile_cells
  foreach cell $logic {
    lassign $cell x y
    set c [expr {min($columns - 1, int(($x - $core_lx) / $tile_w))}]
    set r [expr {min($rows - 1, int(($y - $core_ly) / $tile_h))}]
    lappend tile_cells($c,$r) $cell
  }
  foreach key [lsort [array names tile_cells]] {
    if {[llength $tile_cells($key)] >= $spare_min_cells} {
      lassign [spare_centroid $tile_cells($key)] x y
      lassign [spare_nearest $tile_cells($key) $x $y] x y
      lappend points [list $x $y tile]
    }
  }
} else {
  source [file join [file dirname [info script]] .. racc floorplan.tcl]
  # Bands: south and north run the core's width, west and east the height between them.
  set south_y [expr {($core_ly + $row_y(0)) / 2}]
  set north_y [expr {($array_uy + $core_uy) / 2}]
  set west_x [expr {($core_lx + $column_x(0)) / 2}]
  set east_x [expr {($array_ux + $core_ux) / 2}]
  set band_points {}
  set count [expr {int(floor(($core_ux - $core_lx) / $spare_step))}]
  set step [expr {($core_ux - $core_lx) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$core_lx + ($i + 0.5) * $step}]
    lappend band_points [list $x $south_y] [list $x $north_y]
  }
  set count [expr {max(1, int(round(($array_uy - $row_y(0)) / $spare_step)))}]
  set step [expr {($array_uy - $row_y(0)) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$row_y(0) + ($i + 0.5) * $step}]
    lappend band_points [list $west_x $y] [list $east_x $y]
  }
  foreach point $band_points {
    lassign $point px py
    set near {}
    foreach cell $logic {
      lassign $cell x y
      if {hypot($x - $px, $y - $py) <= $spare_step / 2} {
        lappend near $cell
      }
    }
    if {[llength $near] >= $spare_min_cells} {
      lassign [spare_nearest $near $px $py] x y
      lappend points [list $x $y band]
    }
  }
  # Channels
  set middle_y [expr {$row_y(0) + $lane_height + ($row_y(1) - $row_y(0) - $lane_height) / 2}]
  set count [expr {int(round(($array_ux - $column_x(0)) / $spare_step))}]
  set step [expr {($array_ux - $column_x(0)) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend points [list [expr {$column_x(0) + ($i + 0.5) * $step}] $middle_y channel]
  }
  for {set c 1} {$c < 4} {incr c} {
    set x [expr {($column_x([expr {$c - 1}]) + $lane_width + $column_x($c)) / 2}]
    foreach r {0 1} {
      lappend points [list $x [expr {$row_y($r) + $lane_height / 2}] channel]
    }
  }
}

# Named units
foreach prefix $spare_units {
  set cells {}
  foreach cell $logic {
    if {[string match ${prefix}* [lindex $cell 2]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 973 "unit $prefix has no logic cells"
  }
  lassign [spare_centroid $cells] x y
  lassign [spare_nearest $cells $x $y] x y
  if {[spare_distance $points $x $y] > $spare_unit} {
    lappend points [list $x $y unit]
  }
}

# Coverage
while 1 {
  set uncovered {}
  foreach cell $logic {
    lassign $cell x y
    if {[spare_distance $points $x $y] > $spare_reach} {
      lappend uncovered $cell
    }
  }
  if {[llength $uncovered] == 0} {
    break
  }
  lassign [lindex [lsort -real -index 0 $uncovered] 0] x0 y0
  set around {}
  foreach cell $uncovered {
    lassign $cell x y
    if {hypot($x - $x0, $y - $y0) <= $spare_reach} {
      lappend around $cell
    }
  }
  lassign [spare_centroid $around] x y
  lassign [spare_nearest $around $x $y] x y
  lappend points [list $x $y reach]
}

# Clusters
set site_h [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster 0
set spare_cells 0
set spare_area 0
set report {}
set untouchable {}
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
  lassign $point px py source
  set name [format "spare_%03d" $cluster]
  set members {}
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $tie_net
  lappend untouchable $tie
  lappend members $tie
  set index 0
  foreach {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$spare_vt] ${name}_$kind]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {![[$inst getMaster] isSequential]} {
      lappend untouchable $inst
    }
    lappend members $inst
    incr index
  }
  lappend untouchable $tie_net
  # The cluster's cells start in a small block around its point, four to a row.
  set slot 0
  foreach inst $members {
    set x [expr {round(($px + ($slot % 4 - 2) * 0.6) * $dbu)}]
    set y [expr {round($py * $dbu) + ($slot / 4 - 2) * $site_h}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr slot
    incr spare_cells
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  }
  lappend report [format "%s %s %.2f %.2f" $name $source $px $py]
  incr cluster
}

# Reach over the logic cells at this stage
set worst 0.0
foreach cell $logic {
  lassign $cell x y
  set worst [expr {max($worst, [spare_distance $points $x $y])}]
}

# Utilization added: spare area over the core area outside the macros (SRAMs in the lane, lanes at the top)
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  }
}
foreach line $report {
  utl::report "spare cluster $line"
}
utl::report [format "spares: %d clusters, %d cells (%.2f%% of %d logic cells), %.1f um2, utilization +%.2f%% of the core outside macros; farthest logic cell %.1f um from a cluster" \
  $cluster $spare_cells [expr {100.0 * $spare_cells / [llength $logic]}] [llength $logic] $spare_area \
  [expr {100.0 * $spare_area / $free_area}] $worst]

# Supply pins first: global_connect skips a dont_touch cell, and a dont_touch net takes no new connection.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
