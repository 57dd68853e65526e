# Harlan-RACC rotation accumulator

`racc` is the rotation accumulator of a server FHE accelerator. For one
group of hoisted rotations it multiplies extended-basis ciphertext residues
by plaintext diagonal residues in Montgomery form, adds each product at its
rotated position, and drains every finished sum once to ModDown. It runs at
1.063 GHz (941 ps) on ASAP7: a top with the AXI4-Lite register file,
sequencer, automorphism index generator and the operand and drain pipelines,
and eight identical hardened lanes, `racc_lane`, each with two pipelined
28-bit Montgomery multipliers and eight 256x32 SRAM banks.

![Placed top, run top-p3](runs/top_place.png)

The design is **not signed off**. The lane `racc_lane` is routed to GDS
and signed off at its own level (SIGNOFF PASS, run lane-r5). The top
`racc` is placed with the lanes as abstracts; its clock tree, routing, GDS
and sign-off run are the next work. The figures below come
from commit `75542c4` and the runs named in `runs/`.

| target (SS 0.63 V 100 C, 5% OCV) | limit | measured | run |
|---|---|---|---|
| lane sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-r5 |
| lane setup slack, both modes, extracted | >= 0 at 941 ps | +26.4 ps | lane-r3 |
| lane hold slack at FF, 8 ps uncertainty | >= 0 | +14.2 ps | lane-r3 |
| lane clock insertion (share of the 595 ps cap), skew | 250 ps, 100 ps | 176 to 219 ps at SS, 36 ps | lane-r3 |
| lane static IR drop (share of 3%) | 0.5% | 0.29% | lane-r3 |
| lane DRC and LVS | clean | clean (stock rules only) | lane-r3 |
| top setup WNS, placed, ideal clocks | >= 0 | -89.7 ps (lane scan inputs in func mode), drain -68.7 ps | top-p3 |
| top hold, clock insertion, skew, IR drop, DRC, LVS | see `signoff/racc.limits.toml` | not measured | |
| SLVT share of cells | <= 35% | 8.1% of the placed lane | lane-p2 |
| lane starting utilization | 54% | 53.8% | lane-p2 |
| top outline | 2:1, channels <= 12 um | 527.6 x 263.8 um, channels 11.976 um | top-p3 |
| top global-route overflow | 0 | 0 | top-p3 |
| cycles against the reference model | <= 1.01 | 9,249 / 9,249 | bench workload |
| one pass with no input gap | 1,024 cycles | 1,024 | bench workload |
| line and branch coverage | 90% | 100% and 100% at the lane, 99.6% and 99.4% at the top | lane-r3, CI |
| cells, lane | about 25,000 | 23,614 synthesized | lane-r3 |
| cells, top | about 13,000 (plan 17,000) | 28,402 synthesized | top-p3 |

## Status

Closed: the specification (`doc/`), the reference model and its case
files, the Murphi model of the lane pipeline, the RTL of both levels, the
self-checking testbench (twelve runs, passing at both levels), coverage and
mutants in CI, the lane through routing and GDS with SIGNOFF PASS at its
own level, the top through detailed placement with the lanes as
placed abstracts, our own checks (four-state reset simulation, scan shift
through every chain, SLVT share, floorplan and scan targets, flat timing,
flat clock tree), each seen to fail on a bad input, and the CI gate.

Open, with the reasons in `signoff/pending` and `runs/`:
- the top's scan stitching, clock tree, routing, GDS, hand-off views and
  sign-off run, and with them flat timing and the flat clock check, which
  fail today because the top has no tree or parasitics;
- the top's placed setup misses: lane scan inputs in functional mode
  (about 450 um from the east-edge scan ports; retiming flops beside the
  ports are planned) and one drain slice (-69 ps, expected to go in repair
  after the tree);
- the north band holds a central crossbar and is 47 um deep, not the
  planned 20 um (review finding R9);
- the top is 28,402 cells against the plan's 17,000 (`runs/first_synthesis.rst`);
- RTL freeze is not declared.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. It needs the
installed `signoff` command (the project's sign-off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME` and its ASAP7 platform, and Python 3. `make model` needs
Debian's rumur. Build output goes to `build/`.

| command | what it does |
|---|---|
| `make ci` | model self-test, case check, function checks and mutants at both levels, lane through global placement, early sign-off at both levels, floorplan, scan, four-state and threshold checks with their fault targets |
| `make lane-final`, `make top-place` | the lane to GDS and its views, the top through detailed placement |
| `make signoff` | every level from a clean checkout and the sign-off command (fails at the top until its back end is in) |
| `make check-xprop`, `make check-scan-lane`, `make check-vt`, `make flat-timing`, `make clock-flat` | our own checks |

| folder | content |
|---|---|
| `doc/` | plan, interface specification, integration notes, verification, design review |
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/lib/` |
| `tb/` | the top-level testbench |
| `model/` | Python reference model, case generator, Murphi pipeline model |
| `tests/` | case files and fault inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, placement and check scripts |
| `signoff/` | sign-off configurations over the locked limits |
| `runs/` | run table, run records and layout pictures |
