# Libraries, database and wire models for our own sessions, run through the ORFS run target

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
