# Routed ECO of the top: slew, setup and hold repair on extracted parasitics, and a new detailed route
#
# The stage runs it twice. The first round reads the clock ECO's database (eco_clock.tcl), whose
# changed clock nets carry guides and no wires yet, so the extraction leaves them to the global-route
# estimates, as it does every net that the repair changes. Those estimates read long new nets too
# fast: on run top-r8 one round ended at -17.8 ps of setup and -4.8 ps of hold at FF on nets it had
# made, where it had judged them met. The second round repairs the first round's routed and extracted
# result, where only its own few changes rest on estimates. ECO_NAME names each round's files.

source [file join [file dirname [info script]] .. common setup.tcl]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_procs.tcl]

# Fillers go first. Removed once the parasitics were loaded, as in the second round's filled
# database on run top-r8, they left the resizer in a state that it refused (EST-0104).
remove_fillers
set spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
extract $block $spef
step_done extraction

# Parasitics and constraints
# Global-route estimates come first, so that the resizer estimates each net it changes from its
# incremental global route. The extraction then replaces them on every routed net. The SDC sets the
# port delays at the mean clock arrival, which it measures on the parasitics already loaded.
# On a database that the stage itself routed, the global-route estimate misses pins of nets whose
# guides the first round kept (EST-0026), so the second round (ECO_ESTIMATE=placement) estimates the
# few nets it changes from placement.
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
load_parasitics $spef
read_sdc $::env(SDC_FILE)
load_parasitics $spef
step_done parasitics
report_eco_timing before

# Repeaters at the lane inputs
# The lane views allow 150 ps at their data inputs, and the lanes' inputs on the edges that face the
# channels are reached from the bands around the lanes' own columns. On run top-r8 the ECO's repair
# left 35 of them at 151 to 227 ps: it judged each new net on its global-route estimate, and put the
# repeater next to the driver, 110 to 125 um from the lane pin. Every lane data input on a net that
# the repair made or changed, whose driver is more than 90 um away, gets a repeater of its own just
# outside the pin, before setup and hold repair.
proc lane_input_repeaters {block} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "racc_lane"} {
      continue
    }
    set lane [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $pin eq "clk" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      # Nets that kept their pins keep their extracted wire, which the repair has judged already
      if {[dict exists $::eco_pins [$net getName]] && [dict get $::eco_pins [$net getName]] eq [net_pins $net]} {
        continue
      }
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getBBox]
        }
      }
      foreach port [$net getBTerms] {
        set driver [$port getBBox]
      }
      if {$driver eq ""} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set dx [expr {([$driver xMin] + [$driver xMax]) / 2.0 / $dbu}]
      set dy [expr {([$driver yMin] + [$driver yMax]) / 2.0 / $dbu}]
      if {abs($x - $dx) + abs($y - $dy) <= 90.0} {
        continue
      }
      # One micron outside the lane edge that holds the pin
      set edges [list [list [expr {$x - [$lane xMin] / double($dbu)}] -1 0] \
        [list [expr {[$lane xMax] / double($dbu) - $x}] 1 0] \
        [list [expr {$y - [$lane yMin] / double($dbu)}] 0 -1] \
        [list [expr {[$lane yMax] / double($dbu) - $y}] 0 1]]
      lassign [lindex [lsort -real -index 0 $edges] 0] gap sx sy
      set bx [expr {$sx < 0 ? [$lane xMin] / double($dbu) - 1.0 : ($sx > 0 ? [$lane xMax] / double($dbu) + 1.0 : $x)}]
      set by [expr {$sy < 0 ? [$lane yMin] / double($dbu) - 1.0 : ($sy > 0 ? [$lane yMax] / double($dbu) + 1.0 : $y)}]
      incr count
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$pin] \
        -location [list $bx $by] -buffer_name lane_repeater_$count -net_name lane_repeater_net_$count
    }
  }
  utl::report "ECO $count lane inputs got a repeater"
}

