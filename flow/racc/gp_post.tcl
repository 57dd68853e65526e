# After global placement: the drain into the south band, the lane chains' port registers into the
# east band, the clk reset tree off the lane columns, clock gates to their registers, then the top scan chains

source [file join [file dirname [info script]] drain_band.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] gates_to_sinks.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells, after the chains so that none joins one
source [file join [file dirname [info script]] .. common spares.tcl]
