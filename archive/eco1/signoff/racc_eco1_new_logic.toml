# A mutant draw over the modules that the release 1.1 ECO changes, with the patched testbench. It is
# a review configuration, run with --only mutants, and not a sign-off: racc_eco1.toml signs off the
# ECO'd top, whose own draw covers every module.
include = "signoff/racc.limits.toml"
name = "racc_eco1_new_logic"
design = "designs/racc_eco1.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 3

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "racc_lane"

# Directed runs that reach modulus table entries 2 to 31, a table read in the cycle of its write,
# scan_out in both scan_en states and scan_en at every lane. They hold on the RTL only.
[[extra_bench]]
top = "racc_extra_tb"
files = ["tests/extra/racc_extra_tb.sv"]
plusargs = ["+test=limbs +seed=21", "+test=tables +seed=22", "+test=scan_out +seed=23", "+test=scan_en +seed=24"]

# Release 1.0's draws and the sign-off draw of racc_eco1 cover these; the patch leaves them as they are.
# A kept module keeps the modules inside it.
[[mutants.keep]]
module = "racc_lane"
reason = "not changed by the ECO"

[[mutants.keep]]
module = "racc_clock_gate"
reason = "not changed by the ECO"

[[mutants.keep]]
module = "racc_column_settings"
reason = "not changed by the ECO"

[[mutants.keep]]
module = "racc_drain"
reason = "not changed by the ECO"

[[mutants.keep]]
module = "racc_index_gen"
reason = "not changed by the ECO"

[[mutants.keep]]
module = "racc_reset"
reason = "not changed by the ECO"

[[mutants.keep]]
module = "racc_operand_dist"
reason = "the ECO only brings its accepted signal out as a port"
