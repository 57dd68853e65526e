# Release 1.1 ECO on the routed top of release 1.0: the CYCLES register (0x014)
#
# The new logic comes in as two gate netlists (eco1_count.blif and eco1_read.blif, written by
# eco1_logic.tcl) whose ports are joined to the release's own nets, and it is placed in free sites
# beside its loads with every cell of the release left where it is. Its nets stay unrouted for the
# route session (eco1_route.tcl).

source [file join [file dirname [info script]] .. common setup.tcl]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

source [file join [file dirname [info script]] .. racc eco_procs.tcl]
source [file join [file dirname [info script]] .. racc clock_eco.tcl]

# Names in the database carry their brackets escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "the release has no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    utl::error FLW 1102 "the release has no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1103 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean_position {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre_um $inst] cx cy
    set x [expr {$x + $cx / [llength $insts]}]
    set y [expr {$y + $cy / [llength $insts]}]
  }
  return [list $x $y]
}

# Pin of a net nearest a point
proc net_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [centre_um [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [list $px $py]
    }
  }
  return [list $best {*}$point]
}

# A signal with a buffer tree is taken from the copy nearest the new logic, not from its root
proc nearest_copy {net x y} {
  set root $net
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver {}
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set root [pin_net $driver A]
  }
  set best $root
  set best_distance [lindex [net_distance $root $x $y] 0]
  set pending [list $root]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set copy [[$inst findITerm Y] getNet]
      if {$copy eq "NULL"} {
        continue
      }
      set distance [lindex [net_distance $copy $x $y] 0]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
      lappend pending $copy
    }
  }
  return $best
}

proc new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  $net setSigType $type
  return $net
}

# A new cell at a target in microns, which the legalizer then moves to free sites
proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1104 "could not make $name ($master)"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::eco1_cells $inst
  return $inst
}

proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

set ::eco1_cells {}

# Fillers stay recorded and go for the edit, so that the legalizer sees every free site. Each one
# that no new cell covers comes back afterwards with its own name and place.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]]
  }
}
remove_fillers
eco_snapshot $block
step_done snapshot

# Timing of the release on its own extraction, which decides how release nets are tapped
source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -placement
set ::clock_tree_built 1
load_parasitics $::env(ECO1_SPEF)
read_sdc $::env(SDC_FILE)
load_parasitics $::env(ECO1_SPEF)
step_done parasitics

# Release objects the ECO joins
set sequencer_state {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend sequencer_state [find_instance [format {u_sequencer/state[%d]$_DFF_P_} $bit]]
}
lassign [mean_position $sequencer_state] counter_x counter_y
set idle [find_instance {u_sequencer/state[0]$_DFF_P_}]
set finish [find_instance {u_sequencer/state[4]$_DFF_P_}]
set start_seen [find_instance {u_sequencer/start_seen$_DFFE_PP_}]
set accepted [find_instance {u_operand_dist/accepted$_SDFF_PP0_}]

set read_index {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend read_index [find_instance [format {u_regfile/read_index[%d]$_DFF_P_} $bit]]
}
lassign [mean_position $read_index] read_x read_y
set arready [find_instance {u_regfile/s_axi_arready$_SDFF_PP0_}]
set rdata {}
for {set bit 0} {$bit < 29} {incr bit} {
  lappend rdata [find_instance [format {u_regfile/s_axi_rdata[%d]$_DFFE_PP_} $bit]]
}
set rresp [find_instance {u_regfile/s_axi_rresp[1]$_SDFFE_PP0P_}]
set bresp [find_instance {u_regfile/s_axi_bresp[1]$_SDFFE_PP0P_}]
set aw_held [find_instance {u_regfile/aw_held$_SDFF_PP0_}]
set w_held [find_instance {u_regfile/w_held$_SDFF_PP0_}]
set awready [find_instance {u_regfile/s_axi_awready$_SDFF_PP0_}]
set wready [find_instance {u_regfile/s_axi_wready$_SDFF_PP0_}]
set aw_index_held {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend aw_index_held [find_instance [format {u_regfile/aw_index_held[%d]$_DFFE_PP_} $bit]]
}

