# Constraints of one mode as sign-off reads them, written out for the hand-off

# setup.tcl reads FLOW_DB from RESULTS_DIR, here the level's final folder.
set ::env(RESULTS_DIR) [file dirname $::env(SDC_DB)]
set ::env(FLOW_DB) [file tail $::env(SDC_DB)]
source [file join [file dirname [info script]] setup.tcl]

# The flow leaves scan_en free in the top's functional mode. Sign-off holds it at 0.
unset -nocomplain ::env(SCAN_EN_FREE)

# Port delays count from the register nearest the mean clock arrival, measured on the parasitics.
set ::clock_tree_built 1
read_spef $::env(SDC_SPEF)
read_sdc $::env(SDC_MODE_FILE)
write_sdc -no_timestamp $::env(SDC_TO)
