# SRAM clock pins off the tree

# The tree builder would give the eight SRAMs a macro tree of their own, clocked apart from the registers
# that feed them, so we take their clock pins off here and hang them on the register tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 940 "took [expr {[llength $::sram_clocks] / 2}] SRAM clock pins off the tree"
