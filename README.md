# Harlan-RACC rotation accumulator

`racc` is the rotation accumulator of a server FHE accelerator. For one
group of hoisted rotations it multiplies extended-basis ciphertext residues
by plaintext diagonal residues in Montgomery form, adds each product at its
rotated position, and drains every finished sum once to ModDown. It runs at
1.063 GHz (941 ps) on ASAP7: a top with the AXI4-Lite register file,
sequencer, automorphism index generator and the operand and drain pipelines,
and eight identical hardened lanes, `racc_lane`, each with two pipelined
28-bit Montgomery multipliers and eight 256x32 SRAM banks.

![Placed top, run top-p1](runs/top_place.png)

The design is **not signed off**. It is placed at both levels; clock
trees, routing, GDS and the sign-off runs are the next work. The figures
below come from commit `COMMIT` and the runs named in `runs/`.

| target (SS 0.63 V 100 C, 5% OCV) | limit | measured | run |
|---|---|---|---|
| clk period, setup WNS of the lane | 941 ps, WNS >= 0 | +59.4 ps placed, ideal clock | lane-p2 |
| clk period, setup WNS of the top | 941 ps, WNS >= 0 | -99.4 ps placed (from `dr_ready`, RTL fix in) | top-p1 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | not measured after a tree | |
| clk insertion delay, skew | 595 ps, 100 ps | not measured | |
| SLVT share of cells | <= 35% | 8.1% lane placed | lane-p2 |
| lane starting utilization | 54% | 53.8% | lane-p2 |
| top outline | 2:1, channels <= 12 um | 522.18 x 261.09 um, channels 11.976 um | top-p1 |
| top global-route overflow | 0 | 0 | top-p1 |
| static IR drop (lane 0.5%, top 2.5%) | 3% per rail | not measured | |
| cycles against the reference model | <= 1.01 | 9,248 / 9,249 | bench workload |
| one pass with no input gap | 1,024 cycles | 1,024 | bench workload |
| cells, lane | about 25,000 | 23,622 synthesized | top-s1 |
| cells, top | about 13,000 (plan 17,000) | 25,098 synthesized | top-s1 |

## Status

Closed: the specification (`doc/`), the reference model and its case
files, the RTL of both levels, the self-checking testbench (twelve runs, all
passing on the RTL at both levels), mutants at both levels, the lane
through detailed placement within its timing target, the top through
detailed placement with the lanes as placed abstracts, and the CI gate.

Open:
- clock trees, routing, GDS, the hand-off views and every sign-off check
  that needs them, at both levels;
- the top's placed setup miss from `dr_ready` (the drain now keeps it
  local; the top has not been placed again since);
- the north band holds a central crossbar and is 44 um deep, not the
  planned 20 um (review finding R9);
- coverage and RTL freeze;
- flat timing, clock insertion and skew, and clock-slew scripts.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. It needs the
installed `signoff` command (the project's sign-off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME` and its ASAP7 platform, and Python 3. `make model` needs
Debian's rumur. Build output goes to `build/`.

| command | what it does |
|---|---|
| `make ci` | model self-test, case check, function checks and mutants at both levels, lane through global placement, early sign-off at both levels, floorplan, scan, four-state and threshold checks with their fault targets |
| `make lane-place`, `make top-place` | each level through detailed placement |
| `make check-xprop`, `make check-scan-lane`, `make check-vt` | our own checks |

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
