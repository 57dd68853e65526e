# Gate netlists of the CYCLES ECO logic, mapped as the release top was (LVT at the slow corner, the
# flow's ABC speed script and cell exclusions), one BLIF a module for the placement session

yosys -import

file mkdir $::env(OBJECTS_DIR)
set constraints $::env(OBJECTS_DIR)/eco1_abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

foreach module {eco1_count eco1_read} {
  design -reset
  read_verilog -sv [file join [file dirname [info script]] $module.sv]
  synth -flatten -top $module
  abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$dont_use -constr $constraints -D 941
  opt_clean -purge
  stat {*}$liberty
  write_blif -buf BUFx2_ASAP7_75t_L A Y $::env(RESULTS_DIR)/$module.blif
}
