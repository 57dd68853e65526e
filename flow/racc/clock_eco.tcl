# Clock ECO of the routed top: both clocks brought into the window on the routed extraction
#
# The flow balances the tree on global-route estimates, which read the clock wires on M6 and M7 at
# their double spacing too slow: on run top-r8 the taps stood 525 to 599 ps at global route, and the
# same tree extracted after detailed routing reached the top clk registers in 462 to 542 ps and the
# lane pins in 294 to 306 ps. The cfg_clk tree, whose wires are short and whose port chain is all
# cells, moved far less (482 to 618 ps), and 45 of its registers hang 80 um from their leaf behind
# repair buffers (wire*) and twins. The window is 500 to 590 ps for every top register of both
# clocks, with at most 595 ps of insertion and 100 ps of skew over every sink, lanes included.
# Arrivals are read as the flat clock check reads them, with the SDC's late derate of 1.05 and
# without the generator offset, and each edit updates an estimate of the arrivals behind it:
#
# - Shift: a chain of BUFx4 (about 26 ps each) at the clk port brings the earliest top register to
#   504 ps, as far as the lane pins may wait (364 ps, inside their 370 ps budget).
# - Hoist: a late branch (after 576 ps; a buffer or a clock gate, never a register, whose clock pin
#   would then see the slow slew of a net that feeds buffers) moves from the output of the tree
#   buffer that drives it to that buffer's input, which takes the branch one buffer earlier. The
#   buffer must be one of the tree builder's (clkbuf_*, delaybuf_*); the trunk, the spines, the taps
#   and their chains are never bypassed. The topmost branch that can move is taken, so a whole late
#   subtree moves at once, and only if its earliest register stays at or after 504 ps.
# - Reattach: a register still late whose leaf is far moves to the nearest leaf of the same clock
#   behind the same clock gates (ungated if it is), whose registers arrive inside the window.
# - New leaf: registers still late, with no such leaf near, get a leaf buffer of their own in their
#   middle, fed from a net of the same tree that reaches its loads between 494 and 519 ps.
# - Delay: the topmost branch whose registers all come before 504 ps gets a short chain in front of
#   it, if its latest register stays before 573 ps.
# - cfg_clk's chain at its port is lengthened or shortened to centre its registers in the window.
# - A tree buffer left without loads goes.
#
# The changed clock nets lose their wires and take an incremental global route (eco_clock.tcl).

source [file join [file dirname [info script]] clock_procs.tcl]

# The late end leaves about 5 ps below the window's for the patch session's clock buffers, which come
# after this.
set ::clock_eco(early) 504.0
set ::clock_eco(late) 576.0
set ::clock_eco(lane_pins) 364.0
set ::clock_eco(reach) 40.0
set ::clock_eco(added_loads) 4

