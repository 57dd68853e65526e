# Stage export: database, DEF and netlist under one name

source [file join [file dirname [info script]] setup.tcl]

file mkdir [file dirname $::env(EXPORT_TO)]
write_db $::env(EXPORT_TO).odb
write_def $::env(EXPORT_TO).def
write_verilog $::env(EXPORT_TO).v
