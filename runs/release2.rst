Release 2.0 runs
================

Release 2.0 is the block's second base revision: the CYCLES register
(0x014) in ``rtl/`` instead of an ECO on a routed top, and clusters of
spare cells at both levels for later metal-only fixes (Integration notes,
Spare cells and metal-only fixes). Ports, clocks, modes, constraints,
outlines, pins, the lane array, the SRAM places, the supply grid and the
flow's stages are those of release 1.1. Times are UTC on 2026-12-28, from
the logs and the stage stamps; every tool ran with 8 threads
(``NUM_CORES=8``), one run at a time at each level.

The reference figures are release 1.0's (run c2): setup +26.4 ps in the
lane and +16.5 ps at the top at SS, hold +14.2 ps (lane) and +14.1 ps
(top) at FF, flat shift hold +5.3 ps at FF, worst lane input slew 143.2 ps
against 150 ps.

Stages are stamped by the content of their inputs. Runs lane-b1 and top-b1
reused release 1.0's lane synthesis and floorplan, whose inputs had not
changed, and each later run reused the stages of the one before it whose
inputs it had not changed, as the table of each run says.


The lane: run lane-b1
---------------------

Commit ``bd41b81`` (spare cells at both levels), build folder holding
release 1.0's lane stages. Synthesis and floorplan were reused by their
stamps (the lane's RTL did not change); placement onward ran, 07:21 to
07:42.

- Scan: 1,524 flops on four chains of 381.
- Spares: 16 clusters, 240 cells, 1.02% of the 23,432 logic cells at
  global placement, 26.6 um2 of cell area, utilization +0.36% of the core
  outside the macros, every logic cell within 19.8 um of a cluster.
- Timing by the flow: setup +37.1 ps at SS, hold +11.0 ps at FF.
- ``signoff run signoff/racc_lane.toml --record``: **SIGNOFF FAIL**. One
  item failed: the static drop on VSS was 0.52% against 0.5%
  (0.29% in release 1.0), at ``clkbuf_2_2_0_clk_regs`` (46.44, 75.06 um).

The drop came from two ``BUFx12f`` clock buffers of the lane tree standing
in one row, 3 um apart, on one rail beside the SRAM at x = 48 um, where
the rail gets current from one side only. The spares had moved the
placement enough for the tree builder to put them there. Commit
``4e18575`` keeps the lane tree's ``BUFx12f`` buffers apart: after the
tree is built, one of two such buffers within one row and 3 um moves 5.4
um away from the nearer SRAM (messages FLW-0946 and FLW-0947 in the clock
tree log). Run lane-b1 recorded nothing, since its verdict failed.


The lane: run lane-b2
---------------------

Commit ``4e18575``, the build folder of run lane-b1 with every stage up
to placement reused by its stamps, so the lane ran again from the clock
tree, 08:35 to 09:01.

- The tree step moved 10 of the 52 ``BUFx12f`` buffers (FLW-0946).
- Timing by the flow: setup +38.0 ps at SS, hold +9.7 ps at FF and
  +18.4 ps at SS.
- ``signoff run signoff/racc_lane.toml --record -j 8``: **SIGNOFF PASS
  racc_lane: 28 passed**; the record check is not applicable in a run
  that records. IR drop 0.27% on VDD and 0.29% on VSS. The figures went to
  ``runs/signoff.csv``: 23,614 synthesized cells, 3,487.3 um2 of cell
  area, 113,610 um of wire, 53.2 mW, setup +38.0 ps, hold +9.7 ps. The
  excerpt is ``runs/release2_b2_lane.txt``.
- Our own checks on the final layout (``make lane-checks``), all PASS:
  scan shift through 4 chains of 381 flops with the 16 spare flops
  exempted (``check_scan``), SLVT 9.1% of cells (``check_vt``), the
  floorplan and scan targets (``check_floorplan``) and the spare check:
  16 clusters, 240 cells, 0.94% of 25,557 placed cells, every logic cell
  within 20.0 um of a full cluster against 30 um (the farthest is
  ``hold3292``).

Against release 1.0, setup gained 11.6 ps. Hold at FF lost 4.5 ps,
within the 5 ps that needs an explanation. The worst hold path is a scan
hop, ``gen_component[1].u_bank_steer.gen_bank[1].address[5]`` QN straight
into the scan input of ``ct_q[0]`` (4.5 ps of wire), with the capture
clock 31.7 ps later than the launch clock (135.3 against 103.6 ps at FF).
Run lane-b2 is the lane of release 2.0 in every top run below.

With its figures recorded, the same final lane was signed off again with
the release bars, ``signoff run signoff/racc_lane.toml --release -j 4``
from a checkout of commit ``5ab8a2c`` (15:55 to 16:13): **SIGNOFF PASS
racc_lane: 29 passed**, release true in its report, the record check 23
of 23 (``runs/release2_b2_lane_release.txt``). This is not the release
run, which builds the lane from an empty build folder.

The layout picture with the spare clusters ringed is
``runs/release2_lane_spares.png`` (``make spare-pictures``, drawn from
run lane-b2's final DEF).


The top: runs top-b1 to top-b4
------------------------------

Each top run used the lane views of the lane run named, and stopped where
this section says. Figures are the flow's: setup at SS in the functional
mode and hold at FF, from ``build/racc/timing`` (sign-off constraints) and
``grt_timing.txt`` (the flow's constraints, both corners, after repair).
The hold buffers are the instances named ``hold*`` in the global-route
database, as ``grt_post.tcl`` counts them; release 1.0's 1,867 is the
same count in run c2's database.

.. list-table::
   :header-rows: 1

   * - run
     - commit, lane
     - after the tree
     - global route, after repair
     - hold buffers at global route
     - ended
   * - top-b1
     - ``bd41b81``, lane-b1
     - -213.3 ps
     - -41.7 ps (``u_lane1/scan_in[1]``); hold +0.24 ps
     - 1,366
     - stopped by hand in detailed route, since the lane had to run again
   * - top-b2
     - ``4e18575``, lane-b2
     - +4.9 ps
     - -137.2 ps (``u_operand_dist/g_partition[4].u_gate/u_icg/ENA``);
       hold +4.1 ps
     - 1,471
     - stopped by the flow's global-route gate (-80 ps)
   * - top-b3
     - ``708c752``, lane-b2
     - -11.3 ps
     - -178.5 ps (the same enable); hold +4.3 ps
     - 1,463
     - stopped by the gate
   * - top-b4
     - ``23ce9d9``, lane-b2
     - -45.7 ps
     - -77.6 ps (the same enable), -137.2 ps before repair; hold +4.9 ps
     - 1,668
     - stopped by hand after global route: setup too far from met to
       route

All four synthesized the same top: 29,876 cells against release 1.0's
28,930. The 946 more are the CYCLES counter (32 flops behind four clock
gates of eight), its increment and stop logic, the read data registers of
``rdata`` bits 29 to 31 and the wider read multiplexer. The scan stitch
put 230 or 231 top flops on each of the 32 ``clk`` chains (229 or 230 in
release 1.0) and 536 or 537 on each of the four ``cfg_clk`` chains (535
or 536), so no ``clk`` chain is more than one flop longer than another.
The spare step made 57 clusters of 855 cells (59 and 885 in run top-b2):
2.63% of the 32,524 logic cells at global placement, 94.7 um2, +0.19% of
the core outside the lanes, and every logic cell within 29.6 to 29.8 um of
a cluster.

**Run top-b1**: lane 1's scan hop. At global route the worst path was the
scan hop from the east band's port register into ``u_lane1/scan_in[1]``:
the placer had left the hop's inverter at the height of lane row 0, the
wire crossed the row over the lane, and the repair could put repeaters
only in the channels (release 1.0 put the same hop at the band corner).
Commit ``708c752`` starts each hop's repeaters at the corner of its lane
pin's column and the nearer band (FLW-0957, 61 repeaters in run top-b3).
In runs top-b2 to top-b4 no scan hop is among the worst paths.

**Runs top-b2 and top-b3**: the reset tree over lane 4. Every violating
endpoint was a clock gate enable that the ``clk`` reset opens
(``u_reset/clk_reset`` into an OR with the gate's enable): 166 endpoints
before repair in run top-b2. The tree's inverter ``u_reset/_17_`` stood
at (211, 16 um), in the south band over lane 4, and its branch to the
north band (``place11289``, at 210, 120 um) crossed the lane. The lanes
take no repeater, so the wire ran 100 um with a slew of 284 ps at the
next buffer, and the repair could not split it. Commit ``af61f8d``
(with the fix ``23ce9d9``) moves such a repeater of the reset tree to the
nearest channel or side band (FLW-0983 and FLW-0984; 6 of 53 in run
top-b4).

**Run top-b4**: the reset register at the corner. With the tree in the
channels the global-route figure came to -77.6 ps after repair, just
inside the flow's gate, but still -137.2 ps before repair, as in run
top-b2. The worst path then showed the rest of the cause: the register
``u_reset/clk_reset`` stood at (16, 27 um), at the southwest corner
beside the synchronizer, and reached the tree's inverter 259 um east
through four repeaters, about 200 ps on every path into a reset-opened
enable. The inverter drives 326 of the register's 336 loads (286 in the
drain, 36 in the north band's units), so the register's place at the
corner served only its scan input, the synchronizer and two lane reset
stages. The enables capture about 150 ps earlier than the register
launches (the clock gates stand upstream in the tree: 415 against 571
ps), so these paths have about 710 ps for about 550 um. Run top-b4 was
stopped after global route rather than routed with -77.6 ps, since the
routed ECO recovered 28 ps of setup on run top-r8 (-13.2 to +15.1 ps). Commit
``f98e0a7`` moves the register and the repeaters between it and the
inverter to the inverter (FLW-0986); its own loads at the corner take the
long wire, on paths of a whole cycle with no logic.

Release 1.0 met these paths with the same tree (-3.0 ps at its worst
drain enable after the tree, and +10.2 ps over all endpoints at global
route), with the register at the same corner. The margin there came from where the placer
happened to leave the tree's repeaters, and a lane view that changed the
placement was enough to lose it.


The top: run top-b5
-------------------

Commit ``f98e0a7`` with lane-b2's views, in the build folder of run
top-b4, so the top ran again from global placement (15:04). The patch
session then ran twice: its first form stopped the run (below), and
commit ``0dbab2a`` changed it, so that only the patch session and the
final stage ran again (18:36). No other stage input changed between the
two, by the stamps.

- Global placement: the reset step moved 6 of 53 repeaters off the lane
  columns and then the register and 2 repeaters 258.8 um to the tree's
  inverter (FLW-0986). 61 scan-hop repeaters at the band corners. Spares:
  57 clusters, 855 cells, 2.63% of 32,545 logic cells, 94.7 um2, +0.19%
  of the core outside the lanes, farthest logic cell 29.8 um.
- Scan stitch: 230 or 231 top flops on each ``clk`` chain, 536 or 537 on
  each ``cfg_clk`` chain.
- After the tree: setup +5.6 ps (a drain address gate enable, a
  functional path); the reset paths into the enables, -45.7 ps in run
  top-b4, had +13.8 ps and more.
- Global route: setup +10.5 ps and hold +5.1 ps after repair, both
  corners, no overflow, 1,465 hold buffers (1,867 in release 1.0).
- Routed ECO, clock step: ``clk`` top registers from 449.8 to 546.6 ps
  before and 518.1 to 572.8 ps after, ``cfg_clk`` from 517.5 to 592.6 ps
  (11 after 578 ps) to 513.3 to 561.3 ps; 10 branches hoisted, 3 early
  branches delayed.
- First repair round: before it setup -27.6 ps and hold -15.1 ps (SS) and
  -14.2 ps (FF), 12 and 93 endpoints over and 81 pins over their slew
  limit; 1,443 endpoints under the 5 ps hold margin took 866 hold
  buffers. After its route: setup +8.6 ps, hold +4.6 ps at FF, 7 pins over
  their slew limit.
- Second round: 118 hold buffers; after its whole reroute setup +1.7 ps,
  hold +6.8 ps at FF, one pin over its limit, ``wire14629/A`` at 364 ps
  against 320 ps.

The routed ECO thus added 984 hold buffers, against 566 in release 1.0,
while global route added 1,465 against 1,867. The total, 2,449, is within
1% of release 1.0's 2,433: the same misses were repaired later. Before the
first round 1,443 endpoints lay under the repair's 5 ps margin, against
1,606 in release 1.0, but fewer of them took a shared buffer.

**First patch session.** It put the buffers beside four outputs, found no
lane input over its limit, and warned that ``wire14629/A`` was not a lane
input. After its reroute setup was -2.7 ps at SS, at
``u_sequencer/g_column[2].u_settings/mod_qinv[1]``: from
``u_sequencer/limb_select[0]`` through the register file's modulus table
read (a ``BUFx6f`` with ten loads, 132.9 ps, and an ``OR3x1`` with a
135 ps output slew) to the sequencer's settings in the north band. The
session stopped on the pin over its slew limit (FLW-0977). The net of
``wire14629/A`` ran 138 um from ``wire18943`` in the north band (298.7,
243.7 um) across lane 2's column to ``wire14629`` in the middle channel
(321.1, 127.6 um), which drives ``u_lane2/beat_pt[15]``; the rounds can
put a repeater only at the ends of such a net.

**Second patch session** (commit ``0dbab2a``). A cell input over its
limit now gets a repeater halfway along its net outside the lanes, as a
lane input does: here at (309.9, 226.0 um), at the lane row's north edge.
Before the reroute, gates on paths under 10 ps of setup are sized up,
with nothing inserted, removed or swapped to another threshold: 2 gates
sized up and 1 pin swap took the estimate from +1.7 to +11.6 ps.
After its reroute: setup +5.8 ps and hold +20.8 ps at SS, hold +7.3 ps at
FF, no endpoint and no pin over its limit. The final stage ended at
19:23.

Sign-off of run top-b5
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/racc.toml --record -j 8`` on the final top, from a
checkout of commit ``5ab8a2c`` with the stage scripts of ``0dbab2a``
(19:23 to 20:04): **SIGNOFF PASS racc: 29 passed**; the record check is
not applicable in a run that records, and its 23 figures went to
``runs/signoff.csv``. The excerpt is ``runs/release2_b5_top.txt``.

- Setup +5.8 ps at SS, +167.8 ps at TT, +242.4 ps at FF; hold +17.6 ps at
  SS and +7.4 ps at FF. 0 pins over their slew limit; the least margin is
  ``wire14629/A``, 309.9 ps against 320 ps at SS, and every lane input
  keeps at least 10 ps under 150 ps (``u_lane2/beat_ct1[0]``, 128.2 ps at
  TT).
- IR drop 1.96% on VDD and 2.02% on VSS. DRC: 0 markers outside the
  stock rules on 287 of 1,431 windows. LVS: 0 shorts and 0 opens of
  42,565 nets.
- 29,868 synthesized cells by the command's count (29,876 in the flow's
  synthesis report), 7,512.1 um2 of cells, 772,161 um of wire, 448 mW.
- Bench 9,249 of 9,249 reference cycles; all twelve runs pass on the
  RTL, the synthesized and the final netlist; coverage 515 of 517 lines
  and 184 of 185 branches; mutants 30 of 30 and 19 of 20 (survivor 109,
  argued in the verification plan).

Our own checks on the final top (``make top-checks``, beside the
sign-off, and then the flat checks), from the same checkout:

- ``check_scan``: PASS, 21,780 flops on 36 chains, 185 listed spare flops
  exempted; chains 0 to 31 hold 613 or 614 flops and chains 32 to 35
  536 or 537; the longest takes 614 shift cycles.
- ``check_vt``: PASS, SLVT 0% of the top's cells. ``check_xprop``: PASS.
- ``check_floorplan_top``: PASS, and its fault target fails on
  ``dr_data[279]`` moved to the north edge.
- The spare check: PASS, 57 full clusters, 855 cells with 57 flops,
  94.7 um2, 2.01% of 42,607 standard cells (fill, taps and decaps aside);
  of 41,752 logic cells the farthest, ``wire16481``, is 33.4 um from the
  full cluster ``spare_051`` (limit 40 um).
- The view check on the hand-off views that ``make handoff`` wrote:
  PASS at SS, TT and FF, 1,324 ports, none outside the 5 ps margin
  (largest -2.2 ps, ``dr_valid`` at SS).
- The extra testbench and the CYCLES check on the RTL: PASS, and their
  fault targets fail on all four and both faulty copies.
- Flat timing: PASS at SS and FF in both modes: setup +15.1 ps at SS
  (``u_sequencer/g_column[3].u_settings/mod_qinv[0]``); hold +14.0 ps
  (functional) and +26.0 ps (shift) at SS, +6.0 ps in both modes at FF at
  the scan input of ``u_lane6/ct_q[0]``, the lane's own worst hold path,
  with the top's clock at the lane pin.
- Flat clock tree at SS: ``clk`` 509.9 to 573.0 ps over 19,699 sinks,
  skew 63.1 ps; ``cfg_clk`` 513.4 to 561.2 ps, skew 47.7 ps; top
  registers 517.6 to 573.0 ps (``clk``, 7,443) and 513.4 to 561.2 ps
  (``cfg_clk``, 2,145), with the 33 counter flops at 547.0 to 558.5 ps
  and the read data registers of ``rdata`` bits 29 to 31 at 525.9 to
  528.5 ps; the top tree reaches the lane clock pins at 346.5 to
  355.4 ps. **The check fails** on the lane tree: in every lane the
  latest sink arrives 212.5 to 215.8 ps after the lane's clock pin,
  against 210 ps (207.1 ps in release 1.0). The latest sinks are the
  clock pins of the SRAMs of ``gen_component[1]``'s banks 0 and 1 and
  the ``ct_q`` registers. The tree of run lane-b2 is not that of release
  1.0: its step moved 10 ``BUFx12f`` buffers 5.4 um off the SRAMs' rails
  for the IR drop of run lane-b1. Which branch took the extra 5 to 9 ps
  was not traced in this session.

``make worst-paths`` (clock points and worst path groups at SS, TT and
FF in both modes): PASS in all six sessions.

The first runs of ``make flat-timing`` and ``make worst-paths`` on this
top failed: both counted the 185 spare flops as untimed clock pins,
since only ``clock_tree_flat.tcl`` exempted them. Commit ``d530470``
gives both the same exemption, with a fault case; the figures above come
from the runs with it.

With its figures recorded, the same final top was signed off with the
release bars, ``signoff run signoff/racc.toml --release -j 6`` from a
checkout of commit ``f6240d8`` (20:31 to 21:28): **SIGNOFF PASS racc: 30
passed**, release true and nothing unrun in its report, the record check
25 of 25 (``runs/release2_b5_top_release.txt``). This is not the release
run.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three figures came out more than about 5 ps worse than release 1.0's:

- Top setup, +5.8 against +16.5 ps. The worst path is lane 1's scan hop:
  from ``lane_scan_in[5]`` in the east band across the die to
  ``u_lane1/scan_in[1]`` at the west column, 627 ps of data through 14
  cells, two of its wires with 140 and 162 ps of slew (46 and 52 ps),
  the second into the routed ECO's lane-input repeater. The lane view
  times its scan inputs at the functional period, though the hop is used
  only in shift; flat, the same hop into the lane flops keeps +50.4 ps.
  The worst functional path keeps +15.1 ps (flat and sign-off alike), a
  modulus setting of the sequencer from ``u_sequencer/limb_select[0]``
  through the register file's table read, 1.4 ps less than release 1.0.
- Top hold at FF, +7.4 against +14.1 ps, from ``op_data[647]`` into the
  operand port register ``u_operand_dist/g_entry[7].port_bits[59]``: an
  input port's hold, set by the port's input delay, the short wire from
  the north pins and the register's clock. The routed ECO's hold repair
  works to a 5 ps margin and left these port registers at +7 to +9 ps.
  Why release 1.0 kept 14.1 ps there was not traced in this session.
- The lane tree, above.

The lane's hold at FF (+9.7 against +14.2 ps) is within the 5 ps. Flat
hold at FF is +6.0 ps in both modes, against +10.3 ps (functional) and
+5.3 ps (shift) in release 1.0: 4.3 ps less in the functional mode, 0.7 ps
more in shift.


The lane tree: runs lane-b3a and lane-b3b
-----------------------------------------

Run top-b5's flat clock check failed on the lane tree: in every lane the
latest sink arrived 212.5 to 215.8 ps after the lane's clock pin, against
210 ps (207.1 ps in release 1.0). Traced on lane-b2's routed database
(SS, derates off), the latest sinks were the clock pins of the SRAMs of
``gen_component[1]``'s banks 0 and 1 (217.8 and 216.9 ps, through
``clock_twin_6`` and ``clock_twin_5``) and the ``ct_q`` port registers
on the north edge at x = 78 to 108 um (213 to 216 ps). All hang below
``clkbuf_2_3_0_clk_regs``, which stood at (40.6, 75.1) um, west of the
middle SRAM pair (x = 48 to 65 um), while its loads lay at x = 67 to
101 um: from the buffer's output to the twins' outputs took 52.6 and
53.5 ps. The root of the
register tree, ``clkbuf_0_clk_regs``, stood at (46.3, 48.3) um, also west
of the pair, and all four level-2 buffers had followed it there. In
release 1.0's lane (same RTL, no spares) the root stood east of the pair
at (65.9, 48.1) um and ``clkbuf_2_3_0_clk_regs`` at (67.6, 75.3) um, and
the same twins took 46.6 and 43.9 ps. The tree builder places a trunk buffer at a
point of its own geometry, here inside the middle SRAM pair, and
legalizes it to one side; the spares moved the placement enough to tip it
west. The ``BUFx12f`` moves of run lane-b2 (5.4 um) were not the cause.

Commit ``da08819``: after the SRAM twins and before the rail step, each
trunk buffer of the register tree (one that drives only buffers) moves,
deepest first, to the point nearest the centre of its loads among the
points that lie on a shortest path from its driver to every load
(messages FLW-0949 and FLW-0939). No load gets a longer wire, and the
buffer drives the shorter part of each run. Tried on lane-b2's clock tree
database at placement parasitics, the latest arrival went from 247.0 to
224.3 ps with the earliest unchanged at 183.2 ps. Two variants ran from
lane-b2's placement (CTS onward, 21:55 to 22:16, side by side):

.. list-table::
   :header-rows: 1

   * - run
     - rail step
     - latest arrival, SS
     - setup, SS
     - hold, FF
     - static drop VDD, VSS
   * - lane-b2
     - clock buffers
     - 228.7 ps
     - +38.0 ps
     - +9.7 ps
     - 0.27%, 0.29%
   * - lane-b3a
     - clock buffers
     - 218.1 ps
     - +29.8 ps
     - +12.7 ps
     - 0.457%, **0.499%** at ``clock_twin_4``
   * - lane-b3b
     - clock buffers and SRAM twins
     - 217.6 ps
     - +30.3 ps
     - +12.6 ps
     - 0.26%, 0.30%

(Latest arrival: the lane's own final timing at SS with its derate,
219.1 ps in release 1.0. Drop: ``signoff run --only ir`` on each final
database.) In lane-b3a, ``clkbuf_2_2_0_clk_regs`` moved to (46.6, 85.9)
um and ``clkbuf_2_1_0_clk_regs`` to (41.1, 85.9) um, in the row of
``clock_twin_4``, beside the SRAM at x = 48 um where the rail is fed from
one side: the case of run lane-b1 again, with a twin as the second
buffer. The rail step took only tree buffers; in lane-b3b it takes the
twins too (13 of 61 ``BUFx12f`` moved, ``clock_twin_4`` twice), and the
drop went back to 0.30%. Lane-b3b is the commit's lane.

Run lane-b3b's sign-off, ``signoff run signoff/racc_lane.toml --record
-j 6`` (22:26 to 22:35): **SIGNOFF PASS racc_lane: 28 passed**, figures
recorded in ``runs/signoff.csv``: setup +30.3 ps at SS (endpoint
``gen_component[0].gen_multiplier.u_multiplier.mq_sum_5[29]``), hold
+12.6 ps at FF, 53.15 mW, 23,614 synthesized cells, 3,474.4 um2 of cells.
Setup is 7.7 ps below lane-b2's and 3.9 ps above release 1.0's. The
lane's checks (``make lane-checks``) pass: scan (1,524 flops on four
chains of 381, 16 spare flops exempted), SLVT 9.2%, the floorplan and
scan targets, and the spare check (16 full clusters, 240 cells, 0.94% of
25,445 cells, farthest logic cell 20.0 um from a full cluster).

The top on lane-b3b: run top-b6 (stopped)
-----------------------------------------

Commit ``da08819``, the build folder of run top-b5 with lane-b3b's lane.
The top's floorplan stamp now holds the lane's slow view, so every top
stage from the floorplan on ran again (22:26 on). Placement 22:30, clock
tree 22:43, global route 23:00 (setup +4.7 ps at SS and hold +3.4 ps at
FF after repair; 1,871 hold buffers in the database, against 1,465
in run top-b5 and 1,867 in release 1.0), detailed route 23:28.

The routed ECO stopped in its first round at 23:35: after the clock step
(10 branches hoisted, ``clk`` top registers 514.7 to 575.6 ps) the routed
top read setup -34.9 ps at SS (27 endpoints over) and hold -13.6 ps at FF (39 over); the repair added 1,610
cells, and the incremental global route of the changed nets ended with
congestion (GRT-0116), which stops the stage. Run top-b5's first round
had added 1,765 cells and routed. A probe with the same script and
``-allow_congestion`` reached the same state (GRT-0115), and a global
route of its unrouted nets with a congestion report (03:14) put all the
overflow on four nets: ``u_operand_dist/net17689``, ``net17690`` and
``net17691`` and ``net17697``. Each is driven by a ``BUFx8`` that the
round's slew repair put in the north band (y = 226 to 234 um) and loads
a cell in the middle channel between the lane rows (y = 118 to 127 um),
and the router took each straight down across a lane (lanes 3 and 5),
where no track is free (capacity 0), instead of round it through a
vertical channel. A fix would keep such a buffer on the loads' side of
the lane or route its net round the lane; none was tried, since the
rest of the top flow and its sign-off take about four hours and the
session had less left. The flat clock check has therefore not yet run on lane-b3b's lane.


The top on lane-b3b: run top-b7
-------------------------------

The checkout of run top-b6, brought to each commit named below. At
``688ee83`` the lane's clock stage ran again (its script's comment had
changed) from 04:23 to 04:45: every lane database came out byte for byte
as lane-b3b's (SHA-1 ``29f794a7`` after the tree, ``ad10e9fe`` at global
route, ``bc1b4a52`` routed, ``e76bb15e`` filled) and the views did not
change, so by their stamps the top kept top-b6's stages up to the
detailed route and ran again from the routed ECO.

