# Scan chains: four chains stitched by location, scan_in[i] to scan_out[i]

# Chains 0 and 1 serve the west half and leave by the west edge, chains 2 and 3 the east half.
# Each half is cut at the median height, so the four chains differ in length by one flop at most.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]

set by_x [lsort -integer -index 1 $flops]
set west [lrange $by_x 0 [expr {$count / 2 - 1}]]
set east [lrange $by_x [expr {$count / 2}] end]
set groups {}
foreach half [list $west $east] {
  set by_y [lsort -integer -index 2 $half]
  set cut [expr {[llength $by_y] / 2}]
  lappend groups [lrange $by_y 0 [expr {$cut - 1}]] [lrange $by_y $cut end]
}

# Every scan port meets a buffer of its own beside its pin, as the functional ports got one from the
# placer. The buffer joins the port's net to the inner net and is legalized with the rest.
proc buffer_port {port outer inner name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  set pin [$port getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setPlacementStatus PLACED
}

# Within a chain the flops are taken in rows of 5 um, alternating direction, so neighbours stay close.
set row_height [expr {5 * $dbu}]
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set ordered {}
  foreach flop [lindex $groups $chain] {
    lassign $flop inst x y
    set row [expr {$y / $row_height}]
    lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 2 $ordered]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set outer [$port getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $outer
  }
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  buffer_port $port $outer $previous scan_in_${chain}_buffer
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out is tied low in the RTL. The tie cell goes and the port's buffer takes the last flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set outer [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $port connect $outer
  buffer_port $port $previous $outer scan_out_${chain}_buffer
  lappend lengths [llength $ordered]
}
utl::info FLW 930 "stitched $count scan flops into chains of $lengths"

# Supply pins of the cells that this stage added
global_connect

# Spare cells, after the chains so that none joins one
source [file join [file dirname [info script]] .. common spares.tcl]
