# Clock trunk to the lanes and to one tap for each band, ahead of the tree builder

source [file join [file dirname [info script]] floorplan.tcl]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx8_ASAP7_75t_L]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer centred at x y (um), fed from a net, driving a new clock net. The net is named clknet_
# and the rest of the buffer's name, because the SPEF reader drops the wire of a net that shares its
# name with an instance.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [regsub {^clk_} $name clknet_]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# Lanes off the net
# The tree builder would hang the eight lanes on a macro tree of its own and clock them apart from
# the top's registers, so their pins wait for the trunk, and the post hook connects them. ORFS
# sources hooks inside a procedure, so the list of lanes is global.
set block [ord::get_db_block]
set ::lane_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "racc_lane"} {
    [$inst findITerm clk] disconnect
    lappend ::lane_clock_pins [$inst getName]
  }
}
if {[llength $::lane_clock_pins] != 8} {
  utl::error FLW 960 "found [llength $::lane_clock_pins] lane clock pins, expected 8"
}

# Trunk
# East along the south band to the x-centre of the lane clock pins, north on M7 over the lane in
# between to the middle channel, then an H-tree along the middle channel to a buffer beside each
# column, which drives the clock pins of its two lanes.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set centre_x [expr {($column_x(0) + $column_x(1) + $column_x(2) + $column_x(3)) / 4}]
set middle_y [expr {$row_y(0) + $lane_height + ($row_y(1) - $row_y(0) - $lane_height) / 2}]
set south_y [expr {$core_ly + 0.6}]

set root_net [clock_buffer clk_trunk_root $trunk_master [expr {$port_x + 1.0}] [expr {$core_ly + 0.6}] \
  [$clock_port getNet]]
set south_net [clock_buffer clk_trunk_south $trunk_master [expr {($port_x + $centre_x) / 2}] $south_y $root_net]
set riser_net [clock_buffer clk_trunk_riser $trunk_master $centre_x $south_y $south_net]
set centre_net [clock_buffer clk_trunk_centre $trunk_master $centre_x $middle_y $riser_net]
set half_x(0) [expr {($column_x(0) + $column_x(1)) / 2}]
set half_x(1) [expr {($column_x(2) + $column_x(3)) / 2}]
set half_net(0) [clock_buffer clk_trunk_west $trunk_master $half_x(0) $middle_y $centre_net]
set half_net(1) [clock_buffer clk_trunk_east $trunk_master $half_x(1) $middle_y $centre_net]

# Each column buffer stands in the middle channel (the west band for column 0) just west of its
# column and drives the clock pins of both of its lanes.
for {set c 0} {$c < 4} {incr c} {
  clock_buffer clk_trunk_column$c $branch_master [expr {$column_x($c) - 3.0}] $middle_y $half_net([expr {$c / 2}])
}

# Band taps
# The north and south bands, the west band and the channels get a tree each. A tap buffer stands
# beside a trunk buffer and keeps the wire to its band off the trunk. Every tap is fed as early as
# its band allows, and the post hook puts a delay chain ahead of it to bring its registers to the
# lane registers' arrival. The east band holds the port registers of the lane chains, fed from the
# riser, where the trunk turns north.
set tap(west) [list $root_net [expr {$port_x + 1.0}] [expr {$south_y + 0.6}]]
set tap(south) [list $root_net [expr {($port_x + $centre_x) / 2}] [expr {$south_y + 0.6}]]
set tap(north) [list $riser_net [expr {$centre_x + 2.0}] $middle_y]
set tap(channel) [list $centre_net $centre_x [expr {$middle_y - 1.0}]]
set tap(east) [list $riser_net [expr {$centre_x + 2.0}] [expr {$south_y + 0.6}]]
# The tree builder moves the driver of each clock net to its sinks, so the tap drives a band root
# buffer that is free to move, and the tap itself stays by the trunk. The east band's root lands
# about 420 um from its tap, where one BUFx8 gave a 451 ps slew at global route, so that wire gets
# two repeaters along the south band.
set east_x [expr {$array_ux + $east_band / 2}]
foreach band {west south north channel east} {
  lassign $tap($band) feed x y
  set net [clock_buffer clk_tap_$band $tap_master $x $y $feed]
  if {$band eq "east"} {
    set net [clock_buffer clk_tap_east_repeater_1 $tap_master [expr {($x + $east_x) / 2}] $y $net]
    set x $east_x
    set net [clock_buffer clk_tap_east_repeater_2 $tap_master $x $y $net]
  }
  set tap_net($band) [clock_buffer clk_band_$band $tap_master $x $y $net]
}

# Each sink on the port net goes to the tap of the band that holds it
proc band_of {x y edges} {
  lassign $edges west south north east
  if {$y < $south} {
    return south
  } elseif {$y > $north} {
    return north
  } elseif {$x < $west} {
    return west
  } elseif {$x > $east} {
    return east
  }
  return channel
}
set array_edges [list $column_x(0) $row_y(0) $array_uy $array_ux]
set moved {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clk_trunk_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set band [band_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $array_edges]
  $iterm disconnect
  $iterm connect $tap_net($band)
  dict incr moved $band
}
utl::info FLW 961 "clk sinks moved to the band taps: $moved"

# Clocks for the tree builder
# Left to itself the tree builder buffers every trunk net again, and with -clk_nets it would not
# balance the gated branches. So for this step alone each tap is the source of a clock of its own,
# and the trunk lies outside every clock. The post hook reads the SDC again.
delete_clock -all
foreach band {west south north channel east} {
  create_clock -name clk_band_$band -period 941 [get_pins clk_band_$band/Y]
}
create_clock -name cfg_clk -period 1882 [get_ports cfg_clk]