**The cause of top-b6's stop, traced further.** A probe ran top-b6's
first ECO round to its global route. With the four buffers of top-b6
(and six more like them) moved clear of the lanes, the incremental route
still ended with congestion. The congestion markers stored in the
database are the global-route stage's own (12,972, all from its fifth
iteration), not the ECO's, and no guide of the ECO's route runs inside a
lane. A global route of the same database in a session of its own routes
only the 3,202 nets without wires, round the wires of the others, and
cleared its overflow in three extra iterations with 0 overflow left; it
kept the guides of every other net (39,835 nets with guides before and
after, a sample net's guides unchanged). The incremental route has no
such iterations.

**Commit ``32f759d``** (``flow/racc/eco.tcl``):

- every cell that a repair round adds, with a pin of its nets beyond a
  lane from it (both within the lane's columns and on either side of its
  rows, or the same across), moves into the channel beside that lane on
  the side of the shorter way round, halfway along the lane; the lane
  input repeaters stay by their pins;
- the first round ends its incremental route with ``-allow_congestion``
  and then routes the changed nets with the flow's global route, whose
  verdict stands, as the second round already did.

Routed ECO (04:52 to 05:59):

- First round: before it setup -34.9 ps at SS (27 endpoints) and hold
  -13.6 ps at FF (39), 62 pins over their slew limit. The slew repair
  inserted 198 buffers in 195 nets, and 10 of them moved clear of a lane
  (for example ``u_operand_dist/wire17691`` from (327.2, 231.8) to
  (388.7, 177.0) um); 124 lane inputs got a repeater; 13 hold buffers;
  1,607 cells more. Global route of 3,202 nets: 0 overflow, 21 s.
  Detailed route 27 min, 0 violations. After: setup -7.6 ps (2
  endpoints), hold -4.9 ps at FF (1), 2 pins over their limit.
- Second round: 25 buffers, 20 lane-input repeaters and 79 hold buffers,
  168 cells; after its reroute setup -6.1 ps at SS (three endpoints: the
  sequencer's ``mod_q[16]`` of columns 2 and 3 and ``mod_qinv[4]`` of
  column 3), hold +27.8 ps at SS and +14.1 ps at FF, 2 pins over their
  limit (``u_lane1/scan_in[0]`` 192.8 ps and ``[1]`` 183.3 ps);
  ``clk`` top registers 512.9 to 578.0 ps, ``cfg_clk`` 520.2 to 577.7 ps.

The routed ECO added 92 hold buffers (13 and 79), against 566 in release
1.0 and 984 in run top-b5; global route had added 1,871 (1,867 in
release 1.0), so 1,963 in all against 2,433.

**First patch session** (commit ``32f759d``, 06:07 to 06:30): repeaters
halfway for the two lane scan inputs, buffers beside four outputs, 5
gates sized up and a pin swap (estimate +11.3 ps). After its reroute:
setup -2.2 ps at SS at ``u_sequencer/g_column[3].u_settings/mod_qinv[4]``,
and the session stopped on ``wire14463/A`` at 323.3 ps against 320 ps
(FLW-0977). Before the session that pin read 291.2 ps: its net,
``net9328``, runs 174 um along the north band from ``place9329`` at x =
95.6 um to ``wire14463`` at x = 269.5 um, carrying ``mod_qinv[4]`` to the
sequencer's columns 1 to 3, and the session's reroute alone took it up
32 ps; no lane input moved by more than 1 ps, and no other cell input
of the top lay within 10% of its limit.

**Second patch session** (commit ``9054742``, 06:55 to 07:31): a cell
input of the top within 10% of its limit gets the repeater halfway too,
here ``wire14463/A`` at (182.7, 228.7) um; 6 gates sized up. After its
reroute: setup +2.3 ps and hold +26.3 ps at SS, hold +13.1 ps at FF, no
endpoint and no pin over its limit. Final stage 07:31.

Its sign-off, ``signoff run signoff/racc.toml --record -j 8`` beside
``make top-checks`` (07:31 to 08:04): **SIGNOFF FAIL racc, 27 passed**,
failed ``clocks`` and ``levels``. The clock check found two register
clock pins over 60 ps at TT, ``u_operand_dist/g_partition[3].residues[17]``
and ``[18]`` at 98.2 ps: the tree builder had left them on a leaf of that
partition's gated clock 40 um west of its buffer, in the channel between
lanes 5 and 3, while the other twelve registers of the leaf stand within
5 um of it (read at SS in the patch session: 103 to 107 ps, every other
register clock pin 55 ps or less). The level check found no lane run on
the lane's GDS, which the lane's clock stage had written again with a new
date; and without it the power check counted no lane power (22.2 mW). The
other checks passed, with setup +2.3 ps at SS and hold +14.3 ps at FF;
``make top-checks`` passed. These figures were not kept in
``runs/signoff.csv``.

**Third patch session** (commit ``e2545b7``, then ``ddcbde8``): each
clock leaf with a register clock pin over 60 ps gets a twin, the same
master on the same input net, among those pins, as the tree's clock
step gives registers far from their leaf. Made before the repeaters,
the twin stopped the session at the next repeater on the resizer's
parasitics (EST-0104, 08:13); commit ``ddcbde8`` makes it after the
sizing, the session's last resizer step (08:19 on). The lane's sign-off
ran again on its GDS, ``signoff run signoff/racc_lane.toml -j 6`` into
``build/racc_lane/signoff_full``, where the top's level check reads it:
**SIGNOFF PASS racc_lane, 29 passed**, the record check 23 of 23 (setup
+30.3 ps, hold +12.6 ps, 53.2 mW), ending at 08:26.

The session, its final stage and the top's sign-off with ``--record``
then ran unattended. The machine was replaced before their results were
read, and the build folder went with it: the patch session's log, the
verdict and the report are lost. The only trace is the checkout's
``runs/signoff.csv``, whose ``racc`` rows that sign-off wrote: setup
-6.7 ps at SS, hold +7.8 ps at FF, 447.4 mW (the lanes counted), wire
769,844 um, 43,104 timed endpoints. A negative setup slack fails the
timing check, so run top-b7 did not pass, and those rows were not kept.
Against the second session's +2.3 ps and +14.3 ps, setup lost 9.0 ps
and hold 6.5 ps; the cause was not read, since the databases are gone.

Release 2.0: run c5, from an empty build folder
-----------------------------------------------

Run c5 is ``make signoff NUM_CORES=8 RELEASE=1`` on a clean clone of
commit ``2ae152c`` beside the locked limits, with an empty build folder,
started 2026-12-29 at 14:56, after a machine change had emptied every
build folder. Nothing was started by hand inside it. Two earlier starts
of the same command were stopped within minutes: at ``ddcbde8`` (14:30
to 14:32), to take the clock buffer below in place of the twin whose
sign-off had read -6.7 ps, and at ``e872aae`` (14:33 to 14:56), when a
probe of that buffer on its lane's global-route database (the lane's
clock pins with a 15 ps threshold, one leaf) showed that a pin search
missed every pin whose name holds brackets; ``2ae152c`` passes the
timer's own pin objects instead.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - result
   * - ``racc_lane`` through routing, views, sign-off and own checks
     - 14:56
     - 15:28
     - every database byte for byte as lane-b3b's (SHA-1 ``29f794a7``
       after the tree, ``ad10e9fe`` at global route, ``bc1b4a52`` routed,
       ``e76bb15e`` filled); **SIGNOFF PASS racc_lane, 29 passed**,
       release true, record 23 of 23 (setup +30.3 ps, hold +12.6 ps, 53.2
       mW); ``check_scan``, ``check_vt`` (SLVT 9.2%), the floorplan check
       and the spare check pass
   * - ``racc`` to its final database
     - 15:28
     - 18:22
     - synthesis 15:29 (29,868 cells), placement 15:34, clock tree 15:50,
       global route 16:10, detailed route 16:37, routed ECO 16:39 to 17:43,
       patch session 17:43 to 18:13, final 18:22
   * - ``racc`` sign-off with the release bars, beside its own checks
     - 18:22
     - 19:03
     - **SIGNOFF FAIL racc, 29 passed, failed: slack** (setup -1.3 ps
       at SS, 2 of 21,026 endpoints); clocks 16 of 16, levels, DRC, LVS,
       IR (2.015%), power (447.4 mW), record 25 of 25 pass; every own
       check passes: scan, SLVT (0%), four-state, floorplan and its fault
       target, views (1,324 ports at SS, TT and FF, 0 outside the margin),
       spares, the extra testbench and the CYCLES check with their fault
       targets
   * - flat checks (flat timing, flat clock tree, worst paths)
     - 19:03
     - 19:28
     - flat timing fails at SS in the functional mode (-1.3 ps, the same
       path) and passes the shift mode and FF; the flat clock check fails
       on two registers past the window and passes the rest (below); the
       worst paths pass at SS, TT and FF in both modes. The command ends
       ``make signoff: FAIL in checks_top_after signoff_top``, 4 hours 32
       minutes after its start

