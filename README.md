# Harlan-RACC rotation accumulator

`racc` is the rotation accumulator of a server FHE accelerator. For one
group of hoisted rotations it multiplies extended-basis ciphertext residues
by plaintext diagonal residues in Montgomery form, adds each product at its
rotated position, and drains every finished sum once to ModDown. It runs at
1.063 GHz (941 ps) on ASAP7: a top with the AXI4-Lite register file,
sequencer, automorphism index generator and the operand and drain pipelines,
and eight identical hardened lanes, `racc_lane`, each with two pipelined
28-bit Montgomery multipliers and eight 256x32 SRAM banks.

![Final top of release 1.0 (run c2): the eight lanes in a 4 x 2 array with their SRAMs, the top's units in colour, and the signal pins along each edge](runs/release_layout.png)

The picture (`make layout-picture`, drawn from run c2's final databases)
shows each lane as a pale box with its eight SRAMs in slate blue, and the
top's own cells by unit: the operand crossbar (orange) and index generator
(teal) in the north band, the drain pipeline (green) in the south band,
the register file (purple) on the west edge, the sequencer (red) and the
reset synchronizers (gold). Clock tree, hold buffers and other flat cells
are grey. The ticks outside the die are the signal pins: operand inputs on
the north edge, drain outputs on the south, AXI4-Lite on the west, scan
on the east, and the clocks and resets at the southwest corner.

**Release 1.1 is commit `7b9a8c2`: release 1.0 plus one functional
ECO**, which adds the read-only group cycle count CYCLES at 0x014 to the
routed top of release 1.0 (`runs/eco1.rst`). The RTL, testbench and
interface changes are patches in `eco/eco1/`, applied to a copy of the
tree, so `rtl/` and every script that builds release 1.0 are unchanged
and `make` still rebuilds release 1.0's databases with their SHA-1. The
ECO adds 350 cells, moves none and removes the two tie cells of `rdata`
bits 29 and 31, and routes the top again. Run c3 (`runs/release.rst`) is
`make signoff RELEASE=1` on a clean checkout of that commit, with a
build folder that held release 1.0's stages (run c2), whose content
stamps matched, so no release 1.0 stage ran again: `racc_lane`, `racc`
and the ECO'd top `racc_eco1` give SIGNOFF PASS with the release bars,
and every one of our own checks passes on the ECO'd layout. Run c4 is
the same command from an empty build folder, on a clean checkout of
`7c4869d`, whose commits after `7b9a8c2` change only documents, run
records and the drawing of the ECO's picture (`make eco1-picture`, which
no stage reads). It built both releases and signed off all three levels
with the release bars in 5 hours 40 minutes on eight threads, with the
same verdicts and figures, and every database came out byte for byte as
in runs c2 and c3. The release 1.1 figures below come from runs c3 and
c4. Later commits add the extra testbench (`tests/extra`, in CI), more
DRC draws on the ECO'd top and these records, and change no input of a
stage.

**Release 1.0.1 is commit `79a4d8e`.** It keeps every database of
release 1.0 and changes the testbench, the documents and the run records.
The testbench now judges `dr_data` in every cycle in which `dr_valid` is
low, as the interface specification states from this release on, and
catches the survivors of seeded mutant draws (`doc/verification.rst`,
Known survivors). Runs lane-d2 and top-d2 (`runs/release.rst`) ran the
whole sign-off command again on release 1.0's databases with that
testbench: SIGNOFF PASS with 29 and 30 checks, the record check within
2% of every figure, and the release bars passed at both levels. No stage
input changed, so no stage ran again, and the routed top keeps the SHA-1
of run c2. The same release adds the worst paths and clock points of the
released layout (`runs/release_paths.txt`), seeded DRC draws over more of
both dies (`runs/release_drc_windows.txt`), and the integration notes at
the released layout. Later commits change only documents and run
records, and add the release 1.1 work (Status), which changes nothing
that builds release 1.0.

**Release 1.0 is commit `fdd057c`.** Run c2 (`runs/release.rst`) is
`make signoff` on a clean checkout of that commit with an empty build
folder: both levels give SIGNOFF PASS, the lane `racc_lane` with 29
checks (run lane-c2) and the top `racc` with 30 (run top-c2), each
within 2% of every figure recorded in `runs/signoff.csv`, and every one
of our own checks passes on the final layout. `signoff run --release` then
gives SIGNOFF PASS at each level. Run c2 repeats the flow of run top-r9
from an empty build folder, and every figure came out the same. The
figures below come from run c2 (commit `fdd057c`) for the layout and
from runs lane-d2 and top-d2 (commit `79a4d8e`) for the testbench and
mutants, unless a row names another run. RTL
freeze is declared at commit `9cecc81`; two RTL changes since then
(`7a0b5c2`, the AXI read address registered, and `169186a`, one copy a
lane column of the registers broadcast to the lanes) give their reasons
in their commits.

| target (SS 0.63 V 100 C, 5% OCV) | limit | measured | run |
|---|---|---|---|
| lane sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and with `--release` | lane-c2, lane-d2, lane-c3, lane-c4 (also lane-r7, lane-r8, lane-c1, lane-d1) |
| lane setup slack, both modes, extracted | >= 0 at 941 ps | +26.4 ps | lane-c2 |
| lane hold slack at FF, 8 ps uncertainty | >= 0 | +14.2 ps | lane-c2 |
| lane static IR drop (share of 3%) | 0.5% | 0.29% | lane-c2 |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the record, and with `--release` (`runs/release_c2_top.txt`, `runs/release_d2_top_release.txt`) | top-c2, top-d2, top-c3, top-c4 (29 checks in top-r9; top-d1) |
| top setup slack, extracted, lanes by their views | >= 0 at 941 ps | +16.5 ps at SS (+194.4 ps at TT, +262.5 ps at FF) | top-c2 |
| top hold slack | >= 0 | +21.5 ps at SS, +14.1 ps at FF | top-c2 |
| flat timing, both levels' netlists and parasitics | >= 0 | setup +16.5 ps at SS; hold +21.5 ps at SS and +10.3 ps at FF (functional), +28.5 ps at SS and +5.3 ps at FF (shift) | top-c2 |
| clock insertion, flat, SS | <= 595 ps | 510.4 to 576.2 ps (`clk`), 502.1 to 571.7 ps (`cfg_clk`) | top-c2 |
| clock skew, flat, SS | <= 100 ps | 65.8 ps (`clk`), 69.6 ps (`cfg_clk`) | top-c2 |
| top tree to the lane pins, lane tree | <= 380 ps, <= 210 ps | 349.5 to 357.6 ps, 164.2 to 207.1 ps | top-c2 |
| top and `cfg_clk` registers, flat, SS | 495 to 590 ps | 510.4 to 576.2 ps, 502.1 to 571.7 ps | top-c2 |
| port registers within 5% of the period of the mean arrival (47 ps `clk`, 94 ps `cfg_clk`) | all | all | top-r6 to top-r9, top-c2 |
| hold buffers after global route | hundreds | 1,217, 1,499 and 1,867 (6,380 in run top-r3); 566 more in the routed ECO of runs top-r8, top-r9 and top-c2 | top-r6, top-r7, top-r8, top-c2 |
| signal pins over their slew limit | 0 | 0; worst `u_lane3/beat_valid` at 143.2 ps against 150 ps (1 in run top-r8, 71 in run top-r7, 308 in run top-r3) | top-c2 |
| top static IR drop (share of 3%) | 2.5% | 1.96% VDD, 2.02% VSS | top-c2 (and top-r6 to top-r9) |
| DRC and LVS, both levels | clean | clean: DRC on 287 of 1,431 windows, LVS with 0 shorts and 0 opens of 42,116 nets; the lane DRC on 36 of 120 windows. Seeded draws on the same databases: 0 markers outside the stock rules on 656 of the top's windows (five draws) and 82 of the lane's (nine draws) | top-c2, lane-c2; draws in `runs/release_drc_windows.txt` |
| global-route overflow, top | 0 | 0 | top-r6 to top-r9, top-c2 |
| top outline | 2:1, channels <= 12 um, at most 139,200 um2 | 527.56 x 263.78 um, 139,160 um2, channels 11.976 um | top-c2 (since top-r6) |
| SLVT share of cells | <= 35% | 9.2% of the routed lane, 0% at the top | lane-c2, top-c2 |
| lane starting utilization | 54% | 53.8% | lane-p2 |
| cycles against the reference model, RTL and final netlist | <= 1.01 | 9,249 / 9,249 | bench workload, top-c2 gate-level run |
| one pass with no input gap | 1,024 cycles | 1,024 | bench workload |
| line and branch coverage | 90% | 100% and 100% at the lane, 99.6% and 99.4% at the top | CI |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 at each level with the bench of release 1.0.1; 27 to 29 of 30 and 18 to 20 of 20 in two seeded draws at each level, whose 13 survivors the bench of release 1.0.1 catches (7) or the verification plan argues (6) | lane-d2, top-d2; draws in `runs/release.rst` |
| ECO'd top `racc_eco1` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the release bars, the record check 25 of 25 (`runs/release_c3_eco1.txt`, `runs/release_c4_eco1.txt`) | eco1-c3, eco1-c4 (30 checks on run eco1-a's database, which recorded the figures) |
| `racc_eco1`: cells added, moved, removed; nets rerouted | at most 560 (twice the estimate of 280), 0, 2; at most 44,000 | 350, 0, 2 (the tie cells of `rdata` bits 29 and 31); 19,198 | eco1-c3 |
| `racc_eco1`: ports, placement, pins, pin order, outline against release 1.0 | unchanged | unchanged (frozen check) | eco1-c3 |
| `racc_eco1`: equivalence with the patched RTL's synthesis | all | 492 of 492 outputs, 9,588 of 9,588 registers | eco1-c3 |
| `racc_eco1` setup slack, extracted | >= 0 at 941 ps | +0.77 ps at SS (+16.5 ps in release 1.0) | eco1-c3 |
| `racc_eco1` hold slack | >= 0 | +10.5 ps at SS, +2.42 ps at FF | eco1-c3 |
| `racc_eco1` flat timing | >= 0 | setup +0.8 ps at SS; hold +10.5 ps at SS and +2.4 ps at FF in both modes | eco1-c3 |
| `racc_eco1` clock insertion and skew, flat, SS | <= 595 ps, <= 100 ps | `clk` 510.3 to 574.8 ps, skew 64.5 ps; `cfg_clk` 502.9 to 573.0 ps, skew 70.1 ps | eco1-c3 |
| `racc_eco1` top and `cfg_clk` registers, flat, SS | 495 to 590 ps | 510.3 to 574.8 ps (7,443), 502.9 to 573.0 ps (2,145) | eco1-c3 |
| `racc_eco1` DRC and LVS | clean | 0 markers outside the stock rules on 287 of 1,431 windows (758 with six seeded draws); 0 shorts, 0 opens of 42,464 nets | eco1-c3; draws in `runs/eco1_drc_windows.txt` |
| `racc_eco1` scan chains | 36, every flop on one | 36, longest 646 flops (chain 31, 613 in release 1.0) | eco1-c3 |
| `racc_eco1` CYCLES after every group, RTL and final netlist | the bench's own count | equal in every run | eco1-c3 |
| `racc_eco1` CYCLES bits 28 to 31 and the stop | read back exactly | exact (directed check on RTL, equivalence on the netlist) | CI, eco1-c3 |
| cells, lane | about 25,000 | 23,614 synthesized | lane-c2 |
| cells, top | about 13,000 (plan 17,000) | 28,930 synthesized | top-c2 |
| sustained workload power at TT (an estimate) | | 447.8 mW, of which 425.7 mW in the lanes by their views | top-c2 |

