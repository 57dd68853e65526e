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