Up to the patch session the top came out as run top-b7: the routed ECO's
figures are the same to the tenth of a picosecond (before it setup -34.9
ps at SS and hold -13.6 ps at FF; after the first round -7.6 ps; after the
second -6.1 ps, hold +14.1 ps at FF, two lane scan inputs over 150 ps).

**Patch session.** Repeaters for ``u_lane1/scan_in[0]``, ``[1]`` and
``wire14463/A``, buffers beside four outputs, and a clock buffer (the
leaf's master, ``BUFx8``) beside ``u_operand_dist/g_partition[3].residues[17]``
and ``[18]``, at (262.5, 227.3) um on their leaf's net: their clock pins
went from 103.4 to 12.9 ps at SS and their clock from 606.8 to 614.7 ps
on the session's own measure. The sizing sized up 6 gates. After the
session's reroute: setup -1.3 ps at SS, hold +25.3 ps at SS and +12.8 ps
at FF, no pin over its limit.

**The setup miss.** ``u_sequencer/limb_select[1]`` to
``u_sequencer/g_column[3].u_settings/mod_q[27]`` (-1.3 ps; column 2's
register -1.1 ps). The launch register's clock arrives at 577.1 ps, on
the north band's register tree; the capture register sits behind column
3's modulus clock gate and its clock arrives at 490.2 ps with the early
derate, 87 ps before the launch. The data path takes 839 ps: through the
register file's modulus table select (``u_regfile``, 7 levels) and five
repeaters about 170 um along the north band to column 3. It read +6.7 ps
before the session; the session destroys and lays again every signal
wire, as the router cannot route part of a routed top (``flow/racc/eco.tcl``),
and that took 8.0 ps from it. The sizing had taken ``mod_q[16]`` and
``mod_qinv[4]`` of the same columns from -6.1 and -3.8 ps to +8.6 and
+18.6 ps.

**Flat clock check.** The lane tree is within its limit for the first
time in release 2.0: 163.5 to 204.7 ps at SS over every lane's 1,532 sinks
against 210 ps (212.5 to 215.8 ps in run top-b5), with the top tree to
the lane pins 346.7 to 357.0 ps against 380 ps. ``clk`` insertion is
510.2 to 591.1 ps over 19,699 sinks against 595 ps, skew 80.9 ps against
100 ps; ``cfg_clk`` 520.5 to 577.1 ps, skew 56.6 ps. It fails on the
window of the top registers: two past 590 ps, ``residues[17]`` at 591.1
ps and ``residues[18]``, the two registers of the clock buffer above, which
put its own delay into their clock where the 40 um wire had been (the
twin of run top-b7 took the wire's delay out instead). At FF every limit
passes.

The top of run c5 is therefore not signed off: two picoseconds of setup
and one of clock window stand between it and release 2.0. Its lane is.

The top again on run c5's build: run top-b8
-------------------------------------------

A copy of run c5's build folder, with the patch session of commit
``848efd7``, which sizes gates on paths under 20 ps of setup instead of
10 ps; by their stamps only the patch session and the final stage ran
again (18:26 to 19:08). The sizing sized up 17 gates, and the resizer's
last line read a worst slack of +21.0 ps on the session's estimate. After the reroute:
setup -2.4 ps at SS at ``g_column[3].u_settings/mod_qinv[21]`` (-2.0 ps
at column 2), which read +9.5 and +10.4 ps before the session;
``mod_q[27]`` came to +13.2 ps; hold +12.1 ps at FF. A sized gate's nets
take the placement's estimate in the session, and on these 170 um nets
that estimate lies well under the routed wire, so the margin that the
sizing sees is not the one that the reroute leaves. The clock buffer and
its 591.1 ps are the same as in run c5. Its sign-off was stopped during
its DRC step, to give the cores to run top-b9, so only the session's own
figures stand for it; the commit after it takes the margin back to 10
ps.

The two runs show the reroute moving the column 2 and 3 settings paths by
8 to 23 ps either way, which no sizing margin in the session holds.

A probe of run c5's final database (its final SPEF and SDC at both
corners, in a session of the flow) measured the room for a later clock
on the 56 settings registers of each of columns 2 and 3: into their D
pins setup -1.1 and -1.3 ps and hold +118.6 and +119.0 ps; out of them
setup +240.2 ps (column 2, to ``u_lane2/mod_q[26]``) and +80.8 ps
(column 3, to ``u_lane7/mod_qinv[17]``); the worst hold into any of their
scan inputs +14.4 and +14.3 ps, both on a hop between two registers of
the same column, whose clocks would move together; their clocks at 558.9
to 572.4 ps on that session's measure, which reads the two residue
registers about 16 ps later than the flat clock check does.
Two things could hold them: a later clock for the settings registers of
columns 2 and 3, which sit at the early end of the window, as far as
their hold and their own outgoing paths allow, or repeaters on the
modulus nets along the north band in the routed ECO, ahead of its repair
rounds. Run top-b9 below tries the first; the second has not been
tried.

The top signed off on run c5's build: run top-b9
-------------------------------------------------

A copy of run c5's build folder in another checkout, with commit
``d090cac``; by their stamps only the patch session (19:39 to 20:09) and
the final stage (to 20:17) ran again, then ``signoff run signoff/racc.toml
--record -j 8`` beside ``make top-checks`` (20:17 to 20:59), then the
flat checks. The session differs from run c5's in two steps:

- the clock buffer beside the two residue registers is a ``BUFx12f``
  instead of the leaf's ``BUFx8``: their clock pins went from 103.4 to
  9.2 ps at SS and their clock from 606.8 to 608.3 ps on the session's
  measure (614.7 ps behind the ``BUFx8``);
- a ``BUFx2`` ahead of each of the ten modulus clock gates of columns 2
  and 3 gives their 112 settings registers a later clock. With it, before
  the sizing, setup into them read +12.3 ps, setup out of them +63.8 ps
  and hold into them +4.5 ps, on the scan hop into column 2's
  ``mod_qinv[0]``; the sizing then found no path under its 10 ps margin
  and sized nothing.

After the session's reroute: setup +13.9 ps at SS (``u_lane1/scan_in[3]``,
lane 1's scan hop timed by the lane view at the functional period; the
settings paths +21.2 ps and more), hold +13.8 ps at SS and +4.3 ps at FF,
no pin over its limit.

