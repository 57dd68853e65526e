# Harlan-RACC rotation accumulator

`racc` is the rotation accumulator of a server FHE accelerator. For one
group of hoisted rotations it multiplies extended-basis ciphertext residues
by plaintext diagonal residues in Montgomery form, adds each product at its
rotated position, and drains every finished sum once to ModDown. It runs at
1.063 GHz (941 ps) on ASAP7: a top with the AXI4-Lite register file,
sequencer, automorphism index generator and the operand and drain pipelines,
and eight identical hardened lanes, `racc_lane`, each with two pipelined
28-bit Montgomery multipliers and eight 256x32 SRAM banks.

![Routed top, run top-r3: lanes blue, register file red, operand distribution yellow, drain green](runs/top_final_units.png)

The design is **not signed off**. The lane `racc_lane` is routed to GDS
and signed off at its own level (SIGNOFF PASS, runs lane-r5 and lane-r6).
The top `racc` is routed to GDS with the eight lanes inside and has had
its first whole sign-off run (run top-r3): SIGNOFF FAIL, with 24 checks
passed. With the register map's unread and constant bits listed and every
miss in `signoff/pending`, the same layout gives SIGNOFF OPEN: hold, port
skew, clock slew, signal slew, IR drop and one AXI setup path are open. The top figures below come from run top-r3, built from
commit `8d3ed6a`; the lane figures from runs lane-r3 and lane-r5. RTL
freeze is declared at commit `9cecc81`.

| target (SS 0.63 V 100 C, 5% OCV) | limit | measured | run |
|---|---|---|---|
| lane sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-r5, lane-r6 |
| lane setup slack, both modes, extracted | >= 0 at 941 ps | +26.4 ps | lane-r3 |
| lane hold slack at FF, 8 ps uncertainty | >= 0 | +14.2 ps | lane-r3 |
| lane static IR drop (share of 3%) | 0.5% | 0.29% | lane-r3 |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (ir, slack, clocks, electrical, record on the pending list), 25 checks passed | top-r3 |
| top setup slack, extracted, lanes by their views | >= 0 at 941 ps | -49.9 ps (AXI read data, `cfg_clk`) | top-r3 |
| top hold slack | >= 0 | -101.6 ps at SS, -91.3 ps at FF (operand input ports) | top-r3 |
| flat timing, both levels' netlists and parasitics | >= 0 | setup -166.6 ps, hold -101.0 ps at SS | top-r3 |
| clock insertion, flat, SS | <= 595 ps | 452 to 769 ps, mean 568 ps | top-r3 |
| clock skew, flat, SS | <= 100 ps | 316 ps | top-r3 |
| top tree to the lane pins, lane tree (plan's split) | 300 ps, 250 ps | 364 to 389 ps, 162 to 207 ps | top-r3 |
| port registers within 5% of the mean arrival | all | 45 of 1,676 at SS | top-r3 |
| top static IR drop (share of 3%) | 2.5% | 4.06% | top-r3 |
| DRC and LVS, both levels | clean | clean (stock rules only) | lane-r3, top-r3 |
| global-route overflow, top | 0 | 0 | top-r3 |
| SLVT share of cells | <= 35% | 8.1% of the placed lane, 0% at the top | lane-p2, top-r3 |
| lane starting utilization | 54% | 53.8% | lane-p2 |
| top outline | 2:1, channels <= 12 um | 527.6 x 263.8 um, channels 11.976 um | top-r3 |
| cycles against the reference model | <= 1.01 | 9,249 / 9,249 | bench workload |
| one pass with no input gap | 1,024 cycles | 1,024 | bench workload |
| line and branch coverage | 90% | 100% and 100% at the lane, 99.6% and 99.4% at the top | lane-r3, top-r3, CI |
| cells, lane | about 25,000 | 23,614 synthesized | lane-r3 |
| cells, top | about 13,000 (plan 17,000) | 28,465 synthesized, 42,031 placed with 6,380 hold buffers | top-r3 |

The SRAM figures (timing through the banks, power, IR drop) rest on the
fakeram model, whose single typical view makes them estimates.

## Status

Closed: the specification (`doc/`), the reference model and its case
files, the Murphi model of the lane pipeline, the RTL of both levels
(frozen at `9cecc81`), the self-checking testbench (twelve runs, passing
at both levels), coverage and mutants in CI, the lane through routing and
GDS with SIGNOFF PASS, the top through routing and GDS with its whole
sign-off run, and our own checks, each seen to fail on a bad input: scan
shift through every chain at both levels, four-state reset simulation,
SLVT share, floorplan and scan targets, flat timing, the flat clock
tree, and the half-rate build (`MULTIPLIERS_PER_LANE` = 1, 2,048 cycles a
pass, every drain beat against the case files).

Open, with the figures in `signoff/pending` and `runs/top_route.rst`:
- the top's clock tree: the bands, balanced to within 10 ps on placement
  estimates, drift 40 to 170 ps apart after routing, which fails hold at
  the operand inputs, port skew, the 595 ps cap and the 100 ps skew; the
  trunk takes 364 to 389 ps to the lane pins against the plan's 300 ps;
- 308 signal pins and 87 register clock pins over their slew limits, as no
  stage repairs slew after global route (a routed ECO stage was tried and
  withdrawn: its incremental route broke the changed nets);
- setup on the AXI read data (-49.9 ps) and, flat, on the modulus
  broadcast into the east lanes (-166.6 ps);
- the top's IR drop, 4.06% against 2.5%, with each lane drawing 53.2 mW
  by the fakeram power view (review finding R10);
- the north band holds a central crossbar and is 47 um deep, not the
  planned 20 um (review finding R9);
- the top is 28,465 synthesized cells against the plan's 17,000;
- `make top-final` writes the top's GDS, DEF, netlist, SPEF and SDC, but
  not yet an abstract LEF or Liberty views of the top for chip
  integration;
- the flow after commit `8d3ed6a` adds buffers at the top's own scan
  ports, repeaters on the east band's clock tap and a twin leaf buffer
  beside registers far from their leaf. Run top-r4 took them through
  global route, where no clock pin is over its slew limit any more, but
  it stopped there and has not been routed or signed off.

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
| `make check-xprop`, `make check-scan-lane`, `make check-scan-top`, `make check-vt`, `make flat-timing`, `make clock-flat`, `make check-half-rate` | our own checks; `check-xprop-fault`, `check-scan-fault`, `check-scan-top-fault`, `check-vt-fault`, `flat-timing-fault`, `clock-flat-fault` and `check-half-rate-fault` pass only when their check fails on a bad input |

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