The SRAM figures (timing through the banks, power, IR drop) rest on the
fakeram model, whose single typical view makes them estimates. The lanes
count at the top with the power of their own run (53.2 mW each).

## Status

Closed: the specification (`doc/`), the reference model and its case
files, the Murphi model of the lane pipeline, the RTL of both levels, the
self-checking testbench (twelve runs, passing at both levels), coverage
and mutants in CI, the lane through routing and GDS with SIGNOFF PASS, the
top through routing and GDS with SIGNOFF PASS (runs top-r9 and top-c2),
release 1.0 (run c2: `make signoff` from a clean checkout of commit
`fdd057c` with an empty build folder, then `signoff run --release` at
both levels, all passing; `runs/release.rst`), release 1.0.1 (runs
lane-d2 and top-d2 on the same databases with its testbench, passing
with the release bars), the worst paths and clock points of the released
layout (`make worst-paths`), the hand-off views of
both levels (`make handoff`) with their own check, and our own checks,
each seen to fail on a bad input: scan shift through every chain at both
levels, four-state reset simulation, SLVT share, floorplan and scan
targets, flat timing, the flat clock tree, the view check (each passing
in run c2), the IR split by layer, and the half-rate
build (`MULTIPLIERS_PER_LANE` = 1, 2,048 cycles a pass, every drain beat
against the case files, in CI).

