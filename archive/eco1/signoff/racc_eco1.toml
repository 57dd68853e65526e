# racc with the release 1.1 ECO (CYCLES at 0x014) on the routed top of release 1.0; limits come from
# the locked file of racc
include = "signoff/racc.limits.toml"
name = "racc_eco1"
design = "designs/racc_eco1.json"
related_clocks = [["clk", "cfg_clk"]]
# The top holds eight lanes and 64 SRAMs, so every tool gets three times its usual time.
patience = 3

[vars]
lane_views = "build/racc_lane/views"

[files]
# The reference is the patched top synthesized with the settings of release 1.0.
synth = "build/eco1/synth/racc.v"
odb = "build/eco1/final/racc.odb"
gds = "build/eco1/final/racc.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "racc_lane"
lef = "$lane_views/racc_lane.lef"
gds = "build/racc_lane/final/racc_lane.gds"
report = "build/racc_lane/signoff_full/report.json"
lib = { slow = "$lane_views/racc_lane_slow.lib", fast = "$lane_views/racc_lane_fast.lib", typical = "$lane_views/racc_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/racc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/racc_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register map ignores bits 1:0 of the byte address"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field reaches above bit 27 (the widest are the 28-bit moduli), and reserved bits ignore writes"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 is always 0"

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

# The ECO starts from the final database of release 1.0, and no cell of it moves. The only cells
# that go are the two tie cells that held rdata bits 29 and 31 low.
[frozen]
start = "build/racc/final/racc.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = ["u_regfile/_12189__6", "u_regfile/_12191__7"]
reason = "the tie cells of s_axi_rdata[29] and [31] give way to the new read data registers of those bits"

# The ECO's estimate is 280 cells: 36 scan flops, 4 clock gates, about 200 gates of counter, read
# select and decode logic, and about 40 drivers and buffers.
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 2

# The route session lays every signal wire of the top again (about 42,500 nets).
[[goal]]
figure = "nets_rerouted"
max = 44000

# Feeds as the chip gives them: a 16 x 16 um pad on M9 for each rail every 50 um, the VSS pads 25 um
# off the VDD pads in both directions. Each pad is given as three points along every M9 strap of its
# net that lies under it (VDD straps at x = 8.496 + 8k um, VSS at 5.296 + 8k um).
[power]
sources.VDD = [
  ["M9", 48.496, 44], ["M9", 48.496, 50], ["M9", 48.496, 56], ["M9", 56.496, 44], ["M9", 56.496, 50], ["M9", 56.496, 56],
  ["M9", 48.496, 94], ["M9", 48.496, 100], ["M9", 48.496, 106], ["M9", 56.496, 94], ["M9", 56.496, 100], ["M9", 56.496, 106],
  ["M9", 48.496, 144], ["M9", 48.496, 150], ["M9", 48.496, 156], ["M9", 56.496, 144], ["M9", 56.496, 150], ["M9", 56.496, 156],
  ["M9", 48.496, 194], ["M9", 48.496, 200], ["M9", 48.496, 206], ["M9", 56.496, 194], ["M9", 56.496, 200], ["M9", 56.496, 206],
  ["M9", 48.496, 244], ["M9", 48.496, 250], ["M9", 48.496, 256], ["M9", 56.496, 244], ["M9", 56.496, 250], ["M9", 56.496, 256],
  ["M9", 96.496, 44], ["M9", 96.496, 50], ["M9", 96.496, 56], ["M9", 104.496, 44], ["M9", 104.496, 50], ["M9", 104.496, 56],
  ["M9", 96.496, 94], ["M9", 96.496, 100], ["M9", 96.496, 106], ["M9", 104.496, 94], ["M9", 104.496, 100], ["M9", 104.496, 106],
  ["M9", 96.496, 144], ["M9", 96.496, 150], ["M9", 96.496, 156], ["M9", 104.496, 144], ["M9", 104.496, 150], ["M9", 104.496, 156],
  ["M9", 96.496, 194], ["M9", 96.496, 200], ["M9", 96.496, 206], ["M9", 104.496, 194], ["M9", 104.496, 200], ["M9", 104.496, 206],
  ["M9", 96.496, 244], ["M9", 96.496, 250], ["M9", 96.496, 256], ["M9", 104.496, 244], ["M9", 104.496, 250], ["M9", 104.496, 256],
  ["M9", 144.496, 44], ["M9", 144.496, 50], ["M9", 144.496, 56], ["M9", 152.496, 44], ["M9", 152.496, 50], ["M9", 152.496, 56],
  ["M9", 144.496, 94], ["M9", 144.496, 100], ["M9", 144.496, 106], ["M9", 152.496, 94], ["M9", 152.496, 100], ["M9", 152.496, 106],
  ["M9", 144.496, 144], ["M9", 144.496, 150], ["M9", 144.496, 156], ["M9", 152.496, 144], ["M9", 152.496, 150], ["M9", 152.496, 156],
  ["M9", 144.496, 194], ["M9", 144.496, 200], ["M9", 144.496, 206], ["M9", 152.496, 194], ["M9", 152.496, 200], ["M9", 152.496, 206],
  ["M9", 144.496, 244], ["M9", 144.496, 250], ["M9", 144.496, 256], ["M9", 152.496, 244], ["M9", 152.496, 250], ["M9", 152.496, 256],
  ["M9", 200.496, 44], ["M9", 200.496, 50], ["M9", 200.496, 56],
  ["M9", 200.496, 94], ["M9", 200.496, 100], ["M9", 200.496, 106],
  ["M9", 200.496, 144], ["M9", 200.496, 150], ["M9", 200.496, 156],
  ["M9", 200.496, 194], ["M9", 200.496, 200], ["M9", 200.496, 206],
  ["M9", 200.496, 244], ["M9", 200.496, 250], ["M9", 200.496, 256],
  ["M9", 248.496, 44], ["M9", 248.496, 50], ["M9", 248.496, 56], ["M9", 256.496, 44], ["M9", 256.496, 50], ["M9", 256.496, 56],
  ["M9", 248.496, 94], ["M9", 248.496, 100], ["M9", 248.496, 106], ["M9", 256.496, 94], ["M9", 256.496, 100], ["M9", 256.496, 106],
  ["M9", 248.496, 144], ["M9", 248.496, 150], ["M9", 248.496, 156], ["M9", 256.496, 144], ["M9", 256.496, 150], ["M9", 256.496, 156],
  ["M9", 248.496, 194], ["M9", 248.496, 200], ["M9", 248.496, 206], ["M9", 256.496, 194], ["M9", 256.496, 200], ["M9", 256.496, 206],
  ["M9", 248.496, 244], ["M9", 248.496, 250], ["M9", 248.496, 256], ["M9", 256.496, 244], ["M9", 256.496, 250], ["M9", 256.496, 256],
  ["M9", 296.496, 44], ["M9", 296.496, 50], ["M9", 296.496, 56], ["M9", 304.496, 44], ["M9", 304.496, 50], ["M9", 304.496, 56],
  ["M9", 296.496, 94], ["M9", 296.496, 100], ["M9", 296.496, 106], ["M9", 304.496, 94], ["M9", 304.496, 100], ["M9", 304.496, 106],
  ["M9", 296.496, 144], ["M9", 296.496, 150], ["M9", 296.496, 156], ["M9", 304.496, 144], ["M9", 304.496, 150], ["M9", 304.496, 156],
  ["M9", 296.496, 194], ["M9", 296.496, 200], ["M9", 296.496, 206], ["M9", 304.496, 194], ["M9", 304.496, 200], ["M9", 304.496, 206],
  ["M9", 296.496, 244], ["M9", 296.496, 250], ["M9", 296.496, 256], ["M9", 304.496, 244], ["M9", 304.496, 250], ["M9", 304.496, 256],
  ["M9", 344.496, 44], ["M9", 344.496, 50], ["M9", 344.496, 56], ["M9", 352.496, 44], ["M9", 352.496, 50], ["M9", 352.496, 56],
  ["M9", 344.496, 94], ["M9", 344.496, 100], ["M9", 344.496, 106], ["M9", 352.496, 94], ["M9", 352.496, 100], ["M9", 352.496, 106],
  ["M9", 344.496, 144], ["M9", 344.496, 150], ["M9", 344.496, 156], ["M9", 352.496, 144], ["M9", 352.496, 150], ["M9", 352.496, 156],
  ["M9", 344.496, 194], ["M9", 344.496, 200], ["M9", 344.496, 206], ["M9", 352.496, 194], ["M9", 352.496, 200], ["M9", 352.496, 206],
  ["M9", 344.496, 244], ["M9", 344.496, 250], ["M9", 344.496, 256], ["M9", 352.496, 244], ["M9", 352.496, 250], ["M9", 352.496, 256],
  ["M9", 400.496, 44], ["M9", 400.496, 50], ["M9", 400.496, 56],
  ["M9", 400.496, 94], ["M9", 400.496, 100], ["M9", 400.496, 106],
  ["M9", 400.496, 144], ["M9", 400.496, 150], ["M9", 400.496, 156],
  ["M9", 400.496, 194], ["M9", 400.496, 200], ["M9", 400.496, 206],
  ["M9", 400.496, 244], ["M9", 400.496, 250], ["M9", 400.496, 256],
  ["M9", 448.496, 44], ["M9", 448.496, 50], ["M9", 448.496, 56], ["M9", 456.496, 44], ["M9", 456.496, 50], ["M9", 456.496, 56],
  ["M9", 448.496, 94], ["M9", 448.496, 100], ["M9", 448.496, 106], ["M9", 456.496, 94], ["M9", 456.496, 100], ["M9", 456.496, 106],
  ["M9", 448.496, 144], ["M9", 448.496, 150], ["M9", 448.496, 156], ["M9", 456.496, 144], ["M9", 456.496, 150], ["M9", 456.496, 156],
  ["M9", 448.496, 194], ["M9", 448.496, 200], ["M9", 448.496, 206], ["M9", 456.496, 194], ["M9", 456.496, 200], ["M9", 456.496, 206],
  ["M9", 448.496, 244], ["M9", 448.496, 250], ["M9", 448.496, 256], ["M9", 456.496, 244], ["M9", 456.496, 250], ["M9", 456.496, 256],
  ["M9", 496.496, 44], ["M9", 496.496, 50], ["M9", 496.496, 56], ["M9", 504.496, 44], ["M9", 504.496, 50], ["M9", 504.496, 56],
  ["M9", 496.496, 94], ["M9", 496.496, 100], ["M9", 496.496, 106], ["M9", 504.496, 94], ["M9", 504.496, 100], ["M9", 504.496, 106],
  ["M9", 496.496, 144], ["M9", 496.496, 150], ["M9", 496.496, 156], ["M9", 504.496, 144], ["M9", 504.496, 150], ["M9", 504.496, 156],
  ["M9", 496.496, 194], ["M9", 496.496, 200], ["M9", 496.496, 206], ["M9", 504.496, 194], ["M9", 504.496, 200], ["M9", 504.496, 206],
  ["M9", 496.496, 244], ["M9", 496.496, 250], ["M9", 496.496, 256], ["M9", 504.496, 244], ["M9", 504.496, 250], ["M9", 504.496, 256],
]
sources.VSS = [
  ["M9", 21.296, 19], ["M9", 21.296, 25], ["M9", 21.296, 31], ["M9", 29.296, 19], ["M9", 29.296, 25], ["M9", 29.296, 31],
  ["M9", 21.296, 69], ["M9", 21.296, 75], ["M9", 21.296, 81], ["M9", 29.296, 69], ["M9", 29.296, 75], ["M9", 29.296, 81],
  ["M9", 21.296, 119], ["M9", 21.296, 125], ["M9", 21.296, 131], ["M9", 29.296, 119], ["M9", 29.296, 125], ["M9", 29.296, 131],
  ["M9", 21.296, 169], ["M9", 21.296, 175], ["M9", 21.296, 181], ["M9", 29.296, 169], ["M9", 29.296, 175], ["M9", 29.296, 181],
  ["M9", 21.296, 219], ["M9", 21.296, 225], ["M9", 21.296, 231], ["M9", 29.296, 219], ["M9", 29.296, 225], ["M9", 29.296, 231],
  ["M9", 69.296, 19], ["M9", 69.296, 25], ["M9", 69.296, 31], ["M9", 77.296, 19], ["M9", 77.296, 25], ["M9", 77.296, 31],
  ["M9", 69.296, 69], ["M9", 69.296, 75], ["M9", 69.296, 81], ["M9", 77.296, 69], ["M9", 77.296, 75], ["M9", 77.296, 81],
  ["M9", 69.296, 119], ["M9", 69.296, 125], ["M9", 69.296, 131], ["M9", 77.296, 119], ["M9", 77.296, 125], ["M9", 77.296, 131],
  ["M9", 69.296, 169], ["M9", 69.296, 175], ["M9", 69.296, 181], ["M9", 77.296, 169], ["M9", 77.296, 175], ["M9", 77.296, 181],
  ["M9", 69.296, 219], ["M9", 69.296, 225], ["M9", 69.296, 231], ["M9", 77.296, 219], ["M9", 77.296, 225], ["M9", 77.296, 231],
  ["M9", 125.296, 19], ["M9", 125.296, 25], ["M9", 125.296, 31],
  ["M9", 125.296, 69], ["M9", 125.296, 75], ["M9", 125.296, 81],
  ["M9", 125.296, 119], ["M9", 125.296, 125], ["M9", 125.296, 131],
  ["M9", 125.296, 169], ["M9", 125.296, 175], ["M9", 125.296, 181],
  ["M9", 125.296, 219], ["M9", 125.296, 225], ["M9", 125.296, 231],
  ["M9", 173.296, 19], ["M9", 173.296, 25], ["M9", 173.296, 31], ["M9", 181.296, 19], ["M9", 181.296, 25], ["M9", 181.296, 31],
  ["M9", 173.296, 69], ["M9", 173.296, 75], ["M9", 173.296, 81], ["M9", 181.296, 69], ["M9", 181.296, 75], ["M9", 181.296, 81],
  ["M9", 173.296, 119], ["M9", 173.296, 125], ["M9", 173.296, 131], ["M9", 181.296, 119], ["M9", 181.296, 125], ["M9", 181.296, 131],
  ["M9", 173.296, 169], ["M9", 173.296, 175], ["M9", 173.296, 181], ["M9", 181.296, 169], ["M9", 181.296, 175], ["M9", 181.296, 181],
  ["M9", 173.296, 219], ["M9", 173.296, 225], ["M9", 173.296, 231], ["M9", 181.296, 219], ["M9", 181.296, 225], ["M9", 181.296, 231],
  ["M9", 221.296, 19], ["M9", 221.296, 25], ["M9", 221.296, 31], ["M9", 229.296, 19], ["M9", 229.296, 25], ["M9", 229.296, 31],
  ["M9", 221.296, 69], ["M9", 221.296, 75], ["M9", 221.296, 81], ["M9", 229.296, 69], ["M9", 229.296, 75], ["M9", 229.296, 81],
  ["M9", 221.296, 119], ["M9", 221.296, 125], ["M9", 221.296, 131], ["M9", 229.296, 119], ["M9", 229.296, 125], ["M9", 229.296, 131],
  ["M9", 221.296, 169], ["M9", 221.296, 175], ["M9", 221.296, 181], ["M9", 229.296, 169], ["M9", 229.296, 175], ["M9", 229.296, 181],
  ["M9", 221.296, 219], ["M9", 221.296, 225], ["M9", 221.296, 231], ["M9", 229.296, 219], ["M9", 229.296, 225], ["M9", 229.296, 231],
  ["M9", 269.296, 19], ["M9", 269.296, 25], ["M9", 269.296, 31], ["M9", 277.296, 19], ["M9", 277.296, 25], ["M9", 277.296, 31],
  ["M9", 269.296, 69], ["M9", 269.296, 75], ["M9", 269.296, 81], ["M9", 277.296, 69], ["M9", 277.296, 75], ["M9", 277.296, 81],
  ["M9", 269.296, 119], ["M9", 269.296, 125], ["M9", 269.296, 131], ["M9", 277.296, 119], ["M9", 277.296, 125], ["M9", 277.296, 131],
  ["M9", 269.296, 169], ["M9", 269.296, 175], ["M9", 269.296, 181], ["M9", 277.296, 169], ["M9", 277.296, 175], ["M9", 277.296, 181],
  ["M9", 269.296, 219], ["M9", 269.296, 225], ["M9", 269.296, 231], ["M9", 277.296, 219], ["M9", 277.296, 225], ["M9", 277.296, 231],
  ["M9", 325.296, 19], ["M9", 325.296, 25], ["M9", 325.296, 31],
  ["M9", 325.296, 69], ["M9", 325.296, 75], ["M9", 325.296, 81],
  ["M9", 325.296, 119], ["M9", 325.296, 125], ["M9", 325.296, 131],
  ["M9", 325.296, 169], ["M9", 325.296, 175], ["M9", 325.296, 181],
  ["M9", 325.296, 219], ["M9", 325.296, 225], ["M9", 325.296, 231],
  ["M9", 373.296, 19], ["M9", 373.296, 25], ["M9", 373.296, 31], ["M9", 381.296, 19], ["M9", 381.296, 25], ["M9", 381.296, 31],
  ["M9", 373.296, 69], ["M9", 373.296, 75], ["M9", 373.296, 81], ["M9", 381.296, 69], ["M9", 381.296, 75], ["M9", 381.296, 81],
  ["M9", 373.296, 119], ["M9", 373.296, 125], ["M9", 373.296, 131], ["M9", 381.296, 119], ["M9", 381.296, 125], ["M9", 381.296, 131],
  ["M9", 373.296, 169], ["M9", 373.296, 175], ["M9", 373.296, 181], ["M9", 381.296, 169], ["M9", 381.296, 175], ["M9", 381.296, 181],
  ["M9", 373.296, 219], ["M9", 373.296, 225], ["M9", 373.296, 231], ["M9", 381.296, 219], ["M9", 381.296, 225], ["M9", 381.296, 231],
  ["M9", 421.296, 19], ["M9", 421.296, 25], ["M9", 421.296, 31], ["M9", 429.296, 19], ["M9", 429.296, 25], ["M9", 429.296, 31],
  ["M9", 421.296, 69], ["M9", 421.296, 75], ["M9", 421.296, 81], ["M9", 429.296, 69], ["M9", 429.296, 75], ["M9", 429.296, 81],
  ["M9", 421.296, 119], ["M9", 421.296, 125], ["M9", 421.296, 131], ["M9", 429.296, 119], ["M9", 429.296, 125], ["M9", 429.296, 131],
  ["M9", 421.296, 169], ["M9", 421.296, 175], ["M9", 421.296, 181], ["M9", 429.296, 169], ["M9", 429.296, 175], ["M9", 429.296, 181],
  ["M9", 421.296, 219], ["M9", 421.296, 225], ["M9", 421.296, 231], ["M9", 429.296, 219], ["M9", 429.296, 225], ["M9", 429.296, 231],
  ["M9", 469.296, 19], ["M9", 469.296, 25], ["M9", 469.296, 31], ["M9", 477.296, 19], ["M9", 477.296, 25], ["M9", 477.296, 31],
  ["M9", 469.296, 69], ["M9", 469.296, 75], ["M9", 469.296, 81], ["M9", 477.296, 69], ["M9", 477.296, 75], ["M9", 477.296, 81],
  ["M9", 469.296, 119], ["M9", 469.296, 125], ["M9", 469.296, 131], ["M9", 477.296, 119], ["M9", 477.296, 125], ["M9", 477.296, 131],
  ["M9", 469.296, 169], ["M9", 469.296, 175], ["M9", 469.296, 181], ["M9", 477.296, 169], ["M9", 477.296, 175], ["M9", 477.296, 181],
  ["M9", 469.296, 219], ["M9", 469.296, 225], ["M9", 469.296, 231], ["M9", 477.296, 219], ["M9", 477.296, 225], ["M9", 477.296, 231],
]
