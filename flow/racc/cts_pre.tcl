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
# East along the south band to the channel between columns 1 and 2, north up that channel to the
# middle channel, then an H-tree along the middle channel from the x-centre of the lane clock pins
# to a buffer beside each column, which drives the clock pins of its two lanes. The global router
# kept clock wires off M7 over the lanes, where the lanes' operand and drain wires cross, and took
# a riser drawn over a lane up this channel anyway.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set centre_x [expr {($column_x(0) + $column_x(1) + $column_x(2) + $column_x(3)) / 4}]
set channel_x [expr {$column_x(1) + $lane_width + $channel / 2}]
set middle_y [expr {$row_y(0) + $lane_height + ($row_y(1) - $row_y(0) - $lane_height) / 2}]
set south_y [expr {$core_ly + 0.6}]

set root_net [clock_buffer clk_trunk_root $trunk_master [expr {$port_x + 1.0}] [expr {$core_ly + 0.6}] \
  [$clock_port getNet]]
set south_net [clock_buffer clk_trunk_south $trunk_master [expr {($port_x + $channel_x) / 2}] $south_y $root_net]
set riser_net [clock_buffer clk_trunk_riser $trunk_master $channel_x $south_y $south_net]
set channel_net [clock_buffer clk_trunk_channel $trunk_master $channel_x $middle_y $riser_net]
set centre_net [clock_buffer clk_trunk_centre $trunk_master $centre_x $middle_y $channel_net]
set half_x(0) [expr {($column_x(0) + $column_x(1)) / 2}]
set half_x(1) [expr {($column_x(2) + $column_x(3)) / 2}]
set half_net(0) [clock_buffer clk_trunk_west $trunk_master $half_x(0) $middle_y $centre_net]
set half_net(1) [clock_buffer clk_trunk_east $trunk_master $half_x(1) $middle_y $centre_net]

# Each column buffer stands in the middle channel (the west band for column 0) just west of its
# column and drives the clock pins of both of its lanes.
for {set c 0} {$c < 4} {incr c} {
  clock_buffer clk_trunk_column$c $branch_master [expr {$column_x($c) - 3.0}] $middle_y $half_net([expr {$c / 2}])
}

# Band spines
# The north and south bands get a designed tree in place of one tree each from the tree builder,
# whose band roots stood up to 260 um from their registers and drifted by up to 120 ps between the
# tree's estimate and the routed clock in run top-r3. Each spine runs along its band's middle on M6
# as a binary tree from the band's centre, so every leaf tap sees the same wire and the same number
# of buffers, and each tap's registers lie within half a tap pitch of it. The south spine hangs on
# the foot of the riser, and the north spine on its head, with a feed up the same channel. The root
# and the first level drive 130 um of wire each and are the largest buffers.
set spine_master [$db findMaster BUFx16f_ASAP7_75t_L]
set spine_root_master [$db findMaster BUFx24_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
set spine_levels 3
set spine_x [expr {($core_lx + $core_ux) / 2}]
set spine_pitch [expr {($core_ux - $core_lx) / (1 << $spine_levels)}]
set spine_y(south) [expr {($core_ly + $row_y(0)) / 2}]
set spine_y(north) [expr {($array_uy + $core_uy) / 2}]
set feed(south) $riser_net
set feed(north) $channel_net

set ::spine_nets {}
foreach band {south north} {
  set level_nets [list [clock_buffer clk_spine_${band}_root $spine_root_master $spine_x $spine_y($band) $feed($band)]]
  lappend ::spine_nets [lindex $level_nets 0]
  for {set level 1} {$level <= $spine_levels} {incr level} {
    set span [expr {$spine_pitch * (1 << ($spine_levels - $level))}]
    set next {}
    for {set index 0} {$index < (1 << $level)} {incr index} {
      set x [expr {$core_lx + $span * ($index + 0.5)}]
      set parent [lindex $level_nets [expr {$index / 2}]]
      if {$level == $spine_levels} {
        set net [clock_buffer clk_band_${band}_$index $leaf_master $x $spine_y($band) $parent]
        set tap_net(${band}_$index) $net
      } else {
        set master [expr {$level == 1 ? $spine_root_master : $spine_master}]
        set net [clock_buffer clk_spine_${band}_${level}_$index $master $x $spine_y($band) $parent]
        lappend ::spine_nets $net
      }
      lappend next $net
    }
    set level_nets $next
  }
}
set ::spine_taps [lsort [array names tap_net]]

# Small bands
# The west band, the channels and the east band hold about 60 registers each and keep a tap of
# their own beside the trunk. The east band's root lands about 420 um from its tap, so that wire
# gets two repeaters along the south band.
set tap(west) [list $root_net [expr {$port_x + 1.0}] [expr {$south_y + 0.6}]]
set tap(channel) [list $channel_net [expr {$channel_x + 2.0}] [expr {$middle_y - 1.0}]]
set tap(east) [list $riser_net [expr {$channel_x + 2.0}] [expr {$south_y + 0.6}]]
set east_x [expr {$array_ux + $east_band / 2}]
foreach band {west channel east} {
  lassign $tap($band) feed_net x y
  set net [clock_buffer clk_tap_$band $tap_master $x $y $feed_net]
  if {$band eq "east"} {
    set net [clock_buffer clk_tap_east_repeater_1 $tap_master [expr {($x + $east_x) / 2}] $y $net]
    set x $east_x
    set net [clock_buffer clk_tap_east_repeater_2 $tap_master $x $y $net]
  }
  set tap_net($band) [clock_buffer clk_band_$band $tap_master $x $y $net]
}
set ::small_taps {west channel east}

# Clock gates split by place
# A gate whose registers spread over more than one spine tap gets a copy for each further group,
# with the same clock and enables, beside that group's registers. The operand registers of the
# row-0 lanes spread over 200 um between the crossbar and their lanes, and behind one gate their
# furthest register saw a 465 ps clock slew in run top-r3.
proc centre_of_iterms {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
set group_size [expr {round($spine_pitch * $dbu)}]
set copies 0
foreach iterm [[$clock_port getNet] getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  array unset group
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal]} {
      lassign [centre_of_iterms [list $sink]] x y
      lappend group([expr {$x / $group_size}],[expr {$y / $group_size}]) $sink
    }
  }
  set keys [lsort [array names group]]
  foreach key [lrange $keys 1 end] {
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
    set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $group($key) {
      $sink disconnect
      $sink connect $net
    }
    lassign [centre_of_iterms $group($key)] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  if {[llength $keys] > 1} {
    $gate setLocation {*}[centre_of_iterms $group([lindex $keys 0])]
  }
}
utl::info FLW 962 "$copies clock gate copies for registers far from their gate"

