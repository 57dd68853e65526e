# racc_lane sign-off configuration; limits come from the locked file
include = "signoff/racc_lane.limits.toml"
design = "designs/racc_lane.json"

[files]
synth = "build/racc_lane/synth/racc_lane.v"
odb = "build/racc_lane/final/racc_lane.odb"
gds = "build/racc_lane/final/racc_lane.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/racc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/racc_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