# Counter registers
# Names are those of the resynthesized reference, since equivalence pairs registers by name. The
# 32 count flops hang in four bytes behind a gate each, as the RTL has them, and each gate drives its
# byte through one buffer, as the tree builder's gates do. The release keeps its clock gates in
# wrapper modules (u_gate/u_icg). A new cell is made at the top, where a name with a second divider
# left it out of the extraction that OpenSTA reads, so the new gates are u_icg of their byte.
set flop SDFHx1_ASAP7_75t_L
set gates {}
set count_flops {}
for {set byte 0} {$byte < 4} {incr byte} {
  set y [expr {$counter_y + ($byte - 1.5) * 0.54}]
  set gate [new_cell ICGx1_ASAP7_75t_L [format {u_sequencer/g_cycle_count[%d].u_icg} $byte] [expr {$counter_x - 7.0}] $y]
  set gate_output [new_net [format {u_sequencer/g_cycle_count[%d].count_clk} $byte] CLOCK]
  [$gate findITerm GCLK] connect $gate_output
  set buffer [new_cell BUFx4_ASAP7_75t_L "eco1_count_clock_$byte" [expr {$counter_x - 5.5}] $y]
  [$buffer findITerm A] connect $gate_output
  set gated_clock [new_net "clknet_eco1_count_$byte" CLOCK]
  [$buffer findITerm Y] connect $gated_clock
  lappend gates $gate
  for {set bit 0} {$bit < 8} {incr bit} {
    set inst [new_cell $flop [format {u_sequencer/g_cycle_count[%d].count_byte[%d]$_SDFF_PP0_} $byte $bit] \
      [expr {$counter_x + ($bit - 3.5) * 1.5}] $y]
    [$inst findITerm CLK] connect $gated_clock
    [$inst findITerm QN] connect [new_net "u_sequencer/eco1_count_n_[expr {8 * $byte + $bit}]"]
    lappend count_flops $inst
  }
}
set counting [new_cell $flop {u_sequencer/counting$_SDFFE_PP0P_} [expr {$counter_x - 7.0}] [expr {$counter_y + 1.08}]]
[$counting findITerm QN] connect [new_net u_sequencer/eco1_counting_n]

# The count goes to the register file, 150 to 270 um away, from an inverter beside each flop. A net
# longer than 150 um gets a repeater halfway along its way west in the north band and south in the
# west band: routed in one piece, those nets reached the register file at 320 to 690 ps of slew.
set long_nets {}
set far_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
  set source [lindex $count_flops $bit]
  lassign [centre_um $source] x y
  set driver [new_cell INVx3_ASAP7_75t_L "u_sequencer/eco1_count_driver_$bit" [expr {$x + 1.0}] $y]
  [$driver findITerm A] connect [pin_net $source QN]
  set net [new_net "u_sequencer/eco1_cycle_count_$bit"]
  [$driver findITerm Y] connect $net
  lappend long_nets $net
  set load [expr {$bit < 29 ? [lindex $rdata $bit] : [find_instance {u_regfile/s_axi_rdata[28]$_DFFE_PP_}]}]
  lassign [centre_um $load] lx ly
  set across [expr {abs($x - $lx)}]
  set half [expr {($across + abs($y - $ly)) / 2.0}]
  if {2.0 * $half > 150.0} {
    if {$half <= $across} {
      set rx [expr {$x + ($lx < $x ? -$half : $half)}]
      set ry $y
    } else {
      set rx $lx
      set ry [expr {$y + ($ly < $y ? -1 : 1) * ($half - $across)}]
    }
    set repeater [new_cell BUFx4f_ASAP7_75t_L "eco1_count_repeater_$bit" $rx $ry]
    [$repeater findITerm A] connect $net
    set net [new_net "eco1_cycle_count_far_$bit"]
    [$repeater findITerm Y] connect $net
    lappend long_nets $net
  }
  lappend far_nets $net
}

