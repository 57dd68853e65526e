# Hold in shift mode, which the stock repair never sees because it reads the functional SDC

# The reset pins are timed against the shift clock in this mode, and their synchronizers' first
# stages sit later than the registers that the port delays count from.
source [file join [file dirname [info script]] .. common setup.tcl]

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/$::env(FLOW_DB)
