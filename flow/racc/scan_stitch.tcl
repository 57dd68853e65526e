# Top scan chains: clk flops on chains 32 to 34, cfg_clk flops on chain 35, stitched by location

# The lane chains 0 to 31 run from their port register to the lane and back in the netlist.
# ORFS sources this inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set ::scan_dbu [$block getDbUnitsPerMicron]
set ::scan_die_width [[$block getDieArea] xMax]
set ::scan_die_height [[$block getDieArea] yMax]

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

# Flops by domain
# The port registers of the lane chains (lane_scan_in and lane_scan_out_q) are stages of the lane
# chains, not of the top's own: their scan input takes the same net as their data input, so that
# they pass the chain in either mode.
set clk_flops {}
set cfg_flops {}
set port_registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^lane_scan_(in|out_q)\W} [$inst getName]]} {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr port_registers
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [clock_port [$inst findITerm CLK]] {
    clk {lappend clk_flops [list $inst {*}[ring_position $x $y]]}
    cfg_clk {lappend cfg_flops [list $inst {*}[ring_position $x $y]]}
    default {utl::error FLW 951 "[$inst getName] is clocked by neither clk nor cfg_clk"}
  }
}

# Every scan port of the top's own chains meets a buffer of its own beside its pin, as the functional
# ports got one from the placer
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

# Order along the ring. The flops behind one clock gate stay together, in 5 um steps along the ring
# that alternate inward and outward, because after the tree only a hop between two branches can be
# short of hold. Each gate's group takes the ring position of its first flop.
proc ring_order {flops} {
  set step [expr {5 * $::scan_dbu}]
  set groups {}
  foreach flop $flops {
    lassign $flop inst along depth
    set clock_net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set group [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] ? [$clock_net getName] : [$inst getName]}]
    set bin [expr {$along / $step}]
    dict lappend groups $group [list $inst $along $bin [expr {$bin % 2 ? -$depth : $depth}]]
  }
  set ordered_groups {}
  dict for {group members} $groups {
    set members [lsort -integer -index 3 $members]
    set members [lsort -integer -index 2 $members]
    lappend ordered_groups [list [lindex $members 0 1] $members]
  }
  set names {}
  foreach group [lsort -integer -index 0 $ordered_groups] {
    foreach member [lindex $group 1] {
      lappend names [lindex $member 0]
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

set clk_order [keep_synchronizers [ring_order $clk_flops]]
set cfg_order [keep_synchronizers [ring_order $cfg_flops]]

# Chains 32 to 34 take equal consecutive pieces of the clk ring
set clk_count [llength $clk_order]
set chains {}
for {set piece 0} {$piece < 3} {incr piece} {
  set from [expr {$piece * $clk_count / 3}]
  set to [expr {($piece + 1) * $clk_count / 3 - 1}]
  lappend chains [expr {32 + $piece}] [lrange $clk_order $from $to]
}
lappend chains 35 $cfg_order

set lengths {}
foreach {chain flops} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set outer [$port getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $outer
  }
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  buffer_port $port $outer $previous scan_in_${chain}_buffer
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out is tied low in the RTL. The tie cell goes and the port's buffer takes the last flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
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
  $port connect $outer
  buffer_port $port $previous $outer scan_out_${chain}_buffer
  if {[regexp {first_stage} [[lindex $flops end] getName]]} {
    utl::error FLW 953 "chain $chain ends on a synchronizer first stage"
  }
  lappend lengths $chain:[llength $flops]
}
utl::info FLW 950 "stitched the top scan chains: $lengths"
if {$port_registers != 64} {
  utl::error FLW 954 "found $port_registers port registers of the lane chains, expected 64"
}
utl::info FLW 957 "$port_registers port registers of the lane chains pass their data input in shift"

# Supply pins of the cells that this stage added
global_connect
