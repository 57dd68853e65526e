# racc sign-off configuration; limits come from the locked file
include = "signoff/racc.limits.toml"
design = "designs/racc.json"
related_clocks = [["clk", "cfg_clk"]]

[vars]
lane_views = "build/racc/lane_views"

[files]
synth = "build/racc/synth/racc.v"
odb = "build/racc/final/racc.odb"
gds = "build/racc/final/racc.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "racc_lane"
lef = "$lane_views/racc_lane.lef"
gds = "build/racc_lane/final/racc_lane.gds"
lib = { slow = "$lane_views/racc_lane_slow.lib", fast = "$lane_views/racc_lane_fast.lib", typical = "$lane_views/racc_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/racc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/racc_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