# Clock tree of one port: parent and input pin of every buffer, gate and register below it
proc clock_eco_tree {block port} {
  set tree [dict create]
  set pending [list [list [[$block findBTerm $port] getNet] {} {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parent gates
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set tree $name [list sink $parent $iterm $gates]
        }
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set is_gate [string match ICG* $master]
        set input [$inst findITerm [expr {$is_gate ? "CLK" : "A"}]]
        if {$iterm ne $input} {
          continue
        }
        dict set tree $name [list [expr {$is_gate ? "gate" : "buffer"}] $parent $iterm $gates]
        set output [[$inst findITerm [expr {$is_gate ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $name [expr {$is_gate ? [concat $gates [list $name]] : $gates}]]
        }
      }
    }
  }
  return $tree
}

# A buffer that a branch may bypass: one the tree builder placed
proc clock_eco_bypassable {name} {
  return [expr {[regexp {^clkbuf_} $name] || [regexp {(^|/)delaybuf_} $name]}]
}

proc clock_eco_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_eco_distance {a b} {
  lassign [clock_eco_centre $a] ax ay
  lassign [clock_eco_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Arrival of every register of both clocks, as the flat clock check reads it
proc clock_eco_arrivals {block trees} {
  set arrival [dict create]
  sta::worst_slack_cmd max
  foreach tree $trees {
    dict for {name node} $tree {
      if {[lindex $node 0] eq "sink"} {
        dict set arrival $name [clock_arrival [get_pins $name/CLK]]
      }
    }
  }
  return $arrival
}

proc clock_eco_summary {label trees arrival} {
  foreach clock {clk cfg_clk} tree $trees {
    set values {}
    dict for {name node} $tree {
      if {[lindex $node 0] eq "sink"} {
        lappend values [dict get $arrival $name]
      }
    }
    set late 0
    foreach value $values {
      if {$value > $::clock_eco(late)} {
        incr late
      }
    }
    utl::report [format "ECO clock %s %s: %d top registers, %.1f to %.1f ps, %d after %.0f ps" $label $clock \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $late $::clock_eco(late)]
  }
}

# Registers below each branch
proc clock_eco_subtrees {tree} {
  set below [dict create]
  dict for {name node} $tree {
    if {[lindex $node 0] ne "sink"} {
      continue
    }
    set parent [lindex $node 1]
    while {$parent ne ""} {
      dict lappend below $parent $name
      set parent [lindex [dict get $tree $parent] 1]
    }
  }
  return $below
}

# Arrival at the clock input of every buffer and gate, measured once before any change. A branch that
# moves takes the input arrival of the buffer that it bypassed.
proc clock_eco_input_arrivals {trees} {
  set inputs [dict create]
  sta::worst_slack_cmd max
  foreach tree $trees {
    dict for {name node} $tree {
      if {[lindex $node 0] ne "sink"} {
        dict set inputs $name [clock_arrival [get_pins $name/[[[lindex $node 2] getMTerm] getName]]]
      }
    }
  }
  return $inputs
}

# One round of hoists over one clock's tree, with arrivals estimated from the last measure
proc clock_eco_hoist {block tree estimate_name inputs_name} {
  upvar $estimate_name estimate
  upvar $inputs_name inputs
  set below [clock_eco_subtrees $tree]
  set moved [dict create]
  set added [dict create]
  set hoists 0
  set late {}
  dict for {name node} $tree {
    if {[lindex $node 0] eq "sink" && [dict get $estimate $name] > $::clock_eco(late)} {
      lappend late [list $name [dict get $estimate $name]]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $late] {
    set sink [lindex $entry 0]
    if {[dict exists $moved $sink]} {
      continue
    }
    # The topmost branch on the way to the root that may move
    set chosen {}
    set branch $sink
    while {1} {
      set parent [lindex [dict get $tree $branch] 1]
      if {$parent eq ""} {
        break
      }
      if {[lindex [dict get $tree $parent] 0] eq "gate"} {
        # A branch never leaves its clock gate, but the gate itself may move
        set branch $parent
        continue
      }
      if {![clock_eco_bypassable $parent]} {
        break
      }
      # The branch lands on the net that drives the bypassed buffer: never a clock gate's output,
      # which drives one small buffer, and never more than a few new loads on one net
      set grandparent [lindex [dict get $tree $parent] 1]
      set target_net [[lindex [dict get $tree $parent] 2] getNet]
      set onto_gate [expr {$grandparent ne "" && [lindex [dict get $tree $grandparent] 0] eq "gate"}]
      set crowded [expr {[dict exists $added [$target_net getName]]
        && [dict get $added [$target_net getName]] >= $::clock_eco(added_loads)}]
      set registers [expr {[lindex [dict get $tree $branch] 0] eq "sink" ? [list $branch] : [dict get $below $branch]}]
      set branch_input [expr {[lindex [dict get $tree $branch] 0] eq "sink" ? [dict get $estimate $branch] : [dict get $inputs $branch]}]
      set gain [expr {$branch_input - [dict get $inputs $parent]}]
      set earliest [tcl::mathfunc::min {*}[lmap register $registers { dict get $estimate $register }]]
      set touched 0
      foreach register $registers {
        if {[dict exists $moved $register]} {
          set touched 1
        }
      }
      set is_register [expr {[lindex [dict get $tree $branch] 0] eq "sink"}]
      if {!$is_register && !$touched && !$onto_gate && !$crowded && $earliest - $gain >= $::clock_eco(early)
          && [clock_eco_distance [$block findInst $branch] [$block findInst $parent]] <= $::clock_eco(reach)} {
        set chosen [list $branch $parent $gain $registers]
      }
      set branch $parent
    }
    if {![llength $chosen]} {
      continue
    }
    lassign $chosen branch parent gain registers
    set pin [lindex [dict get $tree $branch] 2]
    set net [[lindex [dict get $tree $parent] 2] getNet]
    $pin disconnect
    $pin connect $net
    dict incr added [$net getName]
    incr hoists
    if {[dict exists $inputs $branch]} {
      dict set inputs $branch [dict get $inputs $parent]
    }
    foreach register $registers {
      dict set moved $register 1
      dict set estimate $register [expr {[dict get $estimate $register] - $gain}]
    }
    utl::report [format "ECO clock hoist %s past %s: %d registers, %.1f ps earlier" $branch $parent \
      [llength $registers] $gain]
  }
  return $hoists
}

# Late registers far from their leaf go to the nearest leaf behind the same gates
proc clock_eco_reattach {block tree estimate_name} {
  upvar $estimate_name estimate
  set leaves {}
  dict for {name node} $tree {
    if {[lindex $node 0] ne "buffer" || ![regexp {^clkbuf_} $name]} {
      continue
    }
    set registers {}
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {[dict exists $tree $load] && [lindex [dict get $tree $load] 0] eq "sink"} {
        lappend registers $load
      }
    }
    if {![llength $registers]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { dict get $estimate $register }]] / [llength $registers]}]
    if {$mean >= $::clock_eco(early) + 15 && $mean <= $::clock_eco(late) - 10} {
      lappend leaves [list $name $mean [lindex $node 3]]
    }
  }
  set added [dict create]
  set moves 0
  dict for {name node} $tree {
    if {[lindex $node 0] ne "sink" || [dict get $estimate $name] <= $::clock_eco(late)} {
      continue
    }
    set register [$block findInst $name]
    set best {}
    set best_distance $::clock_eco(reach)
    foreach leaf $leaves {
      lassign $leaf leaf_name mean gates
      if {$gates ne [lindex $node 3] || [dict exists $added $leaf_name] && [dict get $added $leaf_name] >= $::clock_eco(added_loads)} {
        continue
      }
      set distance [clock_eco_distance $register [$block findInst $leaf_name]]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {![llength $best]} {
      continue
    }
    lassign $best leaf_name mean
    set pin [lindex $node 2]
    set from [[$pin getNet] getName]
    $pin disconnect
    $pin connect [[[$block findInst $leaf_name] findITerm Y] getNet]
    dict incr added $leaf_name
    incr moves
    utl::report [format "ECO clock reattach %s from %s to %s (%.0f um): %.1f to about %.1f ps" $name $from $leaf_name \
      $best_distance [dict get $estimate $name] $mean]
    dict set estimate $name $mean
  }
  return $moves
}

# Late registers still left, far from any leaf behind the same gates, get a new leaf: a buffer in the
# middle of each group, fed from the nearest net of the tree behind those gates that reaches its
# loads between 494 and 519 ps, so that the group lands at about 540 ps.
proc clock_eco_new_leaves {block tree estimate_name inputs_name} {
  upvar $estimate_name estimate
  upvar $inputs_name inputs
  set dbu [$block getDbUnitsPerMicron]
  # Nets of the tree with the arrival at their loads, and the gates in front of them
  set sources {}
  dict for {name node} $tree {
    if {[lindex $node 0] ne "buffer"} {
      continue
    }
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $inputs $load]} {
        lappend arrivals [dict get $inputs $load]
      }
    }
    if {[llength $arrivals]} {
      set arrival [tcl::mathfunc::max {*}$arrivals]
      if {$arrival >= $::clock_eco(early) - 10.0 && $arrival <= $::clock_eco(early) + 15.0} {
        lappend sources [list $name $net $arrival [lindex $node 3]]
      }
    }
  }
  set late {}
  dict for {name node} $tree {
    if {[lindex $node 0] eq "sink" && [dict get $estimate $name] > $::clock_eco(late)} {
      lappend late $name
    }
  }
  set leaves 0
  set done [dict create]
  foreach name $late {
    if {[dict exists $done $name]} {
      continue
    }
    set gates [lindex [dict get $tree $name] 3]
    set group {}
    foreach other $late {
      if {![dict exists $done $other] && [lindex [dict get $tree $other] 3] eq $gates && [llength $group] < 16
          && [clock_eco_distance [$block findInst $name] [$block findInst $other]] <= 25} {
        lappend group $other
      }
    }
    set x 0.0
    set y 0.0
    foreach member $group {
      lassign [clock_eco_centre [$block findInst $member]] mx my
      set x [expr {$x + $mx / [llength $group]}]
      set y [expr {$y + $my / [llength $group]}]
    }
    set best {}
    set best_distance 45.0
    foreach source $sources {
      lassign $source source_name net arrival source_gates
      if {$source_gates ne $gates} {
        continue
      }
      lassign [clock_eco_centre [$block findInst $source_name]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $source
        set best_distance $distance
      }
    }
    if {![llength $best]} {
      continue
    }
    lassign $best source_name net arrival
    incr leaves
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clock_eco_leaf_$leaves]
    set output [odb::dbNet_create $block clknet_eco_leaf_$leaves]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach member $group {
      set pin [lindex [dict get $tree $member] 2]
      $pin disconnect
      $pin connect $output
      dict set done $member 1
      dict set estimate $member [expr {$arrival + 40.0}]
    }
    utl::report [format "ECO clock new leaf clock_eco_leaf_%d at (%.1f, %.1f) from %s (%.0f um, %.1f ps): %d registers" \
      $leaves $x $y $source_name $best_distance $arrival [llength $group]]
  }
  return $leaves
}

