# CI gate on one mode's SDC: every name matches and no endpoint is left unconstrained

source [file join [file dirname [info script]] setup.tcl]
set failures 0

# Names that match nothing show up as STA warnings while the file is read.
utl::teeStringBegin
read_sdc $::env(CI_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
    puts "FAIL sdc: $line"
    incr failures
  }
}

estimate_parasitics -placement
set report $::env(CI_REPORT)
check_setup -verbose > $report
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[string match Warning* $line]} {
    puts "FAIL check_setup: $line"
    incr failures
  }
}
close $handle

puts "constraints [file tail $::env(CI_SDC)]: $failures failures"
if {$failures} {
  exit 1
}