Sign-off: **SIGNOFF PASS racc, 29 passed** (not applicable: frozen,
antenna, rebuilt, faults, and record, which ``--record`` renews), its
figures recorded in ``runs/signoff.csv``: setup +13.9 ps at SS (+205.2 ps
at TT, +270.4 ps at FF), hold +13.8 ps at SS and +4.3 ps at FF, 447.4 mW
with each lane at 53.15 mW, static drop 2.015%, wire 769,842 um, 29,868
synthesized cells. ``make top-checks`` passes every check and fault
target (``runs/release2_b9_top.txt``).

Against release 1.0, setup is 2.6 ps worse (+13.9 against +16.5 ps), within
the 5 ps that needs no path. Hold at FF is 9.8 ps worse (+4.3 against
+14.1 ps): the worst hold path is the scan hop from column 2's
``parity_invert``, which is not behind the modulus clock gates, into the
scan input of that column's ``mod_qinv[0]``, which is; the later clock of
the settings registers is the capture clock of that hop, and the added
buffer's delay at FF comes off the hop's hold. The next hold path is
+14.2 ps (``u_regfile`` ``qinv_bits[17]`` of modulus 20 into
``qinv_bits[23]`` of modulus 19).

Flat checks on the sign-off's parasitics (``make top-checks-after``,
from 21:00): flat timing passes, with setup +21.2 ps at SS in the
functional mode (column 2's ``mod_q[22]``) and hold +13.8 ps at SS and
+4.3 ps at FF in both modes, at the same scan input; the flat clock
check passes: ``clk`` 510.2 to 582.3 ps over 19,699 sinks, the 7,443 top
registers 512.8 to 582.3 ps, skew 72.1 ps; ``cfg_clk`` 521.0 to 577.4 ps,
skew 56.4 ps; the top tree to the lane pins 346.7 to 356.9 ps and the
lane tree 163.5 to 204.7 ps at SS. The worst paths pass at SS, TT and FF
in both modes, and ``make top-checks-after`` ended at 21:23 with every
check passing.

Run top-b9 is therefore the top of release 2.0 signed off, with run c5's
lane, at commit ``d090cac``. It is not a release run: its stages up to the
routed ECO came from run c5's build folder by their stamps, and its
sign-off applied ``--record``, not the release bars.

The second layout of release 2.0: runs top-e1 and top-f2
--------------------------------------------------------

Commit ``14af6ca`` clears the drain on an abort and builds and judges the
clock tree with the functional SDC's 5% OCV derate (the plan's clock
budget: 370 ps to the lane pins, 220 ps for the lane tree, a window of 500
to 590 ps, all read at the late arrival with the derate). The lane does
not change. Both runs below used a clean clone of ``ef16a01`` with the
working tree of ``14af6ca`` (the same flow, RTL and constraints), an empty
build folder under ``/var/cache`` and ``NUM_CORES=8``. The name top-e1 is
also that of a release 1.0 run in the routed ECO record, and commit
``f6e5760`` cites this one.

