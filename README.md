# Harlan-RACC rotation accumulator

`racc` is the rotation accumulator of a server FHE accelerator. For one
group of hoisted rotations it multiplies extended-basis ciphertext residues
by plaintext diagonal residues in Montgomery form, adds each product at its
rotated position, and drains every finished sum once to ModDown. It runs at
1.063 GHz (941 ps) on ASAP7: a top with the AXI4-Lite register file,
sequencer, automorphism index generator and the operand and drain pipelines,
and eight identical hardened lanes, `racc_lane`, each with two pipelined
28-bit Montgomery multipliers and eight 256x32 SRAM banks.

![Release 2.0's first layout (run top-b5): the eight lanes in a 4 x 2 array with their SRAMs, the top's units in colour, and the signal pins along each edge](runs/release2_layout.png)

The picture (`make layout-picture`, drawn from the final databases of
runs top-b5 and lane-b2, release 2.0's first layout; none was drawn of
the second) shows each lane as a pale box with its eight SRAMs in slate
blue, and the top's own cells by unit: the operand crossbar (orange) and
index generator (teal) in the north band, the drain pipeline (green) in
the south band, the register file (purple) on the west edge, the
sequencer (red) and the reset synchronizers (gold). Clock tree, hold
buffers, spares and other flat cells are grey. The ticks outside the die
are the signal pins: operand inputs on the north edge, drain outputs on
the south, AXI4-Lite on the west, scan on the east, and the clocks and
resets at the southwest corner. The spare clusters of both levels are
drawn in `runs/release2_top_spares.png` and
`runs/release2_lane_spares.png` (`make spare-pictures`).

**Release 2.0 is not signed off.** No `make signoff RELEASE=1` run from a
clean checkout with an empty build folder has finished. The release run
of the current flow (run c10) gives SIGNOFF PASS with the release bars
at both levels, and the own checks of both levels pass; the flat clock
check and flat timing pass in it, but its last check, the worst paths,
had not ended when these figures were written. `signoff/pending` lists what is open.

