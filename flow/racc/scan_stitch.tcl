# Top scan chains: clk flops spread over the 32 lane chains, cfg_clk flops on chains 32 to 35

# ORFS sources this inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set ::scan_dbu [$block getDbUnitsPerMicron]
set ::scan_die_width [[$block getDieArea] xMax]
set ::scan_die_height [[$block getDieArea] yMax]
array unset ::lane_register
array unset ::port_flop

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set next [$driver findITerm $input]
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

# Position along the die edge, counterclockwise from the southeast corner, and depth from that edge.
# The bands form a ring, so this walks each band from end to end.
proc ring_position {x y} {
  set die_width $::scan_die_width
  set die_height $::scan_die_height
  set to_edge [list [expr {$die_width - $x}] east [expr {$die_height - $y}] north $x west $y south]
  set depth [lindex [lsort -integer -stride 2 -index 0 $to_edge] 0]
  switch [lindex [lsort -integer -stride 2 -index 0 $to_edge] 1] {
    east {set along $y}
    north {set along [expr {$die_height + $die_width - $x}]}
    west {set along [expr {2 * $die_height + $die_width - $y}]}
    south {set along [expr {2 * $die_height + $die_width + $x}]}
  }
  return [list $along $depth]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Flops by domain
# The port registers of the lane chains (lane_scan_in and lane_scan_out_q) stand at both ends of
# the lanes' own chains. Their scan input takes the same net as their data input, so that they pass
# the chain in either mode. lane_scan_in takes the top flops of its chain instead, further below.
set clk_flops {}
set cfg_flops {}
set port_registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^lane_scan_(in|out_q)\W+(\d+)} [$inst getName] -> kind chain]} {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    set ::lane_register($kind,$chain) $inst
    incr port_registers
    continue
  }
  lassign [centre $inst] x y
  switch [clock_port [$inst findITerm CLK]] {
    clk {lappend clk_flops [list $inst {*}[ring_position $x $y]]}
    cfg_clk {lappend cfg_flops [list $inst {*}[ring_position $x $y]]}
    default {utl::error FLW 951 "[$inst getName] is clocked by neither clk nor cfg_clk"}
  }
}
if {$port_registers != 64} {
  utl::error FLW 954 "found $port_registers port registers of the lane chains, expected 64"
}

# Every scan port meets a buffer of its own beside its pin, as the functional ports got one from
# the placer
proc buffer_port {port outer inner name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  set pin [$port getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setPlacementStatus PLACED
}

# Order along the ring. The flops behind one clock gate stay together, because after the tree only
# a hop between two branches can be short of hold. The groups go by their centre in 10 um steps
# along the ring that alternate inward and outward, and each group takes its flops nearest first
# from where the group before it ended.
proc ring_order {flops} {
  set step [expr {10 * $::scan_dbu}]
  set groups {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set clock_net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set group [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] ? [$clock_net getName] : [$inst getName]}]
    dict lappend groups $group [list $inst {*}[centre $inst] [lindex $flop 1]]
  }

  set placed_groups {}
  dict for {group members} $groups {
    set x_sum 0
    set y_sum 0
    foreach member $members {
      set x_sum [expr {$x_sum + [lindex $member 1]}]
      set y_sum [expr {$y_sum + [lindex $member 2]}]
    }
    set count [llength $members]
    lassign [ring_position [expr {$x_sum / $count}] [expr {$y_sum / $count}]] along depth
    set bin [expr {$along / $step}]
    lappend placed_groups [list $bin [expr {$bin % 2 ? -$depth : $depth}] [lsort -integer -index 3 $members]]
  }
  set placed_groups [lsort -integer -index 1 $placed_groups]
  set placed_groups [lsort -integer -index 0 $placed_groups]

  set names {}
  set x ""
  foreach group $placed_groups {
    set left [lindex $group 2]
    while {[llength $left]} {
      set nearest 0
      if {$x ne ""} {
        set best ""
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [lindex $left $index] inst member_x member_y
          set hop [expr {abs($member_x - $x) + abs($member_y - $y)}]
          if {$best eq "" || $hop < $best} {
            set best $hop
            set nearest $index
          }
        }
      }
      lassign [lindex $left $nearest] inst x y
      lappend names $inst
      set left [lreplace $left $nearest $nearest]
    }
  }
  return $names
}