# Read data registers of bits 29 to 31, beside bit 28, which until now also drove bit 30
set rdata28 [find_instance {u_regfile/s_axi_rdata[28]$_DFFE_PP_}]
lassign [centre_um $rdata28] x28 y28
set added_flops {}
foreach bit {29 30 31} {
  set inst [new_cell $flop [format {u_regfile/s_axi_rdata[%d]$_SDFFCE_PN0P_} $bit] $x28 [expr {$y28 + ($bit - 28) * 0.27}]]
  [$inst findITerm CLK] connect [pin_net $rdata28 CLK]
  [$inst findITerm QN] connect [new_net "u_regfile/eco1_rdata_n_$bit"]
  lappend added_flops $inst
}

# Release nets whose paths have less than 100 ps of setup slack are tapped through a buffer beside
# their pin nearest the new logic, so that those paths see one small pin more and no new wire. Tapped
# straight, s_axi_awaddr[8] cost the table write enables 30 ps, and the IDLE register's output the
# drain address 13 ps, on the routed top.
set ::taps 0
proc tap {net x y} {
  set block [ord::get_db_block]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  } else {
    set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
  }
  set slack [get_property $pin slack_max]
  if {$slack >= 100.0} {
    return $net
  }
  lassign [net_distance $net $x $y] distance px py
  set buffer [new_cell BUFx2_ASAP7_75t_L "eco1_tap_[incr ::taps]" $px $py]
  [$buffer findITerm A] connect $net
  set copy [new_net "eco1_tap_net_$::taps"]
  [$buffer findITerm Y] connect $copy
  utl::report [format "ECO1 tap %s through %s (%.1f ps of setup slack)" [$net getName] [$buffer getName] $slack]
  return $copy
}

# Ports of the gate netlists
set ports [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set ports "count_n\[$bit\]" [pin_net [lindex $count_flops $bit] QN]
  dict set ports "cycle_count\[$bit\]" [lindex $far_nets $bit]
}
dict set ports counting_n [pin_net $counting QN]
dict set ports accepted_n [tap [pin_net $accepted QN] $counter_x $counter_y]
dict set ports idle_n [tap [pin_net $idle QN] $counter_x $counter_y]
dict set ports finish_n [tap [pin_net $finish QN] $counter_x $counter_y]
dict set ports start_seen_n [tap [pin_net $start_seen QN] $counter_x $counter_y]
foreach name {start_toggle port_enable clk_reset drain_taken drain_outstanding_one} {
  dict set ports $name [tap [nearest_copy [find_net $name] $counter_x $counter_y] $counter_x $counter_y]
}
dict set ports abort [tap [nearest_copy [find_net cfg_reset_clk] $counter_x $counter_y] $counter_x $counter_y]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set ports "read_index_n\[$bit\]" [tap [pin_net [lindex $read_index $bit] QN] $read_x $read_y]
  dict set ports "aw_index_held_n\[$bit\]" [tap [pin_net [lindex $aw_index_held $bit] QN] $read_x $read_y]
  set port [$block findBTerm "s_axi_awaddr\[[expr {$bit + 2}]\]"]
  dict set ports "awaddr\[[expr {$bit + 2}]\]" [tap [nearest_copy [$port getNet] $read_x $read_y] $read_x $read_y]
}
dict set ports arready_n [tap [pin_net $arready QN] $read_x $read_y]
dict set ports aw_held_n [tap [pin_net $aw_held QN] $read_x $read_y]
dict set ports w_held_n [tap [pin_net $w_held QN] $read_x $read_y]
dict set ports awready_n [tap [pin_net $awready QN] $read_x $read_y]
dict set ports wready_n [tap [pin_net $wready QN] $read_x $read_y]
foreach name {awvalid wvalid} {
  dict set ports $name [tap [nearest_copy [[$block findBTerm s_axi_$name] getNet] $read_x $read_y] $read_x $read_y]
}

