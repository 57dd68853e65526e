# Routed ECO of the top, third session: targeted patches on the second repair round's database
#
# No repair runs here. Run top-r8 ended its second round with two kinds of miss that a repair either
# made or could not see:
# - Slew at a lane input. The round's setup repair took out the repeater that the first round had put
#   beside u_lane1/scan_in[0] (an unbuffer move), and left 203 ps on a 113 um wire against the 150 ps
#   that the lane views allow. Every lane input over its limit on the extraction gets a repeater
#   halfway along its last wire, and nothing else is repaired that could take it out again.
# - Clock-to-output of the hand-off view. s_axi_rresp[1] and s_axi_rvalid sit about 100 um from their
#   output buffers, which the flow placed beside the registers; the view's arc carries that wire less
#   well than flat timing does, 5.3 to 9.3 ps past the check's 5 ps margin. Each output whose driver
#   sits more than 50 um from the pin gets a buffer beside the pin, so that the wire lies inside the
#   block, ahead of a short last stage.
# Both patches add delay on paths with slack to spare (the scan hop at the shift period, the outputs
# at about 690 ps in the functional mode); the session reports timing before and after on its own
# extraction, and routes and checks the top as the repair rounds do.
#
# Run top-b5 (release 2.0) showed two more misses that the session now patches:
# - Slew at a pin inside the top. The repair rounds left wire14629/A at 364 ps against 320 ps: its net
#   ran 138 um from the north band across lane 2's column to the middle channel, and the rounds put
#   repeaters only at its ends. Every cell input over its limit gets a repeater halfway along its net
#   outside every lane, as a lane input does.
# - Setup lost to the reroute. The session routes every signal wire again, which took the sequencer's
#   modulus setting path from +1.7 to -2.7 ps. Before the route, gates on paths with less than 10 ps of
#   setup are sized up (no buffer added or removed, no threshold swap), so that the reroute's few ps
#   fall inside that margin. Sizing keeps every net, so the patches above stay as they are.
#
# Run top-b7 showed that the session's own reroute can take a cell input over its limit: it moved
# wire14463/A from 291.2 to 323.3 ps (net9328, 174 um along the north band carrying mod_qinv[4] to the
# sequencer's columns 1 to 3), and the column 3 register behind it, at -3.8 ps before the sizing and
# over +10 ps after it on the session's estimate, to -2.2 ps of setup; no lane input moved by more
# than 1 ps. Cell inputs of the top within 10% of
# their limit now get the repeater halfway too; lane inputs get it over their limit, as before.

source [file join [file dirname [info script]] .. common setup.tcl]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

remove_fillers
set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
extract $block $spef
step_done extraction

source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -placement
set ::clock_tree_built 1
load_parasitics $spef
read_sdc $::env(SDC_FILE)
load_parasitics $spef
step_done parasitics
report_eco_timing before

# Pins over their slew limit, as the slew check lists them, at either corner. With a margin, a cell
# input of the top counts from that share below its limit; a lane input counts from its limit.
proc slew_violators {{margin 0.0}} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1000000 -no_line_splits
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack state]
        || $pin in $pins} {
      continue
    }
    set iterm [$block findITerm $pin]
    set lane [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "racc_lane"}]
    if {$state eq "VIOLATED" || (!$lane && $slew > (1.0 - $margin) * $limit)} {
      lappend pins $pin
    }
  }
  return $pins
}

eco_snapshot $block
step_done snapshot
# The global route is incremental from here: the nets that the patches change get new guides, and every
# other net keeps the guides that the second repair round's route followed, so the setup that the
# session estimates on its own extraction is not moved by a new route of nets it did not touch.
global_route -start_incremental

# Lane inputs over their limit: a repeater halfway along the net, outside every lane
# The first try of this patch put it one micron outside the lane edge, as the repair rounds do: the
# pin then met its limit, but the repeater's delay on top of the whole 113 um wire before it took the
# scan hop from +37 to -3.7 ps of setup at the functional period (the lane views time their scan
# inputs in that mode too), and the route that it pushed aside took u_lane1/scan_in[1] from 114 to
# 190 ps. Halfway, each half of the wire carries about a quarter of the whole wire's delay.
proc outside_lanes {block x y {gap 1.0}} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "racc_lane"} {
      continue
    }
    set lane [$inst getBBox]
    set x0 [expr {[$lane xMin] / double($dbu)}]
    set x1 [expr {[$lane xMax] / double($dbu)}]
    set y0 [expr {[$lane yMin] / double($dbu)}]
    set y1 [expr {[$lane yMax] / double($dbu)}]
    if {$x < $x0 - $gap || $x > $x1 + $gap || $y < $y0 - $gap || $y > $y1 + $gap} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $gap}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $gap}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
  }
  return [list $x $y]
}

