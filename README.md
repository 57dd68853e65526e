# Harlan-RACC rotation accumulator

`racc` is the rotation accumulator of a server FHE accelerator. For one
group of hoisted rotations it multiplies extended-basis ciphertext residues
by plaintext diagonal residues in Montgomery form, adds each product at its
rotated position, and drains every finished sum once to ModDown. It runs at
1.063 GHz (941 ps) on ASAP7: a top with the AXI4-Lite register file,
sequencer, automorphism index generator and the operand and drain pipelines,
and eight identical hardened lanes, `racc_lane`, each with two pipelined
28-bit Montgomery multipliers and eight 256x32 SRAM banks.

![Clock tree of the routed top, run top-r6: trunk up the middle channel, a spine along each band, every register between 400 and 600 ps](runs/top_r6_clock.png)

The design is **not signed off**. The lane `racc_lane` is routed to GDS
and signed off at its own level (SIGNOFF PASS, runs lane-r7 and lane-r8,
with its views written over the slews that the top may deliver, the second
after the last top RTL change). The top `racc` is routed
to GDS with the eight lanes inside. Its latest whole sign-off run, top-r7
(commit `ffeba64`), misses by small margins: setup -22.6 ps at 15
endpoints, hold -10 to -17 ps at 14 endpoints, and slew at 71 pins, most
of them lane inputs against the 150 ps that the lane views carry. Port
skew, pulse width, IR drop and port buffering, which failed in run top-r3,
now pass. The top figures below come from runs top-r6 (commit `c3ea209`)
and top-r7; the lane figures from runs lane-r3 and lane-r7. RTL freeze is
declared at commit `9cecc81`; two RTL changes since then (`7a0b5c2`, the
AXI read address registered, and `169186a`, one copy a lane column of the
registers broadcast to the lanes) give their reasons in their commits.

| target (SS 0.63 V 100 C, 5% OCV) | limit | measured | run |
|---|---|---|---|
| lane sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | lane-r7, lane-r8 |
| lane setup slack, both modes, extracted | >= 0 at 941 ps | +26.4 ps | lane-r7 |
| lane hold slack at FF, 8 ps uncertainty | >= 0 | +14.2 ps | lane-r7 |
| lane static IR drop (share of 3%) | 0.5% | 0.29% | lane-r3 |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; slack, clocks, electrical and drc miss (`runs/top_signoff_r7.txt`) | top-r7 |
| top setup slack, extracted, lanes by their views | >= 0 at 941 ps | -22.6 ps (15 endpoints, into a modulus copy) | top-r7 |
| top hold slack | >= 0 | -16.5 ps at SS, -10.0 ps at FF (14 endpoints in all) | top-r7 |
| flat timing, both levels' netlists and parasitics | >= 0 | setup -22.6 ps, hold -14.2 ps at SS | top-r7 |
| clock insertion, flat, SS | <= 595 ps | 454.9 to 547.9 ps | top-r7 |
| clock skew, flat, SS | <= 100 ps | 93.0 ps (`clk`), 132.3 ps (`cfg_clk`) | top-r7 |
| top tree to the lane pins, lane tree | <= 380 ps, <= 210 ps | 318 to 332 ps, 161 to 206 ps | top-r7 |
| top and `cfg_clk` registers, flat, SS | 495 to 590 ps | 454.9 to 547.9 ps, 428.7 to 560.9 ps | top-r7 |
| port registers within 47 ps of the mean arrival | all | all | top-r6, top-r7 |
| hold buffers after global route | hundreds | 1,217 and 1,499 (6,380 in run top-r3) | top-r6, top-r7 |
| signal pins over their slew limit | 0 | 71 (308 in run top-r3) | top-r7 |
| top static IR drop (share of 3%) | 2.5% | 1.96% VDD, 2.02% VSS | top-r6 |
| DRC and LVS, both levels | clean | LVS clean; DRC 14 markers (M6.W.3, M7.W.3) from the clock spine rule, fixed in the flow but not yet routed | top-r7 |
| global-route overflow, top | 0 | 0 | top-r6, top-r7 |
| top outline | 2:1, channels <= 12 um, at most 139,200 um2 | 527.56 x 263.78 um, 139,160 um2, channels 11.976 um | top-r6 |
| SLVT share of cells | <= 35% | 8.1% of the placed lane, 0% at the top | lane-p2, top-r3 |
| lane starting utilization | 54% | 53.8% | lane-p2 |
| cycles against the reference model, RTL and final netlist | <= 1.01 | 9,249 / 9,249 | bench workload, top-r6 gate-level run |
| one pass with no input gap | 1,024 cycles | 1,024 | bench workload |
| line and branch coverage | 90% | 100% and 100% at the lane, 99.6% and 99.4% at the top | CI |
| cells, lane | about 25,000 | 23,614 synthesized | lane-r3 |
| cells, top | about 13,000 (plan 28,500) | 28,938 synthesized | top-r7 |
| sustained workload power at TT (an estimate) | | 447 mW, of which 426 mW in the lanes by their views | top-r6 |