Run top-e1 (``make lane-final``, then ``make top-final``, 2026-12-30 from
07:50) stopped at the global-route gate. Setup at SS read -47.3 ps after
the tree and -146.7 ps after global route, at lane 7's
``u_drain/parity_seen[7]``. Its data ran from the gate of the sync clear
(x = 252 um, south band) through three placement repeaters up to y = 227
um and back to the register at x = 78 um, 785 ps of wire. The
timing-driven global placer had buffered that net where both drain cells
stood before ``drain_band.tcl`` moved them into the south band. Commit
``f6e5760`` takes such chains out after the move (a chain driven by a
drain cell, loading only drain cells and standing partly outside the
band): two chains, four repeaters.

Run top-f2 is the same build folder from global placement on, with
``f6e5760``'s drain band step (14:23 onward, the other cores shared with
run c6 below and CI).

.. list-table::
   :header-rows: 1

   * - figure, SS with the derate
     - top-e1
     - top-f2
   * - setup after the tree
     - -47.3 ps (``parity_seen[7]``)
     - -13.1 ps (lane 1's scan hop at the functional period)
   * - setup after global route
     - -146.7 ps (stopped)
     - -9.9 ps (column 3's ``mod_qinv[17]``)
   * - hold after global route, SS and FF
     - +19.4 ps, +5.1 ps
     - +21.4 ps, +4.3 ps
   * - top registers before the routed clock ECO
     - not reached
     - ``clk`` 485.8 to 579.9 ps, ``cfg_clk`` 535.7 to 595.2 ps
   * - the clock ECO's estimate after its edits
     - not reached
     - ``clk`` 512.1 to 575.7 ps, ``cfg_clk`` 508.6 to 568.0 ps
   * - setup, routed ECO round 1 before and after repair
     - not reached
     - -45.6 ps, -16.3 ps (hold at FF -21.7 ps, -0.6 ps)
   * - setup, routed ECO round 2 after repair
     - not reached
     - -40.7 ps, 45 endpoints (hold +19.7 ps at SS, +13.3 ps at FF)

The clock ECO put one ``BUFx4`` at the ``clk`` port, hoisted 12 late
branches (the north band's taps 3 and 4, the west band, one ``cfg_clk``
branch) and removed 6 tree buffers; its figures are the stage's own
estimate, not the flat clock check, which needs the sign-off's
parasitics. The patch session then stopped:

::

  [ERROR FLW-0989] the settings clock step found 4 clock gates and 112 registers, not 10 and 112

The step that gives the settings registers of columns 2 and 3 a later
clock (commit ``d090cac``) expects ten modulus clock gates, the original
and its copies from ``gates_to_sinks.tcl``. This placement left two per
column, so the step's count no longer holds. Setup after round 2 (-40.7
ps, worse than round 1's -16.3 ps) has not been read path by path.

Run c6 was ``make lane-final`` and then ``make top-final`` on a clean
clone of ``f6e5760`` with an empty build folder, from 14:24. Its lane's
final database and its top's global placement are byte for byte those of
runs top-e1 and top-f2 (SHA-1 ``09e2a5c7`` and ``8d1c9adb``), and so is
its routed ECO's database (``4f851ab7``). The first command ran
``lane-final`` and ``top-final`` in one make, which cannot read the top's
lane views before they exist, so the top started 40 minutes late (15:47).
It was stopped at 20:04 in its patch session, which top-f2 had shown to
fail. No sign-off ran on this layout. Report lines of both runs are in
``runs/release2_f2_top.txt``.

What was not run
----------------

- A passing release run of the second layout (runs top-e1, top-f2 and
  c6 above): its top stops in the routed ECO's patch session, and neither
  level was signed off on it.
- A passing release run of the first layout. Run c5 is the release run of commit ``2ae152c``
  from an empty build folder: its lane passes with the release bars, its
  top fails its sign-off on 1.3 ps of setup and the flat clock check on
  two registers 1.1 ps past the window. Run top-b9 signs off the top of
  commit ``d090cac`` on run c5's build from the routed ECO, not from an
  empty build folder, and without the release bars.
- Seeded DRC draws on the top. Three seeded draws ran on lane-b3b's
  final lane (``runs/release2_lane_drc_windows.txt``): all pass, 74 of
  the lane's 120 windows checked at least once.
- Review draws of the CYCLES logic alone with the release 2.0 RTL; those
  of release 1.1 stand for that logic. The seeded draws of both levels
  (seeds 1 and 2) did run on the release 2.0 RTL and leave only the argued
  survivors (``runs/release2_review_draws.txt``; Verification plan,
  Release 2.0).
