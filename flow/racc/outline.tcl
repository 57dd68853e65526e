# Die and core from the lane outline

source [file join [file dirname [info script]] floorplan.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_ux $die_uy]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
utl::report "die $::env(DIE_AREA), core $::env(CORE_AREA)"
