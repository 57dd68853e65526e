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

# Lane port budgets: every input is registered at the pin from a register in
# the top, every output leaves from a register, and 60% of the period is
# left outside the lane for the top's clock-to-q and wire (doc/plan.rst).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
