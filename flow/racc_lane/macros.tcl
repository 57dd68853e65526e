# SRAM placement, found by master and placed by bank

source [file join [file dirname [info script]] floorplan.tcl]

# Bank index {component, A[0], A[9]} as the RTL names its banks (gen_bank[b] holds b = {A[0], A[9]})
set bank_pattern {gen_component\\?\[(\d)\\?\]\.u_bank_steer\.gen_bank\\?\[(\d)\\?\]}

# Parity picks the column and the half picks the row, so that every component's four banks face its own region.
# MY puts the pins on the east edge, R0 on the west.
set orient(c0_outer) MY
set orient(c0_inner) R0
set orient(c1_inner) MY
set orient(c1_outer) R0

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set name [$inst getName]
  if {![regexp $bank_pattern $name -> component bank]} {
    utl::error FLW 901 "SRAM $name does not name its bank"
  }
  set parity [expr {$bank >> 1}]
  set half [expr {$bank & 1}]
  set key c$component\_[expr {$parity ? "inner" : "outer"}]
  set y $bank_y([expr {$half ? "north" : "south"}])
  place_macro -macro_name $name -location [list $column($key) $y] -orientation $orient($key)
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 8} {
  utl::error FLW 902 "found $placed SRAMs, expected 8"
}

# Keep-outs in front of the pin edges
# They are soft, so the global placer keeps logic out and the hold buffers of later stages can still go in.
set stack_top [expr {$bank_y(north) + $sram_height}]
foreach {x_from x_to} [list \
  [expr {$column(c0_outer) + $sram_width}] [expr {$column(c0_outer) + $sram_width + $pin_keepout}] \
  [expr {$column(c0_inner) - $pin_keepout}] $column(c0_inner) \
  [expr {$column(c1_inner) + $sram_width}] [expr {$column(c1_inner) + $sram_width + $pin_keepout}] \
  [expr {$column(c1_outer) - $pin_keepout}] $column(c1_outer)] {
  set keepout [odb::dbBlockage_create $block \
    [expr {round($x_from * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($x_to * $dbu)}] [expr {round($stack_top * $dbu)}]]
  $keepout setSoft
}