The top's clock tree was rebuilt after run top-r3 (`runs/top_clock.rst`):
the trunk rises in the channel between columns 1 and 2, each band has a
spine with fixed taps, clock gates are copied beside far groups, and the
taps are balanced again on a trial global route before hold repair. The
top scan chains were rebalanced (`runs/top_scan.rst`; in release 1.0 each
`clk` chain holds 612 or 613 flops and each `cfg_clk` chain 535 or 536),
the supply grid was rebuilt after the IR drop was split by layer
(`runs/top_ir.rst`), and the lane views were taken over the slews that
the top delivers (`runs/flat_vs_views.rst`). A routed ECO stage (`make
top-eco`, `runs/top_eco.rst`) runs between the detailed route and the
final stage: it measures both clocks on the routed extraction and brings
them into the window there (the global-route estimate had put the `clk`
tree about 60 ps late), then repairs slew, setup and hold in two rounds,
each routed anew and extracted. On run top-r8 it took setup from -13.2 ps
to +15.1 ps, hold at FF from -25.7 ps to +14.1 ps and the pins over their
slew limit from 64 to 1, by the stage's own timing. A patch session
(`make top-eco-patch`) then puts a repeater halfway along each lane input
still over its slew limit and a buffer beside each output pin far from
its driver, without repair, and routes the top again; on run top-r9 it
left no pin over its limit and brought the view check within its margin.