set count 0
foreach name [slew_violators 0.1] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    utl::warn FLW 976 "the patch has no repeater for $name: not a cell or lane input"
    continue
  }
  set driver {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getBBox]
    }
  }
  foreach port [[$iterm getNet] getBTerms] {
    set driver [$port getBBox]
  }
  if {$driver eq ""} {
    utl::warn FLW 978 "the patch has no repeater for $name: no driver"
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] + [$driver xMin] + [$driver xMax]) / 4.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax] + [$driver yMin] + [$driver yMax]) / 4.0 / $dbu}]
  lassign [outside_lanes $block $x $y] bx by
  # On a clock net the repeater takes away much of the slow edge's delay, which the tree was balanced
  # with, and so brings the sinks below it ahead of the other top registers. BUFx4 stages beside the
  # pin bring the mean arrival of those sinks back to what it was before the repeater, and at least to
  # 525 ps on this session's estimate: the plan's window for top registers starts at 500 ps, and the
  # 25 ps cover the distance between this estimate and the sign-off extraction with the derate.
  set sinks {}
  set load_inst [$iterm getInst]
  if {[string match BUF* [[$load_inst getMaster] getName]] && [[$load_inst findITerm Y] getNet] ne "NULL"} {
    set sinks [clock_sinks [[$load_inst findITerm Y] getNet]]
  }
  if {[llength $sinks] > 0} {
    sta::worst_slack_cmd max
    set sinks_before [mean_of $sinks]
  }
  incr count
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name] -location [list $bx $by] \
    -buffer_name eco_patch_repeater_$count -net_name eco_patch_repeater_net_$count
  utl::report "ECO patch: repeater at ([format %.1f $bx], [format %.1f $by]) for $name"
  if {[llength $sinks] > 0} {
    lassign [outside_lanes $block [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - 2.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] cx cy
    sta::worst_slack_cmd max
    set sinks_after [mean_of $sinks]
    set stages 0
    set target [expr {max($sinks_before, 525.0)}]
    while {$sinks_after < $target && $stages < 8} {
      incr stages
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] -location [list $cx $cy] \
        -buffer_name eco_patch_clock_delay_${count}_$stages -net_name eco_patch_clock_delay_net_${count}_$stages
      sta::worst_slack_cmd max
      set sinks_after [mean_of $sinks]
    }
    utl::report [format "ECO patch: clock net at %s: %d sinks (%s) at %.1f ps before the repeater, %.1f ps after it and %d BUFx4" \
      $name [llength $sinks] [join [lmap sink [lrange $sinks 0 3] {get_full_name $sink}] " "] $sinks_before $sinks_after $stages]
  }
}
utl::report "ECO patch: $count lane or cell inputs got a repeater"
step_done lane_repeaters

# Outputs whose driver sits more than 50 um from the pin: a buffer beside the pin
set count 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set pin [$port getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($px - $dx) + abs($py - $dy) <= 50.0} {
      continue
    }
    # Inside the core, as near the pin as the legalizer allows
    set core [$block getCoreArea]
    set bx [expr {min(max($px, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 3.0)}]
    set by [expr {min(max($py, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 2.0)}]
    incr count
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_ports [$port getName]] -location [list $bx $by] \
      -buffer_name eco_patch_port_$count -net_name eco_patch_port_net_$count
    utl::report [format "ECO patch: buffer beside %s, %.1f um from its driver %s" [$port getName] \
      [expr {abs($px - $dx) + abs($py - $dy)}] [[$iterm getInst] getName]]
  }
}
utl::report "ECO patch: $count outputs got a buffer beside the pin"
step_done port_buffers

