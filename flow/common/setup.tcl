# Libraries, database and wire models for our own sessions, run through the ORFS run target

source $::env(SCRIPTS_DIR)/util.tcl

# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1, as in scan shift, because the
# falling arc's condition then holds and disables the gate's default arc. That would leave every register
# behind a gate untimed. Sign-off times them, so with GATES_HELD_OPEN set our own sessions read a copy of
# each Liberty file with that condition removed.
if {[info exists ::env(GATES_HELD_OPEN)]} {
  set open_gates [file join $::env(OBJECTS_DIR) open_gates]
  file mkdir $open_gates
  set variables LIB_FILES
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      lappend variables [string toupper $corner]_LIB_FILES
    }
  }
  foreach variable $variables {
    set files {}
    foreach path $::env($variable) {
      if {[file extension $path] eq ".lib"} {
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
          set path [file join $open_gates [file tail $path]]
          set handle [open $path w]
          puts -nonewline $handle $text
          close $handle
        }
      }
      lappend files $path
    }
    set ::env($variable) $files
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_DB)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