Open:
- hold repair inserts 1,867 buffers at global route and 566 more in the
  routed ECO, where the plan expected hundreds;
- margins that are thin though met: the worst lane input slew is 143.2 ps
  against 150 ps (`u_lane3/beat_valid`), and flat hold in shift mode at
  FF is +5.3 ps; measured against the clock point of the integration
  notes instead of the register that the flat session hangs the port
  delays on, that output (`dr_data[279]`) keeps +0.6 ps
  (`runs/release.rst`, Worst paths);
- the worst paths leave 0.9% to 1.8% of the period: the register file's
  clock gate enables from the AXI inputs would fail first, at 932.4 ps
  (`runs/release_paths.txt`);
- the DRC deck never reached 38 of the lane's 120 windows in nine draws,
  34 of them over the SRAMs, so the wiring over the SRAMs is not checked
  by DRC;
- the flow still balances the tree on the global-route estimate, which
  reads the clock wires slower than they route, and leaves the routed ECO
  to correct it;
- the north band is 38.8 um deep, set by the 2:1 outline (review finding
  R9).

Release 1.1 (the group cycle counter CYCLES at 0x014, as a functional
ECO on release 1.0's routed top) is signed off by run c3
(`runs/release.rst`, `runs/eco1.rst`): `make signoff RELEASE=1` on a
clean checkout of commit `7b9a8c2` builds the ECO and gives SIGNOFF PASS
with the release bars at `racc_lane`, `racc` and `racc_eco1`, and our own
checks pass on the ECO'd layout: scan shift through all 36 chains,
four-state reset on the patched RTL, SLVT share, the floorplan and scan
targets (`make check-floorplan-top`, new in this release), flat timing,
the flat clock tree and the view check on the ECO'd top's views (`make
handoff-eco1`, also made by `make handoff`). The ECO is a readable script
on release 1.0's final database (`flow/eco1/`): the counter behind four
clock gates of eight flops each, the read data registers of `rdata` bits
29 to 31, the new flops stitched into the nearest chains, then the whole
top routed again and timed at SS and FF in both modes. The patched
testbench checks CYCLES after every group against its own count, during
groups and after each reset; a directed check reaches bits 28 to 31 and
the stop (`make check-cycles-top`, in CI). Review findings E1 to E5 have
their rows in `doc/design_review.rst`.

Open for release 1.1:
- no repair round ran after the reroute, because no endpoint was over:
  setup is +0.77 ps at SS (`s_axi_awvalid` into a register file clock
  gate enable) and hold +2.42 ps at FF (the scan hop into the first
  counter flop), against +16.5 ps and +14.1 ps in release 1.0;
- the 33 new `clk` flops all joined chain 31, which grows from 613 to 646
  flops, so a pattern takes 5% more shift cycles;
- a review draw of mutants over the modules that the ECO changes
  (`signoff/racc_eco1_new_logic.toml`) catches every mutant of the new
  logic and found five survivors in release 1.0's logic. The testbench
  cannot reach them (none of its groups has more than two limbs, and no
  run judges `scan_out` or raises `scan_en`). A second, compact testbench
  (`tests/extra/racc_extra_tb.sv`, `make check-extra-bench`, in CI)
  catches all five, but it holds on the RTL only, and it is an extra
  bench of that review configuration, not of a sign-off configuration
  (`doc/verification.rst`, Extra testbench);
- DRC ran on 287 of the ECO'd top's 1,431 windows in sign-off, and on 758
  with six seeded draws (`runs/eco1_drc_windows.txt`).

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
| `make ci` | model self-test, case check, function checks and mutants at both levels, lane through global placement, early sign-off at both levels, floorplan, scan, four-state, threshold, half-rate, CYCLES and extra testbench checks with their fault targets |
| `make lane-final`, `make top-eco`, `make top-eco-patch`, `make top-final` | the lane to GDS and its views; the top's routed ECO (clock ECO and two repair rounds, each routed anew) and its patch session; the top to GDS with the lanes inside, from the patched database |
| `make signoff` | `racc_lane`, `racc` and the ECO'd top `racc_eco1` from a clean checkout to GDS, the sign-off command at each, and our own checks; `RELEASE=1` applies the release bars |
| `make eco1-tree`, `make eco1-synth`, `make eco1-final`, `make handoff-eco1` | the release 1.1 patches applied to a copy of the tree, its reference synthesis, the ECO on release 1.0's final top to GDS, and the ECO'd top's hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels for chip integration, and of the ECO'd top under `build/handoff_eco1` |
| `make top-clock-picture`, `make ir-layers` | the top's clock tree drawn by arrival; the sign-off IR drop split by layer and via level |
| `make worst-paths`, `make layout-picture` | clock points and worst path groups of the flat top at SS, TT and FF; the layout picture above |
| `make check-xprop`, `make check-scan-lane`, `make check-scan-top`, `make check-vt`, `make check-floorplan-top`, `make flat-timing`, `make clock-flat`, `make check-views`, `make check-half-rate`, `make check-cycles-top`, `make check-extra-bench` | our own checks; `check-xprop-fault`, `check-scan-fault`, `check-scan-top-fault`, `check-vt-fault`, `check-floorplan-top-fault`, `flat-timing-fault`, `clock-flat-fault`, `worst-paths-fault`, `check-views-fault`, `check-half-rate-fault`, `check-cycles-top-fault`, `check-extra-bench-fault` and `ir-layers-fault` pass only when their check fails on a bad input |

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
