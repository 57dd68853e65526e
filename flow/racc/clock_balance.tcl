# Lanes on the trunk and every register tree balanced to the lane registers

source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
set ::balance_parasitics placement

# Lanes
# After the tree the lane pins wait on their own, off the net. A later stage finds them connected.
set lane_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "racc_lane"} {
    lappend lane_insts $inst
  }
}
foreach lane $lane_insts {
  regexp {(\d)$} [$lane getName] -> partition
  set pin [$lane findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [$block findNet clknet_trunk_column$lane_column($partition)]
  }
}

# Constraints with the tree built
# Only the tree builder's clocks go. Deleting the SDC's own clocks left the port delays' reference
# pins dangling (ORD-2018) once the SDC was read again.
foreach clock [all_clocks] {
  if {[string match clk_band_* [get_name $clock]]} {
    delete_clock $clock
  }
}
set ::clock_tree_built 1
load_clock_parasitics
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]

# Arrivals as the flat clock check reads them
# The window and the lane pin budget are judged with the SDC's late derate and without the cfg_clk
# generator offset. The SDC is read again after the chains, which brings the offset back.
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}

# Lane registers
# They sit between the least and the most of the lane's own clock tree path behind its pin, as its
# slow Liberty view gives them.
set handle [open $::env(LANE_SLOW_LIB)]
set text [read $handle]
close $handle
set start [string first {pin("clk")} $text]
set clock_pin [string range $text $start [string first {pin("} $text [expr {$start + 10}]]]
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $clock_pin -> lane_path($kind)]} {
    utl::error FLW 963 "no $kind clock tree path on the lane clock pin in $::env(LANE_SLOW_LIB)"
  }
}
# The view's path is scaled by the late derate, as the pins' arrivals are
set late_derate 1.05
foreach kind {min max} {
  set lane_path($kind) [expr {$lane_path($kind) * $late_derate}]
}
set lane_middle [expr {($lane_path(min) + $lane_path(max)) / 2}]
set lane_pins {}
foreach lane $lane_insts {
  lappend lane_pins [get_pins [$lane getName]/clk]
}

# Taps and their registers
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_band_(\w+)$} [$inst getName]]} {
    set name [$inst getName]
    set pins [clock_sinks [[$inst findITerm Y] getNet]]
    if {[llength $pins]} {
      lappend taps $name
      set tap_pins($name) $pins
    }
  }
}
set taps [lsort $taps]

# Target
# The top's registers go to the middle of the lane registers, at least 569 ps. A slower tap raises
# the target, as far as the lane pins may wait (394 ps) and the latest lane register stays at 609 ps.
# These lie about 60 ps above the routed figures, because this estimate and the global route's read
# the clock wires on M6 and M7 at their double spacing too slow. The routed clock ECO brings the tree
# into its window.
set lane_pin_mean [mean_arrival $lane_pins]
set target 569.0
foreach tap $taps {
  set tap_mean($tap) [mean_of $tap_pins($tap)]
  utl::info FLW 965 [format "%s: %d registers, mean %.1f ps" $tap [llength $tap_pins($tap)] $tap_mean($tap)]
  set target [expr {max($target, $tap_mean($tap))}]
}
set target [expr {min($target, 394.0 + $lane_middle, 609.0 - ($lane_path(max) - $lane_middle))}]

# The balance on the global route reads the target from the block.
odb::dbDoubleProperty_create $block clock_target $target
utl::info FLW 966 [format "lane pins %.1f ps, lane registers %.1f to %.1f ps behind them, target %.1f ps" \
  $lane_pin_mean $lane_path(min) $lane_path(max) $target]

# Lane chains, one in front of each half of the H-tree
# A chain buffer moves the lanes by 29 ps, so they stay at most a third of a buffer past the target,
# which keeps their pins inside the 380 ps budget.
proc lane_register_mean {pins middle} {
  return [expr {[mean_arrival $pins] + $middle}]
}
foreach lane $lane_insts {
  regexp {(\d)$} [$lane getName] -> partition
  lappend half_pins([expr {$lane_column($partition) < 2 ? "west" : "east"}]) [get_pins [$lane getName]/clk]
}
foreach half {west east} {
  balance clk_lane_delay_$half [$block findInst clk_trunk_$half] \
    [list lane_register_mean $half_pins($half) $lane_middle] $target floor
}

# Spine chains
# One chain in front of each spine's root brings its latest tap to the target, and a short chain in
# front of each other tap brings that tap up to it.
foreach band {south north} {
  set groups {}
  foreach tap $taps {
    if {[string match clk_band_${band}_* $tap]} {
      lappend groups $tap_pins($tap)
    }
  }
  if {[llength $groups]} {
    balance clk_${band}_delay [$block findInst clk_spine_${band}_root] [list latest_group $groups] $target
  }
}
foreach tap $taps {
  regsub {^clk_band_} $tap {} short
  balance clk_${short}_delay [$block findInst $tap] [list mean_arrival $tap_pins($tap)] $target
}

# cfg_clk
# The whole cfg_clk tree hangs behind a chain at the port, so its registers meet clk's top
# registers and the paths between the two clocks hold without delay cells.
set clk_pins {}
foreach tap $taps {
  set clk_pins [concat $clk_pins $tap_pins($tap)]
}
set clk_mean [mean_arrival $clk_pins]
set cfg_port_net [[$block findBTerm cfg_clk] getNet]
set cfg_pins [clock_sinks $cfg_port_net]
set cfg_first [$block findInst clk_cfg_delay_1]
if {$cfg_first ne "NULL"} {
  set cfg_root_net [[[$block findInst clk_cfg_delay_[chain_length clk_cfg_delay]] findITerm Y] getNet]
} else {
  set cfg_root_net $cfg_port_net
}
set cfg_loads {}
foreach iterm [$cfg_root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cfg_loads $iterm
  }
}
if {[llength $cfg_loads] != 1} {
  utl::error FLW 971 "cfg_clk drives [llength $cfg_loads] loads at its root, expected its tree's root buffer"
}
balance clk_cfg_delay [[lindex $cfg_loads 0] getInst] [list mean_arrival $cfg_pins] $clk_mean

utl::info FLW 967 [format "balanced: lane pins %.1f ps, clk registers %.1f ps, cfg_clk registers %.1f ps" \
  [mean_arrival $lane_pins] [mean_arrival $clk_pins] [mean_arrival $cfg_pins]]

detailed_placement
global_connect

# Constraints once more
# The port delays count from the register nearest the mean clock arrival, which the chains have
# moved. Any warning here means that a name or a reference pin was lost, so it stops the stage.
utl::teeStringBegin
source $::env(TOP_TREE_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $messages line]} {
  utl::error FLW 968 "the SDC read with warnings after the tree: $line"
}
set_propagated_clock [all_clocks]