# A synchronizer's first stage goes right before its second stage, so that it never ends a chain
# and its output reaches no other flop.
proc keep_synchronizers {flops} {
  foreach inst $flops {
    if {[regexp {^(.*u_(clk|cfg)_sync.)first_stage} [$inst getName] -> prefix]} {
      set first($prefix) $inst
    }
  }
  set ordered {}
  foreach inst $flops {
    if {[regexp {^(.*u_(clk|cfg)_sync.)first_stage} [$inst getName]]} {
      continue
    }
    if {[regexp {^(.*u_(clk|cfg)_sync.)sync_out} [$inst getName] -> prefix] && [info exists first($prefix)]} {
      lappend ordered $first($prefix)
      unset first($prefix)
    }
    lappend ordered $inst
  }
  if {[array size first]} {
    utl::error FLW 952 "synchronizer first stages without a second: [array names first]"
  }
  return $ordered
}

# Equal consecutive pieces of an order, never cut right after a synchronizer's first stage
proc split_order {order count} {
  set total [llength $order]
  set pieces {}
  set piece {}
  set taken 0
  foreach inst $order {
    lappend piece $inst
    incr taken
    if {[llength $pieces] < $count - 1 && $taken >= ([llength $pieces] + 1) * $total / $count
        && ![string match *first_stage* [$inst getName]]} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend pieces $piece
  return $pieces
}

# Port flops
# Each lane chain meets its port on the free clk flop nearest to it, the nearest pairs first. The
# port path then stays short, as it has only 60% of a clk period in functional mode, and the long
# hop out to the chain's piece of the ring is a register path of a whole period.
for {set chain 0} {$chain < 32} {incr chain} {
  set scan_port($chain) [$block findBTerm "scan_in\[$chain\]"]
}
set pairs {}
foreach flop $clk_flops {
  set inst [lindex $flop 0]
  if {[regexp {u_(clk|cfg)_sync} [$inst getName]]} {
    continue
  }
  for {set chain 0} {$chain < 32} {incr chain} {
    lappend pairs [list [distance $scan_port($chain) $inst] $chain $inst]
  }
}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair hop chain inst
  if {![info exists ::port_flop($chain)] && ![info exists paired($inst)]} {
    set ::port_flop($chain) $inst
    set paired($inst) 1
  }
}
set clk_flops [lmap flop $clk_flops {
  if {[info exists paired([lindex $flop 0])]} {
    continue
  }
  set flop
}]

set clk_pieces [split_order [keep_synchronizers [ring_order $clk_flops]] 32]
set cfg_pieces [split_order [keep_synchronizers [ring_order $cfg_flops]] 4]

# Way through a piece from one object to another, the shorter of its two directions
proc piece_route {piece from to} {
  set forward [expr {[distance $from [lindex $piece 0]] + [distance [lindex $piece end] $to]}]
  set backward [expr {[distance $from [lindex $piece end]] + [distance [lindex $piece 0] $to]}]
  if {$forward <= $backward} {
    return [list $forward 0]
  }
  return [list $backward 1]
}

# A lane chain takes its piece between its port flop and lane_scan_in. After lane_scan_out_q it
# would save no wire, as both port registers stand beside the port pair, and scan_out would no
# longer follow the lane in functional mode. A cfg_clk chain runs from port to port.
proc chain_route {piece chain} {
  set block [ord::get_db_block]
  if {$chain >= 32} {
    return [piece_route $piece [$block findBTerm "scan_in\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"]]
  }
  return [piece_route $piece $::port_flop($chain) $::lane_register(in,$chain)]
}