# Delay chain of BUFx4 (about 25 ps each at SS) in front of a clock input pin
set ::clock_eco(step) 26.25
proc clock_eco_chain {block name count iterm} {
  if {$count <= 0} {
    return
  }
  lassign [clock_eco_centre [$iterm getInst]] x y
  delay_chain $name $count $iterm [expr {$x - 1.0}] $y
}

# Shift of a whole clock: a chain at the clk port brings the earliest top register to the window's
# early end, as far as the lane pins' budget allows; cfg_clk's chain at its port is lengthened or
# shortened to centre its registers in the window.
proc clock_eco_shift_clk {block tree estimate_name inputs_name} {
  upvar $estimate_name estimate
  upvar $inputs_name inputs
  set values {}
  dict for {name node} $tree {
    if {[lindex $node 0] eq "sink"} {
      lappend values [dict get $estimate $name]
    }
  }
  set lane_latest 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "racc_lane"} {
      set lane_latest [expr {max($lane_latest, [clock_arrival [get_pins [$inst getName]/clk]])}]
    }
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set count [expr {$earliest < $::clock_eco(early) ? int(ceil(($::clock_eco(early) - $earliest) / $::clock_eco(step))) : 0}]
  while {$count > 0 && $lane_latest + $count * $::clock_eco(step) > $::clock_eco(lane_pins)} {
    incr count -1
  }
  set root [[$block findInst clk_trunk_root] findITerm A]
  clock_eco_chain $block clk_eco_delay $count $root
  set shift [expr {$count * $::clock_eco(step)}]
  dict for {name value} $estimate {
    if {[dict exists $tree $name]} {
      dict set estimate $name [expr {$value + $shift}]
    }
  }
  dict for {name value} $inputs {
    if {[dict exists $tree $name]} {
      dict set inputs $name [expr {$value + $shift}]
    }
  }
  utl::report [format "ECO clock shift clk: %d buffers at the port, about %.0f ps; earliest top register %.1f ps, latest lane pin %.1f ps before" \
    $count $shift $earliest $lane_latest]
  return $count
}