Release 2.0 is the block's second base revision: it takes release 1.1's
group cycle count CYCLES (0x014) into `rtl/`, clears the drain on an
abort (commit `14af6ca`, with the testbench's abort case), builds and
judges the clock tree with the 5% OCV derate, and puts clusters of spare
cells at both levels so that a later functional fix can be made in the
metal layers alone (`doc/integration.rst`, Spare cells and metal-only
fixes). Ports, pins, clocks, modes, the register map, constraints,
outlines, the lane array, the SRAM places, the supply grid and every
target are those of release 1.1.

The figures of the top come from run top-f4, commit `5eb3c9d`: the
routed ECO's patch session and final stage of that commit on run top-f2's
build, whose databases up to the patch session a clean clone rebuilds
byte for byte (run c6). The lane's come from run c9, `make signoff
RELEASE=1` on a clean clone of commit `a243625` with an empty build
folder, whose lane netlist and DEF are byte for byte those of run c6,
the build on which run c8 signed the lane off. The last
layout whose sign-off ended is run top-f5 at commit `a243625`, top-f2's
build with that commit's patch session; it fails on setup (below). Run
c10, the release run of commit `fd14410`, finished its top layout at
22:00; its figures so far are in `runs/release2.rst`.
Rows marked "first layout" come from release 2.0's first layout (run
top-b5, commit `f98e0a7` with the patch session of `0dbab2a`; lane-b2,
`4e18575`), where the second has no figure of its own. The last column
is release 1.0's (run c2), the reference of this revision.
`runs/release2.rst` records every run named here.

| target (SS 0.63 V 100 C, 5% OCV) | limit | release 2.0 | run | release 1.0 (run c2) |
|---|---|---|---|---|
| lane sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks, record 23 of 23; own checks pass | c9 | SIGNOFF PASS, 29 checks |
| lane setup slack, both modes, extracted | >= 0 at 941 ps | +30.3 ps | c9 | +26.4 ps |
| lane hold slack at FF, 8 ps uncertainty | >= 0 | +12.6 ps | c9 | +14.2 ps |
| lane static IR drop (share of 3%) | 0.5% | 0.30% | c9 | 0.29% |
| top sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 30 checks, record 25 of 25 (`runs/release2_f4_top.txt`); run top-f5 **fails** on setup | top-f4; top-f5 | SIGNOFF PASS, 30 checks |
| top setup slack, extracted, lanes by their views | >= 0 at 941 ps | +11.8 ps at SS (+189.0 ps at TT, +282.9 ps at FF); run top-f5 **-4.4 ps** at SS, 4 of 21,034 endpoints | top-f4; top-f5 | +16.5 ps |
| top hold slack | >= 0 | +23.0 ps at SS, +13.2 ps at FF; run top-f5 +20.2 and +13.3 ps | top-f4; top-f5 | +21.5 ps at SS, +14.1 ps at FF |
| flat timing, both levels' netlists and parasitics | >= 0 | PASS at SS and FF in both modes (`make flat-timing`) | top-f4 | setup +16.5 ps; hold +10.3 ps and +5.3 ps at FF |
| clock insertion, flat, with the derate | <= 595 ps | `clk` 493.5 to 589.0 ps over 19,702 sinks, mean 540.1 ps; `cfg_clk` 538.2 to 582.5 ps (`make clock-flat`) | top-f4 | 510.4 to 576.2 ps, without the derate |
| top tree to the lane pins, lane tree, flat, with the derate | <= 370 ps, <= 220 ps | 338.5 to 354.6 ps; 171.3 to 216.2 ps over each lane's 1,532 sinks | top-f4 | 349.5 to 357.6 ps, 164.2 to 207.1 ps, without the derate |
| clock skew, flat, with the derate | <= 100 ps | 95.6 ps (`clk`), 44.3 ps (`cfg_clk`) | top-f4 | 65.8 ps, 69.6 ps, without the derate |
| top and `cfg_clk` registers, flat, with the derate | the plan's window | `clk` 493.5 to 589.0 ps over 7,446 registers, **one register early**: `u_reset/lane_rst_n[5]` at 493.5 ps, so the check fails; `cfg_clk` 538.2 to 582.5 ps over 2,145 | top-f4 | 510.4 to 576.2 ps, 502.1 to 571.7 ps, without the derate |
| port registers, distance from the clock point | <= 47 ps (`clk`), <= 94 ps (`cfg_clk`) | 35.3 ps and 24.8 ps (sign-off clocks check) | top-f4 | within 27.6 ps and 37.6 ps |
| signal pins over their slew limit | 0 | 0; the worst lane input `u_lane6/mod_q[10]` at 139 ps against 150 ps | top-f4 | 0; worst 143.2 ps |
| top static IR drop (share of 3%) | 2.5% | 1.96% VDD, 2.02% VSS | top-f4 | 1.96% VDD, 2.02% VSS |
| DRC and LVS, both levels | clean | clean; the DRC deck on 287 of the top's 1,431 windows and 36 of the lane's 120, as the command draws them | top-f4, c9; lane-b2 for the lane's windows | clean on the same share of windows |
| hold buffers at global route and in the routed ECO | hundreds | 1,871 and 92 (1,963 in all), first layout | c5 | 1,867 and 566 (2,433) |
| spare cells, lane | about 1% to 2% of the cells | 16 clusters, 240 cells, 0.94% of 25,557 cells; every logic cell within 20.0 um of a full cluster (limit 30 um); the check passes on c9 | lane-b2, c9 | none |
| spare cells, top | about 1% to 2% of the cells | 57 clusters, 855 cells, 2.01% of 42,607 cells, first layout; every logic cell within 33.4 um (limit 40 um); the check passes on top-f4 | top-b5, top-f4 | none |
| scan chains, top | no `clk` chain more than one flop longer than another | `clk` chains 613 or 614 flops, `cfg_clk` 536 or 537, first layout; the scan check passes on top-f4 | top-b5, top-f4 | 612 or 613, 535 or 536 |
| global-route overflow, top | 0 | 0 | top-f4 | 0 |
| top outline | 2:1, channels <= 12 um, at most 139,200 um2 | 527.56 x 263.78 um, 139,160 um2, channels 11.992 and 12.000 um | top-f4 | the same |
| SLVT share of cells | <= 35% | 9.2% of the routed lane, 0% at the top | c9, top-f4 | 9.2%, 0% |
| cycles against the reference model, RTL and final netlist | <= 1.01 | 9,249 / 9,249, first layout; the sign-off testbench passes on run top-f4's synthesized and final netlists | top-b5, top-f4 | 9,249 / 9,249 |
| CYCLES after every group, during groups and after each reset | read back exactly | exact in every run of the sign-off testbench; the directed check passes on the RTL and its fault target fails on both faulty copies | top-f4, CI | (release 1.1) |
| line and branch coverage | 90% | 99.6% and 99.5% at the top; 100% and 100% at the lane | top-f4, lane-b2 | 99.6% and 99.4% at the top |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 100% and 90% at the top (survivors argued in the verification plan) | top-f4 | 30 of 30 and 19 of 20 |
| cells, lane and top | about 25,000 and 13,000 (plan 17,000) | 23,614 and 30,432 synthesized | lane-b2, top-f4 | 23,614 and 28,930 |
| sustained workload power at TT (an estimate) | | 447.6 mW | top-f4 | 447.8 mW |

The SRAM figures (timing through the banks, power, IR drop) rest on the
fakeram model, whose single typical view makes them estimates. The lanes
count at the top with the power of their own run (53.2 mW each).

### Earlier releases

With CYCLES in `rtl/`, the main line no longer builds release 1.0's
databases. Release 1.1's ECO scripts, patches and configurations are
kept under `archive/eco1/`, outside the build and CI; they run from their
own paths at commit `7b9a8c2`, and the copies kept are those of commit
`bd41b81`, where they run as well (`archive/README.rst`). The run
records stay in `runs/` (`release.rst`, `eco1.rst`, and the rows of
`runs/README.rst`).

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

Closed:
- the specification (`doc/`), the reference model and its case files,
  the Murphi model of the lane pipeline, the RTL of both levels with
  CYCLES and the drain cleared by an abort, and the self-checking
  testbench with its full-drain abort in both ModDown orders
  (`reset_cfg`), passing at both levels in CI and on run top-f4's final
  netlist; coverage and mutants in CI; the extra testbench on the RTL;
- the lane: SIGNOFF PASS with the release bars and every own check
  passing in run c9, a release run from an empty build folder;
- the top of run top-f4: SIGNOFF PASS with the release bars, and every
  own check passes but the flat clock check: scan shift, four-state
  reset, SLVT share, floorplan and scan targets, spares, hand-off views,
  extra testbench, CYCLES, flat timing and worst paths;
- one clock window for the top and `cfg_clk` registers, 500 to 590 ps
  with the derate, set in the plan (Rotation accumulator plan, Clocks)
  and used by the routed ECO's clock steps and by `make clock-flat`.

The flow closes the top with a routed ECO stage (`make top-eco`,
`runs/top_eco.rst`) between the detailed route and the final stage: it
measures both clocks on the routed extraction and brings them into the
window, then repairs slew, setup and hold in two rounds, each routed
anew and extracted. A patch session (`make top-eco-patch`) then puts a
repeater on each lane or cell input still over its slew limit, with
`BUFx4` stages behind a repeater on a clock net until its sinks reach
their earlier mean arrival and at least 525 ps on the session's own
extraction, sizes up gates on paths under 10 ps of setup, and routes the
changed nets globally round the kept guides and every signal wire again.

Open (`signoff/pending` lists the first item):
- **no release run has finished**: `make signoff RELEASE=1` from a clean
  checkout with an empty build folder takes about eight hours. Run c9
  (`a243625`) did not finish within its session. Run c10 (`fd14410`, the
  current flow; later commits change documents, the archive and the
  flat clock check's window end from 595 to 590 ps) signed off the lane
  with the release bars, rebuilt the routed ECO's database byte for byte,
  and routed the patch session clean; its top sign-off gives **SIGNOFF
  PASS** with the release bars (setup +10.6 ps at SS, hold +13.2 ps at
  FF) and its top checks pass; of its flat checks, flat timing and the
  flat clock check pass, and `make worst-paths` had not ended when these
  figures were written (23:24), so the run has no verdict;
- **the flat clock check** fails on run top-f4 (`u_reset/lane_rst_n[5]`
  at 493.5 ps, 6.5 ps before the window) and passes at SS and FF on run
  c10's layout, run by hand on the release run's sign-off extraction
  (`clk` 500.2 to 588.8 ps, skew 88.6 ps). The patch session's `BUFx4`
  stages behind a repeated clock net aim at 525 ps on the session's own
  estimate, which reads 19.9 and 27.3 ps later than the sign-off
  extraction on the two registers they serve: `u_reset/lane_rst_n[7]`
  lies 0.2 ps inside the window, so the target has no margin;
- setup at the top rests on the patch session's reroute: with a full
  global route, run top-f5 failed its sign-off on -4.4 ps at SS, on the
  AXI write inputs to the register file's clock gates; the incremental
  global route of `fd14410` gave +10.6 ps on the session's extraction in
  run c10, and its sign-off passes slack;
- the FF corner of run top-f4's flat clock check passed, but its figures
  were not kept; no layout picture of the second layout was drawn;
- the testbench cannot see the drain's credits at the ports, so "every
  credit in use" is judged as `dr_valid` high with the next beat shown;
  its quiet window after an abort ends when the next group's first limb is
  in, not at its first drain beat; and no run within the specification
  (a reset of at least 8 `clk` cycles) can tell whether the drain's clear
  held past the abort is needed;
- margins that are thin though met: top setup +11.8 ps and hold +13.2 ps
  at FF (run top-f4), lane hold +12.6 ps at FF (run c9, +14.2 ps in
  release 1.0);
- hold repair inserts 1,871 buffers at global route and 92 more in the
  routed ECO (run c5, 1,963 in all), where the plan expected hundreds;
- the top's spares come to 2.01% of its final cells (run top-b5), just
  above the 1% to 2% planned: the band, unit and channel points that the
  plan asks for give 57 clusters;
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
- the flow balances the tree on the global-route estimate and relies on
  the routed ECO to pull the clocks into their window;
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
| `signoff/` | sign-off configurations over the locked limits, and `pending`, the open items |
| `archive/` | ECO scripts and patches that the main line no longer builds, with the commits at which they run |
| `runs/` | run table, run records and layout pictures |