# Sinks to taps
# A sink in the north or south band goes to the spine tap above or below it, any other to the tap of
# the band or channel that holds it. A spine tap with no sinks is taken out.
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
set taps_last [expr {(1 << $spine_levels) - 1}]
set moved {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [regexp {^clk_(trunk|feed|spine)_} [$inst getName]]} {
    continue
  }
  lassign [centre_of_iterms [list $iterm]] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set sink_tap [band_of $x $y $array_edges]
  if {$sink_tap in {south north}} {
    set index [expr {min($taps_last, max(0, int(($x - $core_lx) / $spine_pitch)))}]
    set sink_tap ${sink_tap}_$index
  }
  $iterm disconnect
  $iterm connect $tap_net($sink_tap)
  dict incr moved $sink_tap
}
utl::info FLW 961 "clk sinks moved to the taps: $moved"

foreach spine_tap $::spine_taps {
  if {![dict exists $moved $spine_tap]} {
    set inst [$block findInst clk_band_$spine_tap]
    odb::dbNet_destroy [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    set ::spine_taps [lsearch -all -inline -not -exact $::spine_taps $spine_tap]
  }
}

# Spine and trunk wires at double spacing on M6 and M7
# A doubled width broke the Rect Only rule on M5 at 240 places in run top-r6's detailed route, and
# on M6 and M7 the deck forbids a wrong-way jog whose width is an even multiple of the minimum
# (M6.W.3 and M7.W.3, 16 markers in the windows that run top-r6's sign-off sampled).
create_ndr -name clock_spine -spacing {M6:M7 *2}
foreach net [concat $::spine_nets [list $root_net $south_net $riser_net $channel_net $centre_net $half_net(0) $half_net(1)]] {
  assign_ndr -ndr clock_spine -net [$net getName]
}

# Clocks for the tree builder
# Left to itself the tree builder buffers every trunk net again, and with -clk_nets it would not
# balance the gated branches. So for this step alone each tap is the source of a clock of its own,
# and the trunk lies outside every clock. The post hook reads the SDC again.
delete_clock -all
foreach name [concat $::spine_taps $::small_taps] {
  create_clock -name clk_band_$name -period 941 [get_pins clk_band_$name/Y]
}
create_clock -name cfg_clk -period 1882 [get_ports cfg_clk]