# Outputs: the D pins of the new flops, the gate enables, and the D pins of the existing read data
# and response registers, which move behind the new logic
for {set bit 0} {$bit < 32} {incr bit} {
  set net [new_net "u_sequencer/eco1_count_next_$bit"]
  [[lindex $count_flops $bit] findITerm D] connect $net
  dict set ports "count_next\[$bit\]" $net
}
set net [new_net u_sequencer/eco1_counting_next]
[$counting findITerm D] connect $net
dict set ports counting_next $net
set net [new_net u_sequencer/eco1_count_enable]
foreach gate $gates {
  [$gate findITerm ENA] connect $net
}
dict set ports count_enable $net
foreach bit {29 30 31} inst $added_flops {
  set net [new_net "u_regfile/eco1_rdata_next_$bit"]
  [$inst findITerm D] connect $net
  dict set ports "rdata_n\[$bit\]" [pin_net $inst QN]
  dict set ports "rdata_added\[$bit\]" $net
}
set moved_d [list $rresp rresp_d rresp_next $bresp bresp_d bresp_next]
for {set bit 0} {$bit < 29} {incr bit} {
  lappend moved_d [lindex $rdata $bit] "rdata_d\[$bit\]" "rdata_next\[$bit\]"
}
foreach {inst input output} $moved_d {
  dict set ports $input [pin_net $inst D]
  set net [new_net "u_regfile/eco1_[string map {[ _ ] {}} $output]"]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $net
  dict set ports $output $net
}
step_done registers

# Gate netlists
# A port name that the netlist uses must be one of the above, and every other net is made new.
proc add_netlist {path prefix ports x y} {
  set block [ord::get_db_block]
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set nets $ports
  set cells {}
  set count 0
  foreach line [split $text "\n"] {
    set fields [lsearch -all -inline -not -exact [split [string trim $line] " "] {}]
    if {[lindex $fields 0] ne ".subckt"} {
      continue
    }
    set inst [new_cell [lindex $fields 1] "${prefix}_[incr count]" $x $y]
    foreach field [lrange $fields 2 end] {
      lassign [split $field =] pin name
      if {$name in {$false $true $undef}} {
        utl::error FLW 1105 "$path ties $pin of a cell to $name"
      }
      if {![dict exists $nets $name]} {
        if {![string match {$*} $name]} {
          utl::error FLW 1106 "$path uses the port $name, which the ECO does not join"
        }
        dict set nets $name [new_net "${prefix}_net_[dict size $nets]"]
      }
      [$inst findITerm $pin] connect [dict get $nets $name]
    }
    lappend cells $inst
  }
  return $cells
}

set count_logic [add_netlist $::env(RESULTS_DIR)/eco1_count.blif u_sequencer/eco1_count $ports $counter_x $counter_y]
set read_logic [add_netlist $::env(RESULTS_DIR)/eco1_read.blif u_regfile/eco1_read $ports $read_x $read_y]
dict for {name net} $ports {
  set driven [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {!$driven} {
    utl::error FLW 1107 "nothing drives the ECO net of $name"
  }
}
utl::report "ECO1 logic: [llength $count_logic] cells by the sequencer, [llength $read_logic] in the register file"
step_done netlists

# rdata ports 29 to 31
# Bit 30 keeps its output buffer, which takes the new register instead of bit 28. Bits 29 and 31 were
# tied low: their tie cells go, and each port gets a buffer beside its pin as the others have.
set core [$block getCoreArea]
foreach bit {29 30 31} inst $added_flops {
  lassign [centre_um $inst] x y
  set inverter [new_cell INVx2_ASAP7_75t_L "u_regfile/eco1_rdata_inverter_$bit" [expr {$x + 1.4}] $y]
  [$inverter findITerm A] connect [pin_net $inst QN]
  set value [new_net "u_regfile/eco1_rdata_$bit"]
  [$inverter findITerm Y] connect $value
  set port [$block findBTerm "s_axi_rdata\[$bit\]"]
  set port_net [$port getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match BUF* $master]} {
    [[$driver getInst] findITerm A] disconnect
    [[$driver getInst] findITerm A] connect $value
    utl::report "ECO1 s_axi_rdata\[$bit\]: [[$driver getInst] getName] takes the new register"
  } elseif {[string match TIELO* $master]} {
    set tie [$driver getInst]
    set tie_name [$tie getName]
    odb::dbInst_destroy $tie
    set pin [$port getBBox]
    set px [expr {min(max(([$pin xMin] + [$pin xMax]) / 2.0 / $dbu, [$core xMin] / double($dbu) + 0.5), [$core xMax] / double($dbu) - 1.0)}]
    set py [expr {min(max(([$pin yMin] + [$pin yMax]) / 2.0 / $dbu, [$core yMin] / double($dbu) + 0.5), [$core yMax] / double($dbu) - 1.0)}]
    set buffer [new_cell BUFx2_ASAP7_75t_L "u_regfile/eco1_output_$bit" $px $py]
    [$buffer findITerm A] connect $value
    [$buffer findITerm Y] connect $port_net
    utl::report "ECO1 s_axi_rdata\[$bit\]: tie cell $tie_name removed, a buffer drives the port"
  } else {
    utl::error FLW 1108 "s_axi_rdata\[$bit\] is driven by $master, expected a buffer or a tie cell"
  }
}

