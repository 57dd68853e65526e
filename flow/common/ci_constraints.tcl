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

# Spare flops, whose clock pins are tied, are left unclocked. Only those that the spare check
# listed pass, and only with the clock on a net driven by a tie cell.
set spares {}
if {[info exists ::env(SPARES)]} {
  set handle [open $::env(SPARES)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      lappend spares [lindex $line 1]
    }
  }
  close $handle
}
set block [ord::get_db_block]
set exempted 0
set warning ""
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[string match Warning* $line]} {
    set warning $line
    if {![string match "*unclocked register/latch pins*" $line]} {
      puts "FAIL check_setup: $line"
      incr failures
    }
  } elseif {[string match "*unclocked register/latch pins*" $warning] && [regexp {^\s+(\S+)/(\S+)$} $line -> name pin]} {
    set inst [$block findInst $name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {[lsearch -exact $spares $name] < 0} {
      puts "FAIL check_setup: $name/$pin is not a listed spare ($warning)"
      incr failures
    } elseif {!$tied} {
      puts "FAIL check_setup: spare $name/$pin is not tied"
      incr failures
    } else {
      incr exempted
    }
  } elseif {$line ne ""} {
    set warning ""
  }
}
close $handle
puts "constraints [file tail $::env(CI_SDC)]: $exempted unclocked spare flops exempted"

puts "constraints [file tail $::env(CI_SDC)]: $failures failures"
if {$failures} {
  exit 1
}
