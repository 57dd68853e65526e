# Taps balanced again on global-route parasitics, ahead of the global-route stage's repair

# Run top-r5 showed every tap 10 to 25 ps later on the global route than on the tree's estimate.
# Each round measures all taps, changes every chain at once and routes the changes in one
# incremental pass, because estimates read while the router is in incremental mode miss the changes.
# The tree step's target stays.
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
set ::balance_parasitics global_routing
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Arrivals with the SDC's late derate and without the generator offset, as the tree step balanced them
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}

# Route
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_taps $::env(REPORTS_DIR)/clock_taps_grt_before.txt

# Groups
set target [[odb::dbDoubleProperty_find $block clock_target] getValue]
set handle [open $::env(LANE_SLOW_LIB)]
set text [read $handle]
close $handle
set start [string first {pin("clk")} $text]
set clock_pin [string range $text $start [string first {pin("} $text [expr {$start + 10}]]]
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $clock_pin -> lane_path($kind)]} {
    utl::error FLW 972 "no $kind clock tree path on the lane clock pin in $::env(LANE_SLOW_LIB)"
  }
}
set late_derate 1.05
foreach kind {min max} {
  set lane_path($kind) [expr {$lane_path($kind) * $late_derate}]
}
set lane_middle [expr {($lane_path(min) + $lane_path(max)) / 2}]

# Each chain with the buffer it feeds, its registers and how it may move: a lane half never more
# than a third of a buffer past the target, a spine root by its latest tap and only ever shorter,
# every tap to its mean. In run top-r6 a lane half 0.9 ps past the target lost its buffer and came
# 30 ps early.
set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "racc_lane"} {
    regexp {(\d)$} [$inst getName] -> partition
    lappend half_pins([expr {$lane_column($partition) < 2 ? "west" : "east"}]) [get_pins [$inst getName]/clk]
  }
}
foreach half {west east} {
  lappend chains [list clk_lane_delay_$half clk_trunk_$half [list $half_pins($half)] lane]
}
foreach band {south north} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp "^clk_band_${band}_\\d+\$" [$inst getName]]} {
      lappend groups [clock_sinks [[$inst findITerm Y] getNet]]
    }
  }
  lappend chains [list clk_${band}_delay clk_spine_${band}_root $groups root]
}
foreach inst [$block getInsts] {
  if {[regexp {^clk_band_(\w+)$} [$inst getName] -> short]} {
    set pins [clock_sinks [[$inst findITerm Y] getNet]]
    if {[llength $pins]} {
      lappend chains [list clk_${short}_delay [$inst getName] [list $pins] tap]
    }
  }
}

proc chain_value {groups kind middle} {
  set value 0.0
  foreach pins $groups {
    set value [expr {max($value, [mean_of $pins])}]
  }
  if {$kind eq "lane"} {
    set value [expr {$value + $middle}]
  }
  return $value
}

# Rounds
# A chain buffer moves its registers by 26 to 30 ps. Roots go first, so that the taps behind them
# are judged after the move.
set step 27.3
foreach kinds {{lane root} {tap} {tap}} {
  load_clock_parasitics
  sta::worst_slack_cmd max
  set changes {}
  foreach chain $chains {
    lassign $chain name buffer groups kind
    if {$kind ni $kinds} {
      continue
    }
    set value [chain_value $groups $kind $lane_middle]
    set count [chain_length $name]
    set change [expr {($target - $value) / $step}]
    if {$kind eq "lane"} {
      set change [expr {int(floor($change + 0.7))}]
    } elseif {$kind eq "root"} {
      set change [expr {min(0, int(floor($change + 0.5)))}]
    } else {
      set change [expr {round($change)}]
    }
    set next [expr {max(0, $count + $change)}]
    utl::info FLW 973 [format "%s: %d buffers, %.1f ps, target %.1f ps, to %d" $name $count $value $target $next]
    if {$next != $count} {
      lappend changes [list $name $next $buffer]
    }
  }
  if {![llength $changes]} {
    continue
  }
  global_route -start_incremental
  foreach change $changes {
    lassign $change name next buffer
    set inst [$block findInst $buffer]
    lassign [centre_of $inst] x y
    delay_chain $name $next [$inst findITerm A] [expr {$x - 1.0}] $y
  }
  detailed_placement
  global_route -end_incremental
}

# cfg_clk to the clk registers
load_clock_parasitics
sta::worst_slack_cmd max
set clk_pins {}
foreach chain $chains {
  lassign $chain name buffer groups kind
  if {$kind eq "tap"} {
    set clk_pins [concat $clk_pins [lindex $groups 0]]
  }
}
set clk_mean [mean_of $clk_pins]
set cfg_pins [clock_sinks [[$block findBTerm cfg_clk] getNet]]
set cfg_mean [mean_of $cfg_pins]
set cfg_count [chain_length clk_cfg_delay]
set cfg_next [expr {max(0, $cfg_count + round(($clk_mean - $cfg_mean) / $step))}]
utl::info FLW 973 [format "clk_cfg_delay: %d buffers, %.1f ps, target %.1f ps, to %d" $cfg_count $cfg_mean $clk_mean $cfg_next]
if {$cfg_next != $cfg_count} {
  if {$cfg_count} {
    set root_net [[[$block findInst clk_cfg_delay_$cfg_count] findITerm Y] getNet]
  } else {
    set root_net [[$block findBTerm cfg_clk] getNet]
  }
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 974 "the cfg_clk chain drives [llength $loads] loads, expected its tree's root buffer"
  }
  lassign [centre_of [[lindex $loads 0] getInst]] x y
  global_route -start_incremental
  delay_chain clk_cfg_delay $cfg_next [lindex $loads 0] [expr {$x - 1.0}] $y
  detailed_placement
  global_route -end_incremental
}

estimate_parasitics -global_routing
report_taps $::env(REPORTS_DIR)/clock_taps_grt.txt
orfs_write_db $::env(RESULTS_DIR)/$::env(FLOW_DB)