# Register clock pins over the clock slew limit: a buffer beside them on their leaf's net
# The sign-off holds every register clock pin to 60 ps at TT. Run top-b7's final top had two over it,
# u_operand_dist/g_partition[3].residues[17] and [18], at 98.2 ps: the tree builder had left them on
# a leaf of that partition's gated clock 40 um west of its buffer, in the channel between lanes 5 and
# 3, where the other twelve registers of the leaf stand within 5 um of it. Read here at SS, which is
# slower than TT, they were at 107 ps and every other register clock pin at 55 ps or less. The pins of
# each leaf net over 60 ps get a buffer of the leaf's own master among them, on that net. The first
# try, a twin of the leaf on the leaf's input net, left the sign-off of run top-b7's third patch
# session at -6.7 ps of setup (+2.3 ps without it): the twin takes the 40 um wire's delay and slow
# edge out of those registers' clock, so their clock comes that much earlier than the tree's. The
# buffer puts a short stage in place of the wire, so their clock stays near the tree's; it is made
# with the resizer ahead of the setup sizing, which then times it.
set clock_buffers 0
set slow_leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
      || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
  set slew [get_property $pin slew_max]
  if {$slew <= 60.0} {
    continue
  }
  foreach driver [[$clock getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      dict lappend slow_leaves [[$driver getInst] getName] [list $clock $pin]
      utl::report [format "ECO patch: clock pin of %s at %.1f ps, arrival %.1f ps" [$inst getName] $slew \
        [get_property $pin arrival_max_rise]]
    }
  }
}
dict for {leaf_name pins} $slow_leaves {
  set leaf [$block findInst $leaf_name]
  incr clock_buffers
  set x 0.0
  set y 0.0
  # The pins go to the resizer as the timer's own objects, since their database names carry escaped
  # brackets that a pin search would escape again
  set loads {}
  foreach pair $pins {
    lassign $pair iterm pin
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins] / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins] / $dbu}]
    lappend loads $pin
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name eco_patch_clock_buffer_$clock_buffers -net_name eco_patch_clknet_$clock_buffers
  foreach pair $pins {
    lassign $pair iterm pin
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [$driver getName] eq $leaf_name} {
      utl::error FLW 988 "the clock buffer beside [$iterm getName] did not take that pin from $leaf_name"
    }
    utl::report [format "ECO patch: clock pin %s on %s at (%.1f, %.1f), now at %.1f ps, arrival %.1f ps" \
      [get_full_name $pin] [$driver getName] $x $y [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
}
utl::report "ECO patch: $clock_buffers clock leaves got a buffer beside their far pins"
step_done clock_buffers

# A later clock for the modulus settings registers of columns 2 and 3
# Their setting paths start at the sequencer's limb select in the north band's register tree, run
# through the register file's modulus tables and about 170 um along the north band, and end behind
# each column's modulus clock gates, whose clock comes 60 to 90 ps before the launch clock with the
# derates. The session's reroute moves those paths by 8 to 23 ps either way, more than sizing can
# hold. The registers have room on the other side: hold into their data pins is over 100 ps, setup
# out of them over 60 ps, and the scan hops into them run inside each column, whose clocks move
# together. ECO_SETTINGS_DELAY BUFx2 in series ahead of each of those clock gates (about 20 ps each
# at SS) give the columns' 112 registers a later clock; the session stops if any column has no gate,
# or if the delay leaves less than 3 ps of hold into them or 20 ps of setup out of them.
set stages [expr {[info exists ::env(ECO_SETTINGS_DELAY)] ? $::env(ECO_SETTINGS_DELAY) : 2}]
set settings_regs {}
set delayed 0
foreach column {2 3} {
  set gates [get_cells -hierarchical "u_sequencer/g_column\[$column\].u_settings/u_modulus_gate/u_icg*"]
  if {[llength $gates] == 0} {
    utl::error FLW 989 "the settings clock step found no modulus clock gate in column $column"
  }
  foreach gate $gates {
    incr delayed
    for {set stage 1} {$stage <= $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins -of_objects $gate -filter "name==CLK"] \
        -buffer_name eco_patch_settings_delay_${delayed}_$stage -net_name eco_patch_settings_clknet_${delayed}_$stage
    }
  }
  set settings_regs [concat $settings_regs [get_cells -hierarchical "u_sequencer/g_column\[$column\].u_settings/mod_*"]]
}
if {[llength $settings_regs] != 112} {
  utl::error FLW 989 "the settings clock step found [llength $settings_regs] registers, not 112"
}
set inputs [get_pins -of_objects $settings_regs -filter "name==D || name==SI"]
set outputs [get_pins -of_objects $settings_regs -filter "name==QN"]
# Worst slacks by pin property: a path search over these pins stopped the session (signal 11) on a
# probe of run c5's final top
proc worst_pin_slack {pins property} {
  set worst 1e9
  set where ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}