proc clock_eco_shift_cfg {block tree estimate_name} {
  upvar $estimate_name estimate
  set values {}
  dict for {name node} $tree {
    if {[lindex $node 0] eq "sink"} {
      lappend values [dict get $estimate $name]
    }
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set middle [expr {(($::clock_eco(early) - $earliest) + ($::clock_eco(late) - $latest)) / 2.0}]
  set change [expr {round($middle / $::clock_eco(step))}]
  set count [chain_length clk_cfg_delay]
  set next [expr {max(0, $count + $change)}]
  if {$next != $count} {
    set last [$block findInst clk_cfg_delay_$count]
    set loads {}
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 981 "the cfg_clk chain drives [llength $loads] loads, expected its tree's root"
    }
    lassign [clock_eco_centre $last] x y
    delay_chain clk_cfg_delay $next [lindex $loads 0] $x $y
    set shift [expr {($next - $count) * $::clock_eco(step)}]
    dict for {name value} $estimate {
      if {[dict exists $tree $name]} {
        dict set estimate $name [expr {$value + $shift}]
      }
    }
  }
  utl::report [format "ECO clock shift cfg_clk: chain %d to %d buffers; registers %.1f to %.1f ps before" \
    $count $next $earliest $latest]
}

# Early branches: a short chain in front of the topmost branch whose registers all come before the
# window's early end and stay inside it when delayed
proc clock_eco_delay_early {block tree estimate_name} {
  upvar $estimate_name estimate
  set below [clock_eco_subtrees $tree]
  set moved [dict create]
  set chains 0
  dict for {sink node} $tree {
    if {[lindex $node 0] ne "sink" || [dict get $estimate $sink] >= $::clock_eco(early) || [dict exists $moved $sink]} {
      continue
    }
    set chosen {}
    set branch [lindex $node 1]
    while {$branch ne "" && ([clock_eco_bypassable $branch] || [lindex [dict get $tree $branch] 0] eq "gate")} {
      set registers [dict get $below $branch]
      set values [lmap register $registers { dict get $estimate $register }]
      set earliest [tcl::mathfunc::min {*}$values]
      set latest [tcl::mathfunc::max {*}$values]
      set count [expr {int(ceil(($::clock_eco(early) - $earliest) / $::clock_eco(step)))}]
      set touched 0
      foreach register $registers {
        if {[dict exists $moved $register]} {
          set touched 1
        }
      }
      if {!$touched && $latest + $count * $::clock_eco(step) <= $::clock_eco(late) - 3.0} {
        set chosen [list $branch $count $registers]
      }
      set branch [lindex [dict get $tree $branch] 1]
    }
    if {![llength $chosen]} {
      continue
    }
    lassign $chosen branch count registers
    incr chains
    clock_eco_chain $block clk_eco_early_$chains $count [lindex [dict get $tree $branch] 2]
    foreach register $registers {
      dict set moved $register 1
      dict set estimate $register [expr {[dict get $estimate $register] + $count * $::clock_eco(step)}]
    }
    utl::report [format "ECO clock delay %s: %d buffers, %d registers from %.1f ps" $branch $count \
      [llength $registers] [tcl::mathfunc::min {*}[lmap register $registers { expr {[dict get $estimate $register] - $count * $::clock_eco(step)} }]]]
  }
  return $chains
}

