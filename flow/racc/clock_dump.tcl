# Clock nets of the top with their arrivals, for the clock tree picture

source [file join [file dirname [info script]] .. common setup.tcl]

# Parasitics before the SDC as well, because the port delays count from the measured mean arrival
set ::clock_tree_built 1
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
sta::worst_slack_cmd max

# Latest arrival of a rising clock edge at a pin, as {clock ps}. Behind an inverter that edge is
# the pin's falling one, so both transitions are searched.
proc rising_arrival {name} {
  set pin [sta::find_pin $name]
  set clock {}
  set latest {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {(\S+) \^ \(clock prop\)} [$path tag] -> edge_clock]} {
          set arrival [sta::time_sta_ui [$path arrival]]
          if {$latest eq {} || $arrival > $latest} {
            set clock $edge_clock
            set latest $arrival
          }
        }
      }
      $paths finish
    }
  }
  if {$latest eq {}} {
    error "no rising clock arrival at $name"
  }
  return [list $clock $latest]
}

proc location {name} {
  lassign [sta::pin_location [sta::find_pin $name]] x y
  return [format "%.3f %.3f" [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc driven_nets {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Clock nets
set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] $net
}
if {[dict size $clock_nets] == 0} {
  error "no clock nets in [$block getName]"
}

# Cells that drive a clock net further
set tree_cells [dict create]
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict set tree_cells [[$iterm getInst] getName] 1
    }
  }
}

set dump [open $::env(CLOCK_DUMP) w]

# Outline and lanes
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $dump [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "racc_lane"} {
    set box [$inst getBBox]
    puts $dump [format "lane %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Each net with its driver, then its loads. A load whose cell drives another clock net is part of
# the tree, one whose cell drives nothing is a dummy load of the tree builder, and the rest are sinks.
set sinks 0
foreach name [lsort [dict keys $clock_nets]] {
  set net [dict get $clock_nets $name]
  set driver {}
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getName]
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {$driver eq {}} {
    error "clock net $name has no driver"
  }
  lassign [rising_arrival $driver] clock arrival
  puts $dump [format "net %s %s %s %s %.1f" $name $clock $driver [location $driver] $arrival]
  foreach iterm $loads {
    set load [$iterm getName]
    set inst [$iterm getInst]
    set kind sink
    if {[dict exists $tree_cells [$inst getName]]} {
      set kind tree
    } elseif {[driven_nets $inst] == 0} {
      set kind dummy
    }
    if {$kind eq "sink"} {
      incr sinks
    }
    lassign [rising_arrival $load] clock arrival
    puts $dump [format "load %s %s %s %.1f" $load $kind [location $load] $arrival]
  }
}
close $dump
puts "clock nets [dict size $clock_nets], sinks $sinks, written to $::env(CLOCK_DUMP)"
