# Lane geometry, shared by the pin, SRAM and grid scripts (um)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set sram [[ord::get_db] findMaster fakeram7_256x32]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# SRAM columns
# The middle pair stands back to back on the core's centre line, taken on the site grid.
set site 0.054
set middle [expr {$core_lx + round(($core_ux - $core_lx) / 2 / $site) * $site}]
set column(c0_outer) $core_lx
set column(c0_inner) [expr {$middle - $sram_width}]
set column(c1_inner) $middle
set column(c1_outer) [expr {$core_ux - $sram_width}]

# Both banks of a column sit on the core's south edge, leaving the operand channel in the north.
# The northern bank stands four M4 tracks above the southern one. Its lowest read-data pin lies 48 nm
# above its edge, and with the banks abutted that pin's wire breaks the M4 spacing to the southern
# bank's obstruction.
set bank_y(south) $core_ly
set bank_y(north) [expr {$core_ly + $sram_height + 0.192}]

# Open regions, one for each component
set region(c0) [list [expr {$column(c0_outer) + $sram_width}] $column(c0_inner)]
set region(c1) [list [expr {$column(c1_inner) + $sram_width}] $column(c1_outer)]

# Keep-out in front of every pin edge, room for the hold buffers of the SRAM inputs
set pin_keepout 4.5

# Supply straps, shared with the pin script so that north and south pins stay clear of M5
# M5 stands at half the M6 pitch. At 5.4 um on both, the lane's VSS dropped 0.54% against its 0.5%,
# worst at the row ends beside the SRAMs, while signal wiring used 3% of M5.
set strap_pitch 5.4
set m5_strap_pitch [expr {$strap_pitch / 2}]
set m5_strap_offset 0.3
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_offset 0.513
set m6_strap_width 0.288
set m6_strap_spacing 0.096