The SRAM figures (timing through the banks, power, IR drop) rest on the
fakeram model, whose single typical view makes them estimates. The lanes
count at the top with the power of their own run (53.2 mW each).

## Status

Closed: the specification (`doc/`), the reference model and its case
files, the Murphi model of the lane pipeline, the RTL of both levels, the
self-checking testbench (twelve runs, passing at both levels), coverage
and mutants in CI, the lane through routing and GDS with SIGNOFF PASS, the
top through routing and GDS with whole sign-off runs, the hand-off views
of both levels (`make handoff`) with their own check, and our own checks,
each seen to fail on a bad input: scan shift through every chain at both
levels, four-state reset simulation, SLVT share, floorplan and scan
targets, flat timing, the flat clock tree, the view check, the IR split by
layer, and the half-rate build (`MULTIPLIERS_PER_LANE` = 1, 2,048 cycles a
pass, every drain beat against the case files, in CI).

The top's clock tree was rebuilt after run top-r3 (`runs/top_clock.rst`):
the trunk rises in the channel between columns 1 and 2, each band has a
spine with fixed taps, clock gates are copied beside far groups, and the
taps are balanced again on a trial global route before hold repair. The
taps now move 10 to 25 ps together between the tree and the global route,
against 40 to 170 ps apart, and hold repair takes about 1,200 to 1,500
buffers instead of 6,400 to 10,900. The top scan chains were rebalanced
to 606 or 607 flops (`runs/top_scan.rst`), the supply grid was rebuilt
after the IR drop was split by layer (`runs/top_ir.rst`), and the lane
views were taken over the slews that the top delivers
(`runs/flat_vs_views.rst`).

Open, each with its figure in `signoff/pending`:
- setup -22.6 ps at SS into the modulus copies, whose inputs now carry
  the distance from the modulus table;
- hold on 14 scan hops and at `s_axi_bvalid`, and slew at 71 pins, mostly
  lane inputs over the 150 ps the lane views allow: the routed ECO stage
  (`make top-eco`), which on run top-r3's database took slew from 308 pins
  to 37 and hold at FF from -102.4 to -39.7 ps with a clean route, has not
  been run on run top-r7, and the final stage does not read its database
  yet;
- the window of 495 to 590 ps for the top and `cfg_clk` registers, which
  run top-r7 misses on its early side because the flow balanced on
  arrivals with the SDC's derates while the flat check reads them without
  (the flow measures without them since commit `0df67c0`, not yet run),
  and the `cfg_clk` skew of 132 ps in run top-r7;
- 39 register clock pins over 60 ps on the `cfg_clk` tree in run top-r7;
- DRC: the clock spine rule's doubled width broke M6.W.3 and M7.W.3 in
  run top-r6; the flow now keeps only the double spacing, and no routed
  run has used that yet;
- the view check on run top-r7's hand-off views: at `s_axi_rresp[1]` and
  `s_axi_rvalid` the top's Liberty gives a clock-to-output 6.7 to 9.1 ps
  short of flat timing, against a 5 ps margin;
- the north band is 38.8 um deep, set by the 2:1 outline (review finding
  R9);
- release 1.0 is not made, since the top is not signed off.

After RTL freeze an RTL change needs a reason from a report, a review or
a failing test, given in its commit message.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. It needs the
installed `signoff` command (the project's sign-off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME` and its ASAP7 platform, and Python 3. `make model` needs
Debian's rumur. Build output goes to `build/`.

| command | what it does |
|---|---|
| `make ci` | model self-test, case check, function checks and mutants at both levels, lane through global placement, early sign-off at both levels, floorplan, scan, four-state, threshold and half-rate checks with their fault targets |
| `make lane-final`, `make top-final` | the lane to GDS and its views, the top to GDS with the lanes inside |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each, and our own checks |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels for chip integration |
| `make top-clock-picture`, `make ir-layers` | the top's clock tree drawn by arrival; the sign-off IR drop split by layer and via level |
| `make check-xprop`, `make check-scan-lane`, `make check-scan-top`, `make check-vt`, `make flat-timing`, `make clock-flat`, `make check-views`, `make check-half-rate` | our own checks; `check-xprop-fault`, `check-scan-fault`, `check-scan-top-fault`, `check-vt-fault`, `flat-timing-fault`, `clock-flat-fault`, `check-views-fault`, `check-half-rate-fault` and `ir-layers-fault` pass only when their check fails on a bad input |

| folder | content |
|---|---|
| `doc/` | plan, interface specification, integration notes, verification, design review |
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/lib/` |
| `tb/` | the top-level testbench |
| `model/` | Python reference model, case generator, Murphi pipeline model |
| `tests/` | case files and fault inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, placement, clock tree and routing scripts by level |
| `signoff/` | sign-off configurations over the locked limits |
| `runs/` | run table, run records and layout pictures |
