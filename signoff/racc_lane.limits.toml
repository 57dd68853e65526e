# racc_lane: one lane of the rotation accumulator, hardened and placed eight times in racc
kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.8

# Outline at RTL freeze: 54% starting utilization of the lane's standard cells beside its eight SRAMs
[[goal]]
figure = "die_area_um2"
max = 10840
