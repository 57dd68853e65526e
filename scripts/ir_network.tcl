# Resistors of one supply net as the sign-off command's ir check builds them, for ir_layers.py
#   ODB      the database that the check read
#   IR_DIR   the check's ir folder, whose NET.tcl gives the resistances and feeds it set
#   NET      VDD or VSS
#   OUT      the network file to write

# Supply, layer resistances and feeds from the check's own script of the net
namespace eval ::so {}
set handle [open [file join $::env(IR_DIR) $::env(NET).tcl]]
set script [read $handle]
close $handle
foreach name {volts ohms sources} {
  if {![regexp -line "^set ::so::$name .*\$" $script line]} {
    error "no $name in $::env(IR_DIR)/$::env(NET).tcl"
  }
  eval $line
}

read_db $::env(ODB)
set tech [ord::get_db_tech]
dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::so::volts
  }
  if {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Feed points as the check states them. The solver places its nodes around each feed, so the net's
# pins become plain wires and a single pin holds the feed boxes, as in the check.
set net [$block findNet $::env(NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
if {$term eq ""} {
  set term [odb::dbBTerm_create $net feed]
}
set pin [odb::dbBPin_create $term]
foreach source $::so::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

# write_pg_spice stops at the current sinks (map::at), since nothing here gives the cells a power.
# The resistors are written first and are complete by then, and ir_layers.py finds every segment of
# the check's current file among them.
file delete -force $::env(OUT)
if {[catch {write_pg_spice -net $::env(NET) $::env(OUT)} message]} {
  set handle [open $::env(OUT)]
  set written [read $handle]
  close $handle
  if {![regexp -line {^\* Sinks$} $written]} {
    error "write_pg_spice failed before the sinks: $message"
  }
  puts "write_pg_spice stopped at the sinks ($message); resistors complete"
}