# Tree buffers without loads go, up the tree
proc clock_eco_prune {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {!([clock_eco_bypassable $name] || [regexp {^(clock_twin_|wire)\d+} $name])} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![regexp {^(clock_twin_|wire)} $name]} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# The whole clock ECO: measure, shift clk, two rounds of hoists, reattach, new leaves, early
# branches delayed, cfg_clk's chain, prune
proc clock_eco {block} {
  foreach clock [all_clocks] {
    set_clock_latency -source 0 $clock
  }
  set trees [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]
  set estimate [clock_eco_arrivals $block $trees]
  set inputs [clock_eco_input_arrivals $trees]
  clock_eco_summary before $trees $estimate
  clock_eco_shift_clk $block [lindex $trees 0] estimate inputs
  set hoists 0
  for {set round 0} {$round < 2} {incr round} {
    set trees [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]
    foreach tree $trees {
      incr hoists [clock_eco_hoist $block $tree estimate inputs]
    }
  }
  set moves 0
  set trees [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]
  foreach tree $trees {
    incr moves [clock_eco_reattach $block $tree estimate]
  }
  set trees [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]
  set leaves 0
  foreach tree $trees {
    incr leaves [clock_eco_new_leaves $block $tree estimate inputs]
  }
  set trees [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]
  set chains 0
  foreach tree $trees {
    incr chains [clock_eco_delay_early $block $tree estimate]
  }
  set trees [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]
  clock_eco_shift_cfg $block [lindex $trees 1] estimate
  set removed [clock_eco_prune $block]
  set trees [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]
  clock_eco_summary estimate $trees $estimate
  utl::report "ECO clock: $hoists branches hoisted, $moves registers reattached, $leaves new leaves, $chains early branches delayed, $removed tree buffers removed"
}

# Arrivals on the parasitics loaded, with the SDC's derates and without the offset, which the caller
# restores
proc clock_eco_report {block label} {
  foreach clock [all_clocks] {
    set_clock_latency -source 0 $clock
  }
  set trees [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]
  clock_eco_summary $label $trees [clock_eco_arrivals $block $trees]
}