lassign [worst_pin_slack $inputs slack_min] hold_slack hold_pin
lassign [worst_pin_slack $outputs slack_max] setup_slack setup_pin
lassign [worst_pin_slack $inputs slack_max] setup_in setup_in_pin
utl::report [format "ECO patch: settings clock of columns 2 and 3 delayed by %d BUFx2 at %d gates: hold into them %.1f ps at %s, setup through their outputs %.1f ps at %s, setup into them %.1f ps at %s" \
  $stages $delayed $hold_slack $hold_pin $setup_slack $setup_pin $setup_in $setup_in_pin]
if {$hold_slack < 3.0 || $setup_slack < 20.0} {
  utl::error FLW 990 "the settings clock delay leaves hold $hold_slack ps into the registers or setup $setup_slack ps out of them"
}
step_done settings_clock

# Long wires on the setting paths: a repeater halfway
# The setting paths cross the die from the register file on the west edge to columns 2 and 3 in the
# north band, and on the second repair round's extraction four of their nets each carried 45 to 95 ps
# of wire delay, with slews of 140 to 285 ps at their far pins (run top-f2): a wire's delay grows with
# the square of its length, so a repeater halfway takes about half of it away. From the data pin of
# each setting register under ECO_WIRE_SLACK of setup, the step walks back along the worst input of
# each cell to the launching register, and every net on the way whose wire delay to the pin on the
# path exceeds ECO_WIRE_DELAY gets a BUFx12f halfway between its driver and the far loads, those
# within 30 um of that pin, 3 um outside every lane (at 1 um, one such repeater beside lane 1's edge
# left a Metal4 spacing violation in run c7). Arrivals and slacks are the pins' own properties,
# since a path search over these pins stopped a session before (signal 11).
set wire_slack [expr {[info exists ::env(ECO_WIRE_SLACK)] ? $::env(ECO_WIRE_SLACK) : 15.0}]
set wire_delay [expr {[info exists ::env(ECO_WIRE_DELAY)] ? $::env(ECO_WIRE_DELAY) : 35.0}]
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::error FLW 993 "no database pin for [get_full_name $pin]"
  }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc pin_driver {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}
proc wire_delay_to {pin driver} {
  set worst -1e9
  foreach edge {rise fall} {
    set at_pin [get_property $pin arrival_max_$edge]
    set at_driver [get_property $driver arrival_max_$edge]
    if {$at_pin ne "" && $at_driver ne "" && $at_pin ne "INF" && $at_driver ne "INF"} {
      set worst [expr {max($worst, $at_pin - $at_driver)}]
    }
  }
  return $worst
}
set long_wires [dict create]
foreach data [get_pins -of_objects $settings_regs -filter "name==D"] {
  set slack [get_property $data slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $wire_slack} {
    continue
  }
  set pin $data
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [pin_driver $pin]
    if {$driver eq ""} {
      break
    }
    set delay [wire_delay_to $pin $driver]
    if {$delay > $wire_delay} {
      set key [get_full_name $pin]
      if {![dict exists $long_wires $key] || [lindex [dict get $long_wires $key] 0] < $delay} {
        dict set long_wires $key [list $delay $pin $driver]
      }
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|racc_lane|fakeram)} [get_property $cell ref_name]]} {
      break
    }
    set next ""
    set next_slack 1e9
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set s [get_property $input slack_max]
      if {$s ne "" && $s ne "INF" && $s < $next_slack} {
        set next_slack $s
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
}
set wires 0
set done_pins {}
foreach entry [lsort -real -decreasing -index 0 [dict values $long_wires]] {
  lassign $entry delay pin driver
  set now [pin_driver $pin]
  if {[get_full_name $pin] in $done_pins || $now eq "" || [get_full_name $now] ne [get_full_name $driver]} {
    continue
  }
  lassign [pin_xy $pin] px py
  set loads {}
  set cx 0.0
  set cy 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    lassign [pin_xy $load] lx ly
    if {abs($lx - $px) + abs($ly - $py) <= 30.0} {
      lappend loads $load
      lappend done_pins [get_full_name $load]
      set cx [expr {$cx + $lx}]
      set cy [expr {$cy + $ly}]
    }
  }
  set cx [expr {$cx / [llength $loads]}]
  set cy [expr {$cy / [llength $loads]}]
  lassign [pin_xy $driver] dx dy
  lassign [outside_lanes $block [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}] 3.0] bx by
  incr wires
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $bx $by] \
    -buffer_name eco_patch_wire_$wires -net_name eco_patch_wire_net_$wires
  utl::report [format "ECO patch: repeater at (%.1f, %.1f) between %s and %d loads by %s, wire delay %.1f ps" \
    $bx $by [get_full_name $driver] [llength $loads] [get_full_name $pin] $delay]
}
lassign [worst_pin_slack [get_pins -of_objects $settings_regs -filter "name==D"] slack_max] setup_in setup_in_pin
utl::report [format "ECO patch: %d long wires on the setting paths got a repeater; setup into the settings registers %.1f ps at %s" \
  $wires $setup_in $setup_in_pin]