# Pieces to chains, the farthest piece first, each to the free chain that reaches it with the
# least wire
proc assign_pieces {pieces chains} {
  set routes {}
  set farthest {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    set closest ""
    foreach chain $chains {
      set route [chain_route [lindex $pieces $index] $chain]
      dict set routes $index $chain $route
      if {$closest eq "" || [lindex $route 0] < $closest} {
        set closest [lindex $route 0]
      }
    }
    lappend farthest [list $index $closest]
  }
  set free $chains
  set assigned {}
  foreach entry [lsort -integer -decreasing -index 1 $farthest] {
    set index [lindex $entry 0]
    set best ""
    foreach chain $free {
      set cost [lindex [dict get $routes $index $chain] 0]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set pick $chain
      }
    }
    set free [lsearch -all -inline -not -exact $free $pick]
    set piece [lindex $pieces $index]
    if {[lindex [dict get $routes $index $pick] 1]} {
      set piece [keep_synchronizers [lreverse $piece]]
    }
    if {$pick < 32} {
      set piece [list $::port_flop($pick) {*}$piece]
    }
    dict set assigned $pick $piece
  }
  return $assigned
}

set lane_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend lane_chains $chain
}
set chains [assign_pieces $clk_pieces $lane_chains]
set chains [dict merge $chains [assign_pieces $cfg_pieces {32 33 34 35}]]

# Stitch a piece behind a net, and return the net of its last flop
proc stitch_piece {chain previous flops} {
  set block [ord::get_db_block]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  if {[regexp {first_stage} [[lindex $flops end] getName]]} {
    utl::error FLW 953 "the top flops of chain $chain end on a synchronizer first stage"
  }
  return $previous
}

# Manhattan length of the hops from one object to the next
proc hop_length {objects} {
  set length 0
  for {set index 1} {$index < [llength $objects]} {incr index} {
    incr length [distance [lindex $objects [expr {$index - 1}]] [lindex $objects $index]]
  }
  return $length
}

set lengths {}
set wire 0
set port_hops {}
dict for {chain flops} [lsort -stride 2 -integer -index 0 $chains] {
  set port_in [$block findBTerm "scan_in\[$chain\]"]

  # Lane chain: scan_in also feeds lane_scan_in, which takes the top flops' output in shift
  if {$chain < 32} {
    set inner [odb::dbNet_create $block "scan_chain_${chain}_in"]
    buffer_port $port_in [$port_in getNet] $inner scan_in_${chain}_buffer
    set last [stitch_piece $chain $inner $flops]
    [$::lane_register(in,$chain) findITerm SI] connect $last
    set wire [expr {$wire + [hop_length [list $port_in {*}$flops $::lane_register(in,$chain)]]}]
    lappend port_hops [distance $port_in [lindex $flops 0]]
    lappend lengths $chain:[llength $flops]
    continue
  }

  # Chain of the top alone
  set outer [$port_in getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $outer
  }
  set inner [odb::dbNet_create $block "scan_chain_${chain}_in"]
  buffer_port $port_in $outer $inner scan_in_${chain}_buffer
  set last [stitch_piece $chain $inner $flops]

  # scan_out is tied low in the RTL. The tie cell goes and the port's buffer takes the last flop's output.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port_out getNet]
  $port_out disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set outer [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $port_out connect $outer
  buffer_port $port_out $last $outer scan_out_${chain}_buffer
  set wire [expr {$wire + [hop_length [list $port_in {*}$flops $port_out]]}]
  lappend lengths $chain:[llength $flops]
}
utl::info FLW 950 "stitched the top flops into the scan chains (chain:top flops): $lengths"
utl::info FLW 948 "top scan hops between ports, top flops and lane port registers: [format %.0f [expr {double($wire) / $::scan_dbu}]] um,\
  longest from a port of a lane chain [format %.0f [expr {double([tcl::mathfunc::max {*}$port_hops]) / $::scan_dbu}]] um"

# Supply pins of the cells that this stage added
global_connect