# Clocks
# The gates hang on a leaf buffer of their own, fed from the gate leaf of the ungated clk tree
# nearest the counter, where the tree builder's own clock gates take their clock (at about 470 ps).
# Behind the new leaf, the gate and one buffer, the count registers come at about 558 ps on the
# release's extraction and about 570 ps once routed, inside the window. Clocked earlier, straight
# from that leaf, they came at 507 ps and their paths into the cfg_clk read data registers missed
# hold by 30 ps more.
set tree [clock_eco_tree $block clk]
set leaf {}
dict for {name node} $tree {
  lassign $node kind parent pin above
  if {$kind ne "gate" || [llength $above] || $parent eq "" || [lindex [dict get $tree $parent] 0] ne "buffer"} {
    continue
  }
  set gates_only 1
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gates_only 0
    }
  }
  lassign [centre_um [$block findInst $parent]] x y
  set distance [expr {abs($x - $counter_x) + abs($y - $counter_y)}]
  if {$gates_only && ($leaf eq "" || $distance < $leaf_distance)} {
    set leaf [$pin getNet]
    set leaf_distance $distance
    set leaf_driver $parent
  }
}
set count_leaf [new_cell BUFx4_ASAP7_75t_L eco1_count_leaf [expr {$counter_x - 8.5}] $counter_y]
[$count_leaf findITerm A] connect $leaf
set count_leaf_net [new_net clknet_eco1_count_leaf CLOCK]
[$count_leaf findITerm Y] connect $count_leaf_net
foreach gate $gates {
  [$gate findITerm CLK] connect $count_leaf_net
}
utl::report [format "ECO1 count gates on a new leaf from %s (driven by %s, %.0f um from the counter)" [$leaf getName] $leaf_driver $leaf_distance]

# The running flag is on the ungated clk, on the leaf of the state registers beside it
[$counting findITerm CLK] connect [pin_net $idle CLK]

# Test enables from the nearest copy of scan_en that a flop or gate of the release already uses
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDFH* $master] || [string match ICG* $master]) && [lsearch -exact $::eco1_cells $inst] < 0} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      lappend enables [list {*}[centre_um $inst] $net]
    }
  }
}
foreach inst [concat $gates $count_flops [list $counting] $added_flops] {
  lassign [centre_um $inst] x y
  set best {}
  foreach enable $enables {
    lassign $enable ex ey net
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  [$inst findITerm SE] connect $nearest
}
step_done clocks

# Targets
# A gate whose output feeds one flop's D pin goes beside that flop. Every other new gate goes to the
# mean place of the pins it joins, where a release net counts at its pin nearest the gate and the
# count's long nets to the register file count at neither end.
proc target_of {inst long_nets} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $long_nets $net] >= 0} {
      continue
    }
    lassign [centre_um $inst] x y
    if {[dict exists $::eco_pins [$net getName]]} {
      lappend points [lrange [net_distance $net $x $y] 1 2]
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [centre_um [$other getInst]]
      }
    }
  }
  if {![llength $points]} {
    return [centre_um $inst]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  return [list $x $y]
}

