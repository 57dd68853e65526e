# Lane black boxes in synthesis

# The slang front end hands each black-boxed lane the genvar of a generate loop as a parameter,
# which OpenROAD's netlist reader rejects. We strip every parameter from the lane instances.
set lane_params {}
foreach line [split [tee -q -s result.string dump */t:racc_lane] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name] && $name ni $lane_params} {
    lappend lane_params $name
  }
}
foreach name $lane_params {
  setparam -unset $name */t:racc_lane
}
