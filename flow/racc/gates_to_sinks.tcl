# Clock gates beside their registers, after global placement

# The global placer drew each clock gate toward the enable logic that drives it, so the 64 gates of
# one byte column of the modulus table stood in a pile 15 um wide, far from their registers, and
# their gated clock nets overflowed the global route there. Each gate moves to the centre of the
# registers that it clocks. A gate near its registers also sees its clock later, which leaves more
# of the cycle to its enable.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved
  }
}
utl::info FLW 956 "moved $moved clock gates to the centre of their registers"
