# Harlan-RACC rotation accumulator

`racc` is the rotation accumulator of a server FHE accelerator. For one
group of hoisted rotations it multiplies extended-basis ciphertext residues
by plaintext diagonal residues in Montgomery form, adds each product at its
rotated position, and drains every finished sum once to ModDown. It runs at
1.063 GHz (941 ps) on ASAP7: a top with the AXI4-Lite register file,
sequencer, automorphism index generator and the operand and drain pipelines,
and eight identical hardened lanes, `racc_lane`, each with two pipelined
28-bit Montgomery multipliers and eight 256x32 SRAM banks.

![Final top of release 2.0 (run top-b5): the eight lanes in a 4 x 2 array with their SRAMs, the top's units in colour, and the signal pins along each edge](runs/release2_layout.png)

The picture (`make layout-picture`, drawn from the final databases of
runs top-b5 and lane-b2) shows each lane as a pale box with its eight
SRAMs in slate blue, and the top's own cells by unit: the operand
crossbar (orange) and index generator (teal) in the north band, the drain
pipeline (green) in the south band, the register file (purple) on the
west edge, the sequencer (red) and the reset synchronizers (gold). Clock
tree, hold buffers, spares and other flat cells are grey. The ticks
outside the die are the signal pins: operand inputs on the north edge,
drain outputs on the south, AXI4-Lite on the west, scan on the east, and
the clocks and resets at the southwest corner. The spare clusters of both
levels are drawn in `runs/release2_top_spares.png` and
`runs/release2_lane_spares.png` (`make spare-pictures`).

**Release 2.0 is not yet closed.** It is the block's second base
revision: it takes release 1.1's group cycle count CYCLES (0x014) into
`rtl/`, the sign-off testbench and the interface specification, instead
of patching a routed top, and puts clusters of spare cells at both levels
so that a later functional fix can be made in the metal layers alone
(`doc/integration.rst`, Spare cells and metal-only fixes). Ports, pins,
clocks, modes, the register map, constraints, outlines, the lane array,
the SRAM places, the supply grid, the flow's stages and every target are
those of release 1.1. Its second layout clears the drain on an abort
(commit `14af6ca`, with the testbench's abort case of commit `ab71d98`)
and builds and judges the clock tree with the 5% OCV derate. At commit
`5eb3c9d` run top-f4 gives **SIGNOFF PASS with the release bars** at the
top, and run c8 at the lane (`runs/release2.rst`). Run top-f4 is that
commit's patch session and final stage on run top-f2's build, whose
databases up to the patch session are byte for byte those of run c6, a
clean clone of `f6e5760` with an empty build folder; `make signoff
RELEASE=1` has not run from an empty build folder in one go at that
commit. Every own check passes on run top-f4 but the flat clock check,
which measures the insertion with the derate inside the requirement
(`clk` 493.5 to 589.0 ps, skew 95.6 ps) and fails on one register 6.5 ps
before the plan's 500 ps window (Open). The figures below name their
run: top-f4 is commit `5eb3c9d`, c8 `00d8306`, top-f3 `6da5079`, c7
`264317a`, top-f2 and c6 `f6e5760`; the first layout's runs: c5 is commit
`2ae152c`, top-b9 `d090cac`, lane-b3b `da08819`, lane-b2 `4e18575`,
top-b5 `f98e0a7` with the patch session of `0dbab2a`, top-b8 `848efd7`;
the last column is release 1.0's (run c2), the reference of this
revision. Rows not named for the second layout are the first layout's.

| target (SS 0.63 V 100 C, 5% OCV) | limit | release 2.0 | run | release 1.0 (run c2) |
|---|---|---|---|---|
| lane sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--release`, the record check 23 of 23 (`runs/release2_c5.txt`) | c5 (= lane-b3b) | SIGNOFF PASS, 29 checks |
| lane setup slack, both modes, extracted | >= 0 at 941 ps | +30.3 ps | c5 | +26.4 ps |
| lane hold slack at FF, 8 ps uncertainty | >= 0 | +12.6 ps | c5 | +14.2 ps |
| lane static IR drop (share of 3%) | 0.5% | 0.26% VDD, 0.30% VSS | lane-b3b | 0.29% |
| top sign-off verdict | SIGNOFF PASS | second layout: **SIGNOFF PASS** with `--release`, 30 checks, the record check 25 of 25 (`runs/release2_f4_top.txt`); first layout: SIGNOFF PASS, 29 checks with `--record` (top-b9), run c5 with `--release` SIGNOFF FAIL on setup | top-f4; top-b9, c5 | SIGNOFF PASS, 30 checks |
| top setup slack, extracted, lanes by their views | >= 0 at 941 ps | second layout: +11.8 ps at SS (+189.0 ps at TT, +282.9 ps at FF); first layout +13.9 ps at SS (top-b9), run c5 **-1.3 ps**; `runs/release2.rst` gives the paths | top-f4; top-b9, c5 | +16.5 ps |
| top hold slack | >= 0 | second layout: +23.0 ps at SS, +13.2 ps at FF; first layout +13.8 ps at SS, +4.3 ps at FF (top-b9) | top-f4; top-b9 | +21.5 ps at SS, +14.1 ps at FF |
| flat timing, both levels' netlists and parasitics | >= 0 | second layout: PASS at SS and FF in both modes (`make flat-timing`); first layout setup +21.2 ps, hold +4.3 ps at FF (top-b9) | top-f4; top-b9 | setup +16.5 ps; hold +10.3 ps (functional) and +5.3 ps (shift) at FF |
| clock insertion, flat, SS | <= 595 ps with the derate | measured with the derate (`make clock-flat`): `clk` 493.5 to 589.0 ps over 19,702 sinks, mean 540.1 ps; `cfg_clk` 538.2 to 582.5 ps. First layout, measured without the derate: 510.2 to 582.3 ps (about 611 ps with it, scaled) | top-f4; top-b9 | 510.4 to 576.2 ps, 502.1 to 571.7 ps, without the derate |
| top tree to the lane pins, lane tree, flat, SS | <= 370 ps, <= 220 ps with the derate | with the derate: 338.5 to 354.6 ps; lane tree 171.3 to 216.2 ps over each lane's 1,532 sinks | top-f4 | 349.5 to 357.6 ps, 164.2 to 207.1 ps, without the derate |
| clock skew, flat, SS | <= 100 ps with the derate | with the derate: 95.6 ps (`clk`), 44.3 ps (`cfg_clk`) | top-f4 | 65.8 ps, 69.6 ps, without the derate |
| top and `cfg_clk` registers, flat, SS | 500 to 595 ps with the derate (plan window) | `clk` 493.5 to 589.0 ps over 7,446 registers, **one register early**: `u_reset/lane_rst_n[5]` at 493.5 ps, 6.5 ps before the window (the check fails); `cfg_clk` 538.2 to 582.5 ps (2,145) | top-f4 | 510.4 to 576.2 ps, 502.1 to 571.7 ps, without the derate |
| hold buffers at global route and in the routed ECO | hundreds | 1,871 and 92 (1,963 in all); run top-b5 1,465 and 984 | c5 (= top-b7) | 1,867 and 566 (2,433) |
| spare cells, lane | about 1% to 2% of the cells | 16 clusters, 240 cells, 0.94% of 25,557 cells, 26.6 um2, utilization +0.36%; every logic cell within 20.0 um of a full cluster (limit 30 um) | lane-b2 | none |
| spare cells, top | about 1% to 2% of the cells | 57 clusters, 855 cells, 2.01% of 42,607 cells, 94.7 um2, utilization +0.19%; every logic cell within 33.4 um (limit 40 um) | top-b5 | none |
| scan chains, top | no `clk` chain more than one flop longer than another | `clk` chains 613 or 614 flops, `cfg_clk` 536 or 537; 21,780 flops on 36 chains, 185 spare flops exempted | top-b5 | 612 or 613, 535 or 536 |
| signal pins over their slew limit | 0 | 0; least margin `wire14629/A` at 309.9 ps against 320 ps at SS, every lane input at least 10 ps under 150 ps (`u_lane2/beat_ct1[0]` 128.2 ps at TT) | top-b5 | 0; worst 143.2 ps |
| top static IR drop (share of 3%) | 2.5% | 1.96% VDD, 2.02% VSS | top-b5 | 1.96% VDD, 2.02% VSS |
| DRC and LVS, both levels | clean | clean: 0 markers outside the stock rules on 287 of the top's 1,431 windows and 36 of the lane's 120; LVS 0 shorts and 0 opens of 42,565 nets | top-b5, lane-b2 | clean; DRC on 287 of 1,431 windows (top), 36 of 120 (lane) |
| global-route overflow, top | 0 | 0 | top-b5 | 0 |
| top outline | 2:1, channels <= 12 um, at most 139,200 um2 | 527.56 x 263.78 um, 139,160 um2, channels 11.992 and 12.000 um | top-b5 | the same |
| SLVT share of cells | <= 35% | 9.1% of the routed lane, 0% at the top | lane-b2, top-b5 | 9.2%, 0% |
| cycles against the reference model, RTL and final netlist | <= 1.01 | 9,249 / 9,249; all twelve runs pass on the synthesized and the final netlist | bench, top-b5 gate level | 9,249 / 9,249 |
| CYCLES after every group, during groups and after each reset; bits 28 to 31 and the stop | read back exactly | exact in every run of the sign-off testbench, RTL and final netlist; the directed check on the RTL passes and its fault target fails on both faulty copies | top-b5, CI | (release 1.1) |
| line and branch coverage | 90% | 100% and 100% at the lane, 99.6% and 99.5% at the top | top-b5 | 99.6% and 99.4% at the top |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 at each level (survivors 96 and 109, argued in the verification plan) | lane-b2, top-b5 | 30 of 30 and 19 of 20 |
| cells, lane | about 25,000 | 23,614 synthesized | lane-b2 | 23,614 |
| cells, top | about 13,000 (plan 17,000) | 29,876 synthesized | top-b5 | 28,930 |
| sustained workload power at TT (an estimate) | | 448 mW | top-b5 | 447.8 mW |

The SRAM figures (timing through the banks, power, IR drop) rest on the
fakeram model, whose single typical view makes them estimates. The lanes
count at the top with the power of their own run (53.2 mW each).

### Earlier releases

With CYCLES in `rtl/`, the main line no longer builds release 1.0's
databases, and release 1.1's ECO scripts and configurations left it
with release 2.0. Their run records stay in `runs/` (`release.rst`,
`eco1.rst`, and the rows of `runs/README.rst`).

- **Release 1.0 is commit `fdd057c`.** On a clean checkout of it, `make
  signoff NUM_CORES=8` with an empty build folder builds and signs off
  both levels (run c2, 5 h 46 min), then `signoff run
  signoff/racc_lane.toml --release` and `signoff run signoff/racc.toml
  --release` apply the release bars, each with its own `--out`, and
  `make handoff NUM_CORES=8` writes the views.
- **Release 1.0.1 is commit `79a4d8e`**: release 1.0's databases with a
  testbench that judges `dr_data` while `dr_valid` is low, and the
  integration notes at the released layout (runs lane-d2 and top-d2).
- **Release 1.1 is commit `7b9a8c2`**: CYCLES as a functional ECO on
  release 1.0's routed top. On a clean checkout of it, `make signoff
  RELEASE=1 NUM_CORES=8` with an empty build folder builds release 1.0,
  the ECO and the ECO'd top `racc_eco1`, and signs off all three levels
  with the release bars (run c4, 5 h 40 min); `make handoff` writes the
  views of all three.

## Status

Closed: the drain cleared by an abort, with the testbench's full-drain
abort in both ModDown orders (`reset_cfg`, failing on the RTL before the
mend, passing at both levels with CI and on run top-f4's final netlist
in its sign-off), SIGNOFF PASS with the release bars of the second
layout's top (run top-f4) and lane (run c8) with the clock tree built
and measured with the 5% OCV derate, the specification (`doc/`), the reference model and its case
files, the Murphi model of the lane pipeline, the RTL of both levels with
CYCLES, the self-checking testbench (twelve runs, passing at both levels,
with release 1.1's CYCLES checks), coverage and mutants in CI, the extra
testbench on the RTL, spare cells at both levels with their own check,
and the lane of release 2.0: its release run (run c5, from an empty build
folder) gives SIGNOFF PASS with the release bars and its own checks
pass. One earlier build of release 2.0 went through routing and GDS with
SIGNOFF PASS at both levels and its figures recorded (runs lane-b2 and
top-b5), then SIGNOFF PASS with the release bars at both levels on the
same databases (`runs/release2_b2_lane_release.txt`,
`runs/release2_b5_top_release.txt`); its flat clock check failed on the
lane tree, which run c5's lane now meets. Run top-b9, commit `d090cac`'s
patch session and final stage on run c5's build, gives SIGNOFF PASS at
the top with `--record`, and every own check passes on it: scan shift,
four-state reset, SLVT share, floorplan and scan targets, spares,
hand-off views, extra testbench, CYCLES, flat timing and the flat clock
tree (`runs/release2_b9_top.txt`, `runs/release2.rst`). It is not the
release run (Open). Releases 1.0, 1.0.1 and 1.1 are closed at their
commits (Earlier releases).

The flow closes the top with a routed ECO stage (`make top-eco`,
`runs/top_eco.rst`) between the detailed route and the final stage: it
measures both clocks on the routed extraction and brings them into their
window, then repairs slew, setup and hold in two rounds, each routed
anew and extracted; a patch session (`make top-eco-patch`) then puts a repeater on each lane
or cell input still over its slew limit, sizes up gates on paths under
10 ps of setup and routes the top again. Release 2.0 adds three
placement steps to it, each with its cause in `runs/release2.rst`: the
scan hops start at the band corners, the `clk` reset tree keeps off the
lane columns, and the reset register stands beside the tree's inverter.

Open:
- the flat clock check on run top-f4 fails the plan's window on one
  register: `u_reset/lane_rst_n[5]` at 493.5 ps against 500 ps, where the
  patch session, on its own extraction, had put it at 513.4 ps (five
  `BUFx4` after the repeater that its clock net needed for slew). The
  requirement's insertion (at most 595 ps) and skew (at most 100 ps) are
  met as measured with the derate. Three patch sessions were tried on
  this layout (runs top-f3, c8, top-f4; `runs/release2.rst`);
- `make signoff RELEASE=1` from an empty build folder in one run at
  commit `5eb3c9d` has not been made: run top-f4 continues run top-f2's
  build from the patch session, and run c6 showed that a clean clone
  rebuilds that build's databases byte for byte up to there. Run c8, the
  same build as run c6, read -7.0 ps of setup after its reroute with the
  patch session of `00d8306`;
- the routed ECO's reroute of the whole top moves the modulus setting
  paths by up to 20 ps either way, so their margin (+11.8 ps at SS) is
  not held by construction;
- the testbench cannot see the drain's credits at the ports, so "every
  credit in use" is judged as `dr_valid` high with the next beat shown;
  its quiet window after an abort ends when the next group's first limb is
  in, not at its first drain beat; and no run within the specification
  (a reset of at least 8 `clk` cycles) can tell whether the drain's clear
  held past the abort is needed;
- the release run of the first layout at commit `d090cac`, `make
  signoff RELEASE=1 NUM_CORES=8` on a clean checkout with an empty build
  folder, to be started at the beginning of a session (run c5 took 4 h 32
  min). Run top-b9 signs off that commit's top, but on run c5's build from
  the routed ECO and without the release bars;
- the top of release 2.0 as run c5 built it. In its release run the sign-off fails
  on setup: -1.3 ps at SS from the sequencer's `limb_select[1]` to column
  3's `mod_q[27]` (column 2's -1.1 ps), a path that read +6.7 ps before
  the routed ECO's patch session and lost 8.0 ps when the session laid
  every signal wire again; its capture clock, behind column 3's modulus
  clock gate, arrives 87 ps before the launch clock. Flat timing fails on
  the same path. The flat clock check fails on two registers,
  `u_operand_dist/g_partition[3].residues[17]` and `[18]`, at 591.1 ps
  against 590 ps: the patch session's clock buffer beside them, which
  took their clock pins from 103.4 to 12.9 ps (the sign-off's limit is 60
  ps), added its delay to their clock. Run top-b8, the same build with
  the session sizing paths under 20 ps instead of 10 ps, moved the miss to
  column 3's `mod_qinv[21]` at -2.4 ps, since the reroute moves these
  170 um paths by 8 to 23 ps either way. Commit `d090cac` gives the
  column 2 and 3 settings registers a later clock (a `BUFx2` ahead of each
  of their ten clock gates; on a probe of run c5's final top, setup into
  them +17.2 ps, hold into them +4.5 ps, setup out of them +54.8 ps) and
  makes the residue registers' clock buffer a `BUFx12f`: run top-b9 on
  run c5's build then gives SIGNOFF PASS (setup +13.9 ps, hold +4.3 ps at
  FF, the worst hold on a scan hop whose capture clock the delay moved);
- the top's hold at FF is +4.3 ps, 9.8 ps under release 1.0's, on the
  scan hop from column 2's `parity_invert` into its `mod_qinv[0]`;
- margins that are thin though met: top setup +13.9 ps at SS in run
  top-b9 on lane 1's scan hop (+16.5 ps in release 1.0), lane hold +12.6
  ps at FF in run c5 (+14.2 ps); `runs/release2.rst` gives the paths;
- hold repair inserts 1,871 buffers at global route and 92 more in the
  routed ECO in run c5 (1,963 in all; 2,433 in release 1.0 and 2,449 in
  run top-b5), where the plan expected hundreds;
- the top's spares come to 2.01% of its final cells (2.63% at global
  placement), just above the 1% to 2% planned: the band, unit and channel
  points that the plan asks for give 57 clusters;
- the method for a metal-only fix (`doc/integration.rst`) has not been
  tried on this block;
- the DRC deck ran on 287 of the top's 1,431 windows, as the command
  draws them, and no seeded draw was run on the release 2.0 top; on run
  lane-b3b's lane the sign-off draw and three seeded draws checked 74 of
  the 120 windows (`runs/release2_lane_drc_windows.txt`);
- the extra testbench holds on the RTL only, and survivors 96 (lane) and
  109 (top) are argued, not tested;
- `check_spares.py` accepts a spare of any threshold flavour, and
  `clock_tree_flat.tcl` keeps its own copy of the spare exemption that
  `flat_timing.tcl` and `worst_paths.tcl` share;
- the flow still balances the tree on the global-route estimate and
  relies on the routed ECO to pull the clocks into their window;
- the north band is 38.8 um deep, set by the 2:1 outline (review finding
  R9).

After RTL freeze an RTL change needs a reason from a report, a review or
a failing test, given in its commit message.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`. It needs the
installed `signoff` command (the project's sign-off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME` and its ASAP7 platform, and Python 3. `make model` needs
Debian's rumur. Build output goes to `build/`. Stages are stamped by the
content of their inputs, and the top's synthesis stamp holds the thread
count, so every command that builds the top must keep one `NUM_CORES`
(the runs in `runs/` used 8).

| command | what it does |
|---|---|
| `make ci` | model self-test, case check, function checks and mutants at both levels, lane through global placement, early sign-off at both levels, floorplan, scan, four-state, threshold, half-rate, CYCLES, extra testbench and spare checks with their fault targets |
| `make lane-final`, `make top-eco`, `make top-eco-patch`, `make top-final` | the lane to GDS and its views; the top's routed ECO (clock ECO and two repair rounds, each routed anew) and its patch session; the top to GDS with the lanes inside, from the patched database |
| `make signoff` | `racc_lane` and `racc` from a clean checkout to GDS, the sign-off command at each beside that level's own checks, then the flat checks; `RELEASE=1` applies the release bars |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels for chip integration |
| `make top-clock-picture`, `make ir-layers` | the top's clock tree drawn by arrival; the sign-off IR drop split by layer and via level |
| `make worst-paths`, `make layout-picture`, `make spare-pictures` | clock points and worst path groups of the flat top at SS, TT and FF; the layout picture above; both final levels with their spare clusters ringed and numbered |
| `make check-xprop`, `make check-scan-lane`, `make check-scan-top`, `make check-vt`, `make check-floorplan-lane`, `make check-floorplan-top`, `make check-spares-lane`, `make check-spares-top`, `make flat-timing`, `make clock-flat`, `make check-views`, `make check-half-rate`, `make check-cycles-top`, `make check-extra-bench` | our own checks; `check-xprop-fault`, `check-scan-fault`, `check-scan-top-fault`, `check-vt-fault`, `check-floorplan-top-fault`, `check-spares-fault`, `spares-exempt-fault`, `flat-timing-fault`, `clock-flat-fault`, `worst-paths-fault`, `check-views-fault`, `check-half-rate-fault`, `check-cycles-top-fault`, `check-extra-bench-fault` and `ir-layers-fault` pass only when their check fails on a bad input |

| folder | content |
|---|---|
| `doc/` | plan, interface specification, integration notes, verification, design review |
| `rtl/` | SystemVerilog of both levels, wrappers in `rtl/lib/` |
| `tb/` | the top-level testbench |
| `model/` | Python reference model, case generator, Murphi pipeline model |
| `tests/` | case files, fault inputs, the extra testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, placement, clock tree, spare cells and routing scripts by level |
| `scripts/` | our own checks, pictures and maps |
| `signoff/` | sign-off configurations over the locked limits |
| `runs/` | run table, run records and layout pictures |