# Repair cells beyond a lane from their own pins
# A lane's area holds no top track, so a net whose driver and load lie on opposite sides of a lane,
# both within its columns (or both within its rows), has to go round it through a channel. On run
# top-b6 the first round's slew repair put four BUFx8 in the north band next to their drivers, each
# with its single load in the middle channel below lane 3 or lane 5; the incremental global route
# took each new net straight across the lane and the stage stopped on congestion (GRT-0116), with
# all of its overflow on those four nets. Every cell that the round added, with a pin of its nets
# beyond a lane from it, moves into the channel beside that lane on the side of the shorter way round,
# halfway along the lane, so that each of its nets takes one half of the way round and its bounding
# box holds the channel. A lane pin counts as beyond the lane from a cell on the other side of it. The
# lane input repeaters stay by their pins; a new driver of one moves. The legalization then gives
# each moved cell a site.
proc lane_crossing_moves {block step} {
  set dbu [$block getDbUnitsPerMicron]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "racc_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $::eco_masters [$inst getName]] || [[$inst getMaster] isBlock]
        || [string match lane_repeater_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set pin [$other getBBox]
          lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
        }
      }
      foreach port [$net getBTerms] {
        set pin [$port getBBox]
        lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
      }
    }
    set target {}
    foreach lane $lanes {
      lassign $lane lx0 ly0 lx1 ly1
      foreach pin $pins {
        lassign $pin px py
        if {$x > $lx0 && $x < $lx1 && $px > $lx0 && $px < $lx1 && min($y, $py) <= $ly0 + 2.0 && max($y, $py) >= $ly1 - 2.0} {
          # Across the lane's rows: into the channel west or east of it, halfway up
          set west [expr {$x + $px - 2.0 * $lx0}]
          set east [expr {2.0 * $lx1 - $x - $px}]
          set target [list [expr {$west <= $east ? $lx0 - 6.0 : $lx1 + 6.0}] [expr {($ly0 + $ly1) / 2.0}]]
        } elseif {$y > $ly0 && $y < $ly1 && $py > $ly0 && $py < $ly1 && min($x, $px) <= $lx0 + 2.0 && max($x, $px) >= $lx1 - 2.0} {
          # Across its columns: into the channel south or north of it, halfway along
          set south [expr {$y + $py - 2.0 * $ly0}]
          set north [expr {2.0 * $ly1 - $y - $py}]
          set target [list [expr {($lx0 + $lx1) / 2.0}] [expr {$south <= $north ? $ly0 - 6.0 : $ly1 + 6.0}]]
        }
        if {$target ne ""} {
          break
        }
      }
      if {$target ne ""} {
        break
      }
    }
    if {$target eq ""} {
      continue
    }
    lassign $target tx ty
    utl::report [format "ECO %s: %s moves from (%.1f, %.1f) to (%.1f, %.1f), clear of the lane at (%.1f, %.1f)" \
      $step [$inst getName] $x $y $tx $ty [lindex $lane 0] [lindex $lane 1]]
    $inst setLocation [expr {round($tx * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}] \
      [expr {round($ty * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
    incr moved
  }
  utl::report "ECO $step: $moved new cells moved clear of a lane"
}

# Cells and pins before the repair
eco_snapshot $block
step_done snapshot

# Repair at both corners with the flow's margins
# The first round routes the nets it changes by an incremental global route. In the second, the
# incremental route stopped on run top-r8 (GRT-0703: a pin that no segment of the stored routing
# reaches, on the nets of EST-0026 above), so that round routes the whole top again after its repair.
set incremental [expr {!([info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "placement")}]
if {$incremental} {
  global_route -start_incremental
}
repair_design_helper
step_done repair_design
lane_crossing_moves $block repair_design
step_done lane_crossing_design
lane_input_repeaters $block
step_done lane_repeaters
repair_timing_helper -setup
step_done repair_setup
# Hold with a 15 ps margin: on run top-r8 the flow's 5 ps left -4.0 ps at FF once the new nets
# were routed and extracted.
set ::env(HOLD_SLACK_MARGIN) 15
repair_timing_helper -hold
step_done repair_hold

# Reset synchronizers in shift mode
# The functional SDC drops hold from rst_n and cfg_rst_n, which are asynchronous there, but the shift
# SDC times them as data inputs, and run top-r8 missed hold by 13.5 ps at SS into the first stage of
# the clk synchronizer. Reading the shift SDC in this session for a repair left both modes'
# constraints in force, in which the repair saw neither. Each first stage gets two BUFx2 at its D
# pin (about 35 ps at SS); the reset input has a whole clk period for setup, and takes about 130 ps.
foreach sync {u_clk_sync u_cfg_sync} {
  if {[$block findInst eco_reset_hold_${sync}_1] ne "NULL"} {
    continue
  }
  foreach index {1 2} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "u_reset/$sync/first_stage\$_DFF_P_/D"] \
      -buffer_name eco_reset_hold_${sync}_$index -net_name eco_reset_hold_net_${sync}_$index
  }
}
step_done reset_hold
lane_crossing_moves $block repair_timing
step_done lane_crossing_timing

eco_legalize $block
step_done legalization

# Global route of the changed nets
# The wires of every net whose pins changed or moved go, and a global route lays guides for them
# round the wires of the others, which keep their guides. The first round ends its incremental route
# first; that route has no iterations to clear overflow, and on a probe of run top-b6's first round,
# with the cells moved clear of the lanes, it still ended with congestion, where the global route
# below cleared it in three extra iterations. The global route's verdict stands.
eco_unroute_changed $block
if {$incremental} {
  global_route -end_incremental -allow_congestion
}
global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
step_done global_route

# Detailed route with the flow's settings
# Every other signal wire goes too, and the router lays the whole top again along the kept guides.
# It can't route part of a routed database: its first pass rips up and lays again every wire in
# every window, and kept wires ended that pass with over a million violations. Held as fixed special
# wiring instead, they let it route the changed nets alone in 34 minutes, but it counted none of the
# 569 corner, end-of-line and other spacing violations that sign-off then found between its new
# wires and the held ones.
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The router's arguments are the flow's own (as its detailed route step builds them), and antennas
# are repaired as that step repairs them, with a route after each repair.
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

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done fill

# Timing on a new extraction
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
source [file join [file dirname [info script]] clock_eco.tcl]
clock_eco_report $block after
write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