proc single_flop_load {inst} {
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [llength [$output getITerms]] != 2} {
    return ""
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set logic [concat $count_logic $read_logic]
foreach inst $logic {
  set flop_load [single_flop_load $inst]
  if {$flop_load ne ""} {
    lassign [centre_um $flop_load] x y
    move_to $inst [expr {$x - 1.0}] $y
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $logic {
    if {[single_flop_load $inst] eq ""} {
      move_to $inst {*}[target_of $inst $long_nets]
    }
  }
}
set targets [dict create]
foreach inst $::eco1_cells {
  dict set targets $inst [centre_um $inst]
}
step_done targets

# Legalization of the new cells alone
global_connect
eco_legalize $block
set moved {}
foreach inst $::eco1_cells {
  lassign [dict get $targets $inst] tx ty
  lassign [centre_um $inst] x y
  lappend moved [expr {abs($x - $tx) + abs($y - $ty)}]
}
utl::report [format "ECO1 legalization: %d new cells, %.1f um from their targets on average, at most %.1f um" \
  [llength $::eco1_cells] [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}] [tcl::mathfunc::max {*}$moved]]

step_done legalization

# Scan
# The new flops join one chain of their own clock, in front of the existing flop that takes them in
# with the least added wire: the clk flops in one run (the running flag, then byte by byte, each
# byte nearest first), the cfg_clk flops in another. Synchronizer stages and the lane chains' port
# registers are never split from their neighbours.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

proc hop {a b} {
  lassign [centre_um $a] ax ay
  lassign [centre_um $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest_first {from insts} {
  set order {}
  while {[llength $insts]} {
    set best 0
    for {set index 1} {$index < [llength $insts]} {incr index} {
      if {[hop $from [lindex $insts $index]] < [hop $from [lindex $insts $best]]} {
        set best $index
      }
    }
    set from [lindex $insts $best]
    lappend order $from
    set insts [lreplace $insts $best $best]
  }
  return $order
}

proc stitch {block groups clock} {
  set flops [concat {*}$groups]
  lassign [mean_position $flops] x y
  set best {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::eco1_cells $inst] >= 0
        || [regexp {u_(clk|cfg)_sync|^lane_scan_} $name]} {
      continue
    }
    lassign [centre_um $inst] ix iy
    if {abs($ix - $x) + abs($iy - $y) > 60.0 || [clock_domain $inst] ne $clock} {
      continue
    }
    set upstream {}
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} {
      continue
    }
    foreach iterm [$si getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
    if {$upstream eq "" || [regexp {u_(clk|cfg)_sync|^lane_scan_|scan_in_} [$upstream getName]]} {
      continue
    }
    set order {}
    set from $upstream
    foreach group $groups {
      set order [concat $order [nearest_first $from $group]]
      set from [lindex $order end]
    }
    set added [expr {[hop $upstream [lindex $order 0]] + [hop [lindex $order end] $inst] - [hop $upstream $inst]}]
    for {set index 1} {$index < [llength $order]} {incr index} {
      set added [expr {$added + [hop [lindex $order [expr {$index - 1}]] [lindex $order $index]]}]
    }
    if {$best eq "" || $added < $best} {
      set best $added
      set next $inst
      set chain $order
    }
  }
  if {$best eq ""} {
    utl::error FLW 1109 "no $clock scan flop near the new flops to stitch them in front of"
  }
  set previous [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$next findITerm SI] connect $previous
  utl::report [format "ECO1 scan: %d %s flops in front of %s, %.0f um of hops added" [llength $chain] $clock [$next getName] $best]
}

set bytes {}
for {set byte 0} {$byte < 4} {incr byte} {
  lappend bytes [lrange $count_flops [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
stitch $block [list [list $counting] {*}$bytes] clk
stitch $block [list $added_flops] cfg_clk
step_done scan

# Hold on the new paths
# The count reaches the read data registers on cfg_clk, whose late source latency (the generator
# offset) asks about 60 ps more delay than its wire to the register file gives. Hold is repaired
# with the repair rounds' 15 ps margin, on the release's extraction and placement estimates for the
# new nets, with every net of the release held, so that the buffers go on new nets alone. Cells of
# the release can't be held too: the resizer then finds no load to buffer in front of their pins.
estimate_parasitics -placement
load_parasitics $::env(ECO1_SPEF)
step_done parasitics
set held {}
foreach net [signal_nets $block] {
  if {[dict exists $::eco_pins [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set ::env(HOLD_SLACK_MARGIN) 15
repair_timing_helper -hold
foreach object $held {
  $object setDoNotTouch 0
}
set known [dict create]
foreach inst $::eco1_cells {
  dict set known $inst 1
}
set buffers {}
set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $::eco_masters [$inst getName]] && ![dict exists $known $inst]} {
    lappend buffers $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set ::eco1_cells [concat $::eco1_cells $buffers]
utl::report "ECO1 hold: [llength $buffers] buffers on the new nets"
report_eco_timing place
step_done hold

# Fillers back where no new cell stands
set taken [dict create]
foreach inst $::eco1_cells {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
# The parts of a removed filler that no new cell covers are filled again, widest filler first.
# filler_placement can't do it here, since it takes the fillers already placed for free sites.
set fill_masters [lsort -integer -decreasing -index 0 [lmap name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  list [$master getWidth] $master
}]]
set restored 0
set dropped 0
set refilled 0
foreach filler $fillers {
  lassign $filler name master x0 y0 x1 orient
  set spans {}
  if {[dict exists $taken $y0]} {
    foreach span [dict get $taken $y0] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        lappend spans $span
      }
    }
  }
  if {![llength $spans]} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  incr dropped
  set free {}
  set x $x0
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $x} {
      lappend free [list $x [lindex $span 0]]
    }
    set x [expr {max($x, [lindex $span 1])}]
  }
  if {$x < $x1} {
    lappend free [list $x $x1]
  }
  foreach gap $free {
    lassign $gap x end
    foreach entry $fill_masters {
      lassign $entry width fill
      while {$x + $width <= $end} {
        set inst [odb::dbInst_create $block $fill "FILLER_eco1_[incr refilled]"]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
      }
    }
  }
}
utl::report "ECO1 fillers: $dropped under new cells removed, $restored back in place, $refilled new ones beside the new cells"
global_connect
check_placement -verbose
step_done fill

# Wires of every net whose pins changed go
eco_unroute_changed $block

# Cells added
set masters [dict create]
foreach inst $::eco1_cells {
  dict incr masters [[$inst getMaster] getName]
}
utl::report "ECO1 cells added: [llength $::eco1_cells] ([lsort -stride 2 -index 0 $masters])"
foreach {label insts} [list counter [concat $count_flops [list $counting] $gates] {rdata 29 to 31} $added_flops] {
  set xs [lmap inst $insts { lindex [centre_um $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre_um $inst] 1 }]
  utl::report [format "ECO1 %s flops and gates in x %.1f to %.1f, y %.1f to %.1f um" $label \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Clock arrivals at SS as the flat clock check reads them: the release's extraction, with placement
# estimates for the nets that it does not hold
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
sta::worst_slack_cmd max
foreach gate $gates byte {0 1 2 3} {
  set values {}
  foreach iterm [[$block findNet "clknet_eco1_count_$byte"] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend values [clock_arrival [get_pins [[$iterm getInst] getName]/CLK]]
    }
  }
  utl::report [format "ECO1 clock %s: clock pin %.1f ps, %d flops %.1f to %.1f ps" [$gate getName] \
    [clock_arrival [get_pins [$gate getName]/CLK]] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach inst [concat [list $counting] $added_flops] {
  utl::report [format "ECO1 clock %s: %.1f ps" [$inst getName] [clock_arrival [get_pins [$inst getName]/CLK]]]
}
clock_eco_summary after [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]] \
  [clock_eco_arrivals $block [list [clock_eco_tree $block clk] [clock_eco_tree $block cfg_clk]]]

write_db $::env(RESULTS_DIR)/eco1_place.odb
write_verilog $::env(RESULTS_DIR)/eco1_place.v
