# Clock trunk finished and balanced, then timing repair with the SDC read again

source [file join [file dirname [info script]] clock_balance.tcl]
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# Timing repair
# Hold at the fast corner takes a few thousand buffers, mostly on the scan hops between branches,
# more than the default limit of a fifth of the instances allows.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
