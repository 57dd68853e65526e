# Lanes on the trunk and every register tree balanced to the lane registers

source [file join [file dirname [info script]] floorplan.tcl]
set ::chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Lanes
foreach name $::lane_clock_pins {
  set lane [$block findInst $name]
  regexp {(\d)$} $name -> partition
  [$lane findITerm clk] connect [$block findNet clknet_trunk_column$lane_column($partition)]
}

# Constraints with the tree built
# The tree builder's clocks on the band roots go, and the SDC is read again.
delete_clock -all
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]

# Clock sinks below a net: the clock pins of scan flops, through buffers and clock gates
proc clock_sinks {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

# Latest propagated arrival at a pin
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop\)} [$path tag]]} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $latest
}

proc mean_arrival {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay chain of count buffers in front of the loads of a net, near x y (um). Each call rebuilds it.
proc delay_chain {name count loads x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::chain_source($name)]} {
    set ::chain_source($name) [[lindex $loads 0] getNet]
  }
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set net $::chain_source($name)
  for {set index 1} {$index <= $count} {incr index} {
    set inst [odb::dbInst_create $block $::chain_master ${name}_$index]
    set output [odb::dbNet_create $block [regsub {^clk_} ${name}_$index clknet_]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Chain length that brings the mean arrival at pins to a target. Each round takes the delay of a
# chain buffer from the last two, so two or three rounds settle it.
proc balance {name loads x y pins target} {
  set step 22.0
  set count 0
  set mean [mean_arrival $pins]
  for {set round 0} {$round < 6} {incr round} {
    set next [expr {max(0, $count + round(($target - $mean) / $step))}]
    utl::info FLW 964 [format "%s: %d buffers, mean %.1f ps, target %.1f ps" $name $count $mean $target]
    if {$next == $count} {
      break
    }
    set last_count $count
    set last_mean $mean
    delay_chain $name $next $loads $x $y
    set count $next
    set mean [mean_arrival $pins]
    if {$count != $last_count && abs($mean - $last_mean) > 1.0} {
      set step [expr {max(5.0, ($mean - $last_mean) / ($count - $last_count))}]
    }
  }
  return $mean
}

proc centre_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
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
set lane_middle [expr {($lane_path(min) + $lane_path(max)) / 2}]
set lane_pins {}
foreach name $::lane_clock_pins {
  lappend lane_pins [get_pins $name/clk]
}

# Targets
# The top's registers go to the middle of the lane registers. Where a band's tree is slower than
# that, the lanes wait for it behind a chain at the H-tree, as long as the latest lane register
# stays 15 ps inside the 595 ps insertion limit.
set lane_pin_mean [mean_arrival $lane_pins]
set target [expr {$lane_pin_mean + $lane_middle}]
foreach band {west south north channel east} {
  set band_pins($band) [clock_sinks [$block findNet clknet_band_$band]]
  if {[llength $band_pins($band)]} {
    set band_mean($band) [mean_arrival $band_pins($band)]
    utl::info FLW 965 [format "band %s: %d registers, mean %.1f ps with no chain" $band \
      [llength $band_pins($band)] $band_mean($band)]
    if {$band ni {channel east}} {
      set target [expr {max($target, $band_mean($band))}]
    }
  }
}
set target [expr {min($target, 595.0 - 15.0 - ($lane_path(max) - $lane_middle))}]
utl::info FLW 966 [format "lane pins %.1f ps, lane registers %.1f to %.1f ps behind them, target %.1f ps" \
  $lane_pin_mean $lane_path(min) $lane_path(max) $target]

# Lane chains, one in front of each half of the H-tree
foreach half {west east} {
  set inst [$block findInst clk_trunk_$half]
  lassign [centre_of $inst] x y
  set loads($half) [list [$inst findITerm A]]
  set position($half) [list $x $y]
}
set lane_step 22.0
set lane_count 0
set lane_mean [expr {$lane_pin_mean + $lane_middle}]
for {set round 0} {$round < 6} {incr round} {
  set next [expr {max(0, $lane_count + round(($target - $lane_mean) / $lane_step))}]
  utl::info FLW 964 [format "lane chains: %d buffers, lane registers %.1f ps, target %.1f ps" $lane_count $lane_mean $target]
  if {$next == $lane_count} {
    break
  }
  foreach half {west east} {
    delay_chain clk_lane_delay_$half $next $loads($half) {*}$position($half)
  }
  set last [list $lane_count $lane_mean]
  set lane_count $next
  set lane_mean [expr {[mean_arrival $lane_pins] + $lane_middle}]
  if {abs($lane_mean - [lindex $last 1]) > 1.0} {
    set lane_step [expr {max(5.0, ($lane_mean - [lindex $last 1]) / ($lane_count - [lindex $last 0]))}]
  }
}

# Band chains, in front of each band's tap
foreach band {west south north channel east} {
  if {![llength $band_pins($band)]} {
    continue
  }
  set tap [$block findInst clk_tap_$band]
  balance clk_${band}_delay [list [$tap findITerm A]] {*}[centre_of $tap] $band_pins($band) $target
}

# cfg_clk
# The whole cfg_clk tree hangs behind a chain at the port, so its registers meet clk's top
# registers and the paths between the two clocks hold without delay cells.
set clk_pins {}
foreach band {west south north channel east} {
  set clk_pins [concat $clk_pins $band_pins($band)]
}
set clk_mean [mean_arrival $clk_pins]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_pins [clock_sinks $cfg_net]
set cfg_loads {}
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cfg_loads $iterm
  }
}
set cfg_root [[lindex $cfg_loads 0] getInst]
balance clk_cfg_delay $cfg_loads {*}[centre_of $cfg_root] $cfg_pins $clk_mean

detailed_placement
global_connect
utl::info FLW 967 [format "after legalization: lane pins %.1f ps, clk registers %.1f ps, cfg_clk registers %.1f ps" \
  [mean_arrival $lane_pins] [mean_arrival $clk_pins] [mean_arrival $cfg_pins]]

# Constraints once more
# The port delays now count from the register nearest the mean clock arrival, which the chains
# have moved. Any warning here means that a name or a reference pin was lost, so it stops the stage.
utl::teeStringBegin
source $::env(TOP_TREE_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $messages line]} {
  utl::error FLW 968 "the SDC read with warnings after the tree: $line"
}
set_propagated_clock [all_clocks]