step_done long_wires

# Hold misses that the patches made: a hold buffer at the pin
# The patches above add or take delay on a few clock and data paths, and the session has no hold
# repair. Every endpoint under 5 ps of hold at either corner gets an HB4xp67 at its pin, up to three,
# where it has over 150 ps of setup; one that it cannot mend that way is named in a warning.
proc hold_misses {} {
  set names {}
  foreach scene [sta::scenes] {
    sta::redirect_string_begin
    report_checks -scenes $scene -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -slack_max 5
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> name slack]
          && $slack < 5.0 && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}
set hold_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd min
  set misses [hold_misses]
  if {[llength $misses] == 0} {
    break
  }
  foreach name $misses {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::error FLW 994 "no single pin for the hold miss at $name"
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup < 150.0} {
      utl::warn FLW 995 "the hold miss at $name has $setup ps of setup, too little for a hold buffer: left to the sign-off"
      continue
    }
    lassign [pin_xy $pin] hx hy
    lassign [outside_lanes $block [expr {$hx - 2.0}] $hy] hx hy
    incr hold_buffers
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -location [list $hx $hy] \
      -buffer_name eco_patch_hold_$hold_buffers -net_name eco_patch_hold_net_$hold_buffers
    utl::report [format "ECO patch: hold buffer %d at %s, round %d, setup there %.1f ps" $hold_buffers $name $round $setup]
  }
}
sta::worst_slack_cmd min
if {[llength [hold_misses]] > 0} {
  utl::warn FLW 996 "hold misses left after the hold buffers, for the sign-off to judge: [hold_misses]"
}
utl::report "ECO patch: $hold_buffers hold buffers"
step_done hold_buffers
report_eco_timing patched

# Setup margin for the reroute: gates sized up on paths under 10 ps, nothing inserted or removed. The
# parasitics are the extraction's, with the placement estimate on the nets that the patches changed.
# The reroute still moves the sequencer's modulus setting paths to columns 2 and 3, about 170 um along
# the north band, by 8 to 23 ps either way: it took mod_q[27] from +6.7 to -1.3 ps in release 2.0's
# release run (run c5), and a margin of 20 ps (run top-b8) left mod_qinv[21] at -2.4 ps instead, as
# a sized gate's nets take the placement's estimate here, which lies well under their routed wire.
set before [sta::network_leaf_instance_count]
repair_timing -setup -setup_margin 10 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_size_down \
  -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -verbose
if {[sta::network_leaf_instance_count] != $before} {
  utl::error FLW 987 "the setup sizing changed the cell count"
}
step_done setup_sizing


eco_legalize $block
step_done legalization

# Route the changed nets globally round the kept guides, then every signal wire again along the guides
# with the flow's router arguments (the router can't route part of a routed database, eco.tcl), and
# antennas repaired with a route after each repair
eco_unroute_changed $block
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_congestion.rpt
step_done global_route
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -output_maze $::env(RESULTS_DIR)/$::env(ECO_NAME)_maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
detailed_route {*}$route_args
step_done detailed_route
set repairs 0
while {[check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr repairs
  step_done antenna_repair_$repairs
}
set violations [drt::detailed_route_num_drvs]
utl::report "ECO detailed route ends with $violations violations after $repairs antenna repairs"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_antennas.log]
set routed [design_is_routed -verbose]
step_done route_checks
if {$violations > 0} {
  utl::error FLW 972 "the ECO's detailed route left $violations violations"
}
if {$antennas > 0} {
  utl::error FLW 975 "$antennas nets break the antenna rules after the ECO"
}
if {!$routed} {
  utl::error FLW 971 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done fill

set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_after.spef
extract $block $spef
load_parasitics $spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  utl::error FLW 973 "open nets after the ECO: $annotation"
}
step_done extraction_after
report_eco_timing after
write_sdc $::env(RESULTS_DIR)/$::env(ECO_NAME).sdc
write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
# The database stays for diagnosis, and make stops here on a pin left over its limit
set left [slew_violators]
if {[llength $left] > 0} {
  utl::error FLW 977 "pins over their slew limit after the patch: $left"
}
