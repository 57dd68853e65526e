# Drain cells into the south band, after global placement

# Left free, the global placer put the FIFO entries of the row 1 lanes near those lanes' drain pins
# in the middle channel and, with the soft blockage there, half of them in the north band. One FIFO
# slot then spread over 250 um and its clock branch ran 340 ps late. Every drain cell outside the
# south band is therefore moved straight down into it, keeping its x, and the detailed placer
# legalizes the band. A fence region would be the usual way, but the global placer counts the whole
# core's unplaceable area into a region and diverges (GPL-0305).
source [file join [file dirname [info script]] floorplan.tcl]

set band_top [expr {round(($row_y(0) - 1.0) * $dbu)}]
set band_bottom [[$block getCoreArea] yMin]
set moved 0
set index 0
foreach inst [$block getInsts] {
  if {![string match u_drain/* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$y + $height > $band_top} {
    # Spread over the band's height by a fixed stride, so that the cells of one column do not pile up
    set span [expr {$band_top - $band_bottom - $height}]
    $inst setLocation $x [expr {$band_bottom + ($index * 7919) % $span}]
    incr moved
  }
  incr index
}
utl::info FLW 955 "moved $moved of $index drain cells into the south band"

# The timing-driven global placer buffers nets at the cells' positions before the move, so a net
# between two drain cells can keep a chain of its repeaters where the cells used to be. In run
# top-e1 the clear gate of lane 7's parity register ran 380 um north and back through three of
# them and missed setup by 147 ps after global route. Such a chain, driven by a drain cell, loading
# only drain cells and standing partly outside the band, is taken out; the repair after placement
# buffers the net again where its cells now are.
proc drain_band_is_repeater {inst} {
  expr {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}
proc drain_band_pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc drain_band_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set chain_repeaters {}
set chains 0
set visited [dict create]
foreach inst [$block getInsts] {
  if {![drain_band_is_repeater $inst] || [dict exists $visited [$inst getName]]} {
    continue
  }
  # Up to the chain's head, then down through every repeater of the chain to its loads
  set head $inst
  while {1} {
    set net [drain_band_pin_net $head 0]
    set driver [expr {$net eq "NULL" ? "NULL" : [drain_band_driver $net]}]
    if {$driver eq "NULL" || ![drain_band_is_repeater $driver]} {
      break
    }
    set head $driver
  }
  set repeaters {}
  set loads_in_drain 1
  set outside 0
  set todo [list $head]
  while {[llength $todo]} {
    set repeater [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend repeaters $repeater
    dict set visited [$repeater getName] 1
    if {[lindex [$repeater getLocation] 1] + [[$repeater getMaster] getHeight] > $band_top} {
      set outside 1
    }
    set net [drain_band_pin_net $repeater 1]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      set loads_in_drain 0
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[drain_band_is_repeater $load]} {
        lappend todo $load
      } elseif {![string match u_drain/* [$load getName]]} {
        set loads_in_drain 0
      }
    }
  }
  if {$driver eq "NULL" || ![string match u_drain/* [$driver getName]] || !$loads_in_drain || !$outside} {
    continue
  }
  incr chains
  lappend chain_repeaters {*}$repeaters
}
# remove_buffers with no instance takes out every buffer of the design, so the list is checked
if {[llength $chain_repeaters]} {
  set cells [get_cells [lmap repeater $chain_repeaters {$repeater getName}]]
  if {[llength $cells] != [llength $chain_repeaters]} {
    utl::error FLW 992 "found [llength $cells] of the [llength $chain_repeaters] chain repeaters in the timer"
  }
  remove_buffers {*}$cells
}
utl::info FLW 991 "took out $chains repeater chains of [llength $chain_repeaters] repeaters between drain cells left outside the south band"
