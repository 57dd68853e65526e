Runs
====

One row for each run that decided something. Times are ps at SS with 5%
OCV and 28 ps setup uncertainty, ideal clocks before the tree; for routed
runs, setup is the sign-off command's worst slack at SS and hold its worst
at FF, with extracted parasitics. Overflow is
global-route overflow. Figures that involve the SRAMs rest on the abstract
fakeram model with its single typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells, area
     - record
   * - lane-p1
     - racc_lane
     - detailed placement, LVT only
     - -129.7
     - -5,494
     - -1.9
     - not run
     - not run
     - 23,376 synthesized
     - `lane_placement.rst`
   * - lane-p2
     - racc_lane
     - detailed placement, LVT and SLVT
     - +59.4
     - 0
     - -4.1
     - 0 (trial global route)
     - not run
     - 25,208 placed, 3,125.5 um2 of cells, 53.8%
     - `lane_placement.rst`
   * - lane-r1
     - racc_lane
     - routed, GDS, whole sign-off run
     - +32.6
     - 0
     - +16.5
     - 0
     - 0 (stock rules only)
     - 25,177 placed, 3,445 um2
     - `lane_signoff.rst`
   * - lane-r3
     - racc_lane
     - routed, GDS, whole sign-off run
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - 25,205 placed, 3,448 um2
     - `lane_signoff.rst`
   * - lane-r5
     - racc_lane
     - whole sign-off run, SIGNOFF PASS
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - 25,205 placed, 3,448 um2
     - `lane_signoff.rst`
   * - lane-r6
     - racc_lane
     - lane-r5 run again on the same database, into the folder that the
       top's levels check reads
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - 25,205 placed, 3,448 um2
     - `lane_signoff.rst`, `lane_signoff_r6.txt`
   * - lane-r7
     - racc_lane
     - lane-r6's database run again with the lane views written over the
       slews the top may deliver (commit 25ad6f3), into the folder that
       the top's levels check reads: SIGNOFF PASS, 29 checks
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - 25,205 placed, 3,448 um2
     - `lane_signoff_r7.txt`, `flat_vs_views.rst`
   * - lane-r8
     - racc_lane
     - lane-r7 run again after commit 169186a changed the top RTL that the
       lane's bench runs through: SIGNOFF PASS, 29 checks
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - 25,205 placed, 3,448 um2
     - `lane_signoff_r8.txt`
   * - top-s1
     - racc
     - first synthesis
     -
     -
     -
     -
     -
     - 28,866 (earlier register file), then 25,098
     - `first_synthesis.rst`
   * - lane-h1
     - racc_lane
     - synthesis with one multiplier
     -
     -
     -
     -
     -
     - 13,430 synthesized
     - `first_synthesis.rst`
   * - top-p1
     - racc
     - detailed placement, lanes as placed abstracts
     - -99.4
     - -516.6
     - +8.7
     - 0
     - not run
     - 27,497 placed
     - `top_placement.rst`
   * - top-p2
     - racc
     - detailed placement, drain output and operand input reworked
     - -207.0
     - -3,767
     - +5.9
     - 0
     - not run
     - die 527.6 x 263.8 um
     - `top_placement.rst`
   * - top-p3
     - racc
     - detailed placement, drain control in every slice
     - -89.7
     - -687
     - +6.3
     - 0
     - not run
     - 28,402 synthesized
     - `top_placement.rst`

   * - top-r1
     - racc
     - routed, GDS (flow's own timing at each corner)
     - -187.6
     - -5,576
     - -66.3 (FF)
     - 0
     - 0 (router)
     -
     - `top_route.rst`
   * - top-r2
     - racc
     - two tries of the lane-chain port registers, stopped after the tree
     - -285.2
     -
     -
     - not run
     - not run
     -
     - `top_route.rst`
   * - top-r3
     - racc
     - routed, GDS, whole sign-off run (SIGNOFF FAIL, 24 checks passed;
       run again with the allowed bits and pending rows, SIGNOFF OPEN)
     - -49.9
     - -299
     - -91.3 (FF), -101.6 (SS)
     - 0
     - 0 (stock rules only)
     - 42,031 placed cells, 6,380 of them hold buffers; die 527.6 x 263.8 um
     - `top_route.rst`, `top_signoff_r3.txt`, `top_signoff_r3_open.txt`
   * - top-r4
     - racc
     - global route, stopped by the flow's gate; scan port buffers, east tap
       repeaters and far-register twins
     - -171.8 (a scan hop, shift only in sign-off)
     - -293
     - -8.0
     - 0
     - not run
     - 10,869 hold buffers after the tree and at global route
     - `top_route.rst`
   * - top-p4
     - racc
     - global placement, the top's ``clk`` flops shared out over the lane
       chains, longest chain 607 flops against 2,381
     -
     -
     -
     - not run
     - not run
     - 21,540 flops on 36 chains
     - `top_scan.rst`
   * - top-r5
     - racc
     - global route; band spines with fixed taps, trunk riser in the
       channel, clock gates copied by place; stopped by two tool faults in
       the global-route stage (ORD-2018, EST-0104)
     - not run
     - not run
     - not run
     - 0
     - not run
     - taps within 528 to 556 ps after the tree, 10 to 25 ps later on the
       global route
     - `top_clock.rst`
   * - top-r6
     - racc
     - routed, GDS, whole sign-off run: SIGNOFF FAIL with 23 checks passed
       (ir, clocks and slack fail partly on rows made stale by this run,
       drc on the spine rule's doubled width)
     - -53.8 (drain address into lane 6)
     - -548
     - -19.5 (233 endpoints)
     - 0
     - 16 markers (M6.W.3, M7.W.3) in 287 of 1,431 windows
     - 28,395 synthesized, 38,160 placed, 1,217 hold buffers at global
       route; IR drop 1.96% and 2.02%
     - `top_clock.rst`, `top_signoff_r6.txt`
   * - top-r7
     - racc
     - routed, GDS, whole sign-off run; one copy a lane column of the
       drain address, modulus and parity registers (commit 169186a), spine
       rule on M6 and M7 only
     - -22.6 (into a modulus copy, 15 endpoints)
     - -175
     - -10.0 at FF, -16.5 at SS
     - 0
     - 14 markers (M6.W.3, M7.W.3) in 287 of 1,431 windows
     - 28,938 synthesized, 1,499 hold buffers at global route; SIGNOFF
       FAIL with 23 checks passed (levels failed because the lane's run
       predated commit 169186a, which its bench runs through)
     - `top_clock.rst`, `top_signoff_r7.txt`
   * - top-e1
     - racc
     - routed ECO on a copy of run top-r3's routed database (commit
       4854c60): repair on the extraction, then only the changed nets
       routed with every other wire held as special wiring
     - -36.0 (the stage's own session)
     - -135
     - -39.7 at FF (the stage's own session)
     - 0
     - sign-off routing check: 569 corner, end-of-line and spacing
       violations between new and held wires
     - slew pins 308 to 37; withdrawn for the route
     - `top_eco.rst`
   * - top-r8
     - racc
     - routed, GDS, whole sign-off run; flow of commit cd3b2e9 to the
       detailed route (clock balanced without derates, spine rule at double
       spacing), then the routed ECO stage (clock ECO and two repair
       rounds, commits aa43def to edae6a3): SIGNOFF OPEN with 28 checks
       passed, electrical and record open
     - +15.0
     - 0
     - +14.3 at FF, +22.1 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - 28,938 synthesized, 1,867 hold buffers at global route and 566 in
       the ECO; one lane input over its slew limit
     - `top_eco.rst`, `top_clock.rst`, `top_signoff_r8.txt`
   * - top-r9
     - racc
     - routed, GDS, whole sign-off run; run top-r8's database through the
       routed ECO's patch session (commit e18a332): a repeater on the one
       lane input over its slew limit, buffers beside three far output
       pins, the top routed again: SIGNOFF PASS with 29 checks, recorded
     - +16.5
     - 0
     - +14.1 at FF, +21.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - 28,930 synthesized, 1,867 hold buffers at global route and 566 in
       the ECO, none in the patch; no pin over its slew limit
     - `top_eco.rst`, `top_signoff_r9.txt`
   * - lane-c1
     - racc_lane
     - routed, GDS, whole sign-off run from a clean checkout of commit
       e18a332 with an empty build folder (``make signoff``, the lane's
       part of run c1, which stopped with the session in the top's routed
       ECO): SIGNOFF PASS with 29 checks, every recorded figure within 2%
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - 23,614 synthesized, 3,448 um2; record check 23 of 23 figures
       within 2% of the file
     - `release.rst`
   * - lane-c2
     - racc_lane
     - routed, GDS, whole sign-off run from a clean checkout of commit
       fdd057c with an empty build folder (``make signoff``, the lane's
       part of run c2, the release run), then ``signoff run --release``:
       SIGNOFF PASS with 29 checks in both, every recorded figure within
       2%
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - 23,614 synthesized, 3,448 um2; record check 23 of 23 figures
       within 2% of the file
     - `release.rst`, `release_c2_lane.txt`, `release_c2_lane_release.txt`
   * - top-c2
     - racc
     - routed, GDS, whole sign-off run from a clean checkout of commit
       fdd057c with an empty build folder (``make signoff``, the top's
       part of run c2, the release run: the flow of run top-r9 from
       synthesis through the routed ECO and its patch session), then
       ``signoff run --release``: SIGNOFF PASS with 30 checks in both,
       record 25 of 25; every own check passes; release 1.0
     - +16.5
     - 0
     - +14.1 at FF, +21.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - 28,930 synthesized, 1,867 hold buffers at global route and 566 in
       the ECO, none in the patch; no pin over its slew limit; every
       figure equal to run top-r9's
     - `release.rst`, `release_c2_top.txt`, `release_c2_top_release.txt`
   * - lane-d1
     - racc_lane
     - release 1.0's databases (run c2) judged again with the bench of
       release 1.0.1, which checks ``dr_data`` while ``dr_valid`` is low:
       the whole sign-off command, SIGNOFF PASS with 29 checks
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - record check 23 of 23; control mutants 19 of 20 (18 in run
       lane-c2)
     - `release.rst`, `release_d1_lane.txt`
   * - top-d1
     - racc
     - release 1.0's databases (run c2) judged again with the bench of
       release 1.0.1: the whole sign-off command, SIGNOFF PASS with 30
       checks
     - +16.5
     - 0
     - +14.1 at FF, +21.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - record check 25 of 25; control mutants 19 of 20 (18 in run
       top-c2); every figure equal to run top-c2's
     - `release.rst`, `release_d1_top.txt`
   * - lane-d2
     - racc_lane
     - release 1.0's databases judged with the bench of commit 79a4d8e,
       which answers the seeded mutant draws: the whole sign-off command
       and ``--release``, SIGNOFF PASS with 29 checks in both; release
       1.0.1
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - record check 23 of 23; control mutants 19 of 20
     - `release.rst`, `release_d2_lane.txt`, `release_d2_lane_release.txt`
   * - top-d2
     - racc
     - release 1.0's databases judged with the bench of commit 79a4d8e:
       ``signoff run --release`` and the plain run, SIGNOFF PASS with 30
       checks in both, nothing unrun; release 1.0.1
     - +16.5
     - 0
     - +14.1 at FF, +21.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - record check 25 of 25; control mutants 19 of 20; every figure
       equal to run top-c2's
     - `release.rst`, `release_d2_top_release.txt`, `release_d2_top.txt`
   * - eco1-a
     - racc_eco1
     - release 1.1 ECO on release 1.0's final top in a scratch copy at 4
       threads: placement, whole reroute, final database; then the whole
       sign-off command from the project's root with ``--record``, SIGNOFF
       PASS with 30 checks
     - +0.77
     - 0
     - +2.42 at FF, +10.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - 350 cells added, 0 moved, 2 removed; 19,198 nets rerouted
     - `eco1.rst`
   * - lane-c3
     - racc_lane
     - release run c3: ``make signoff RELEASE=1`` on a clean checkout of
       commit 7b9a8c2, build folder of run c2, no stage redone; SIGNOFF
       PASS with the release bars, 29 checks
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - record check 23 of 23
     - `release.rst`, `release_c3_lane.txt`
   * - top-c3
     - racc
     - release run c3, on release 1.0's final top: SIGNOFF PASS with the
       release bars, 30 checks, every own check passing
     - +16.5
     - 0
     - +14.1 at FF, +21.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - record check 25 of 25
     - `release.rst`, `release_c3_top.txt`
   * - eco1-c3
     - racc_eco1
     - release run c3: the ECO from release 1.0's final top (the same
       databases as run eco1-a, byte for byte), SIGNOFF PASS with the
       release bars, 31 checks, every own check passing
     - +0.77
     - 0
     - +2.42 at FF, +10.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - 350 cells added, 0 moved, 2 removed; record check 25 of 25
     - `release.rst`, `eco1.rst`, `release_c3_eco1.txt`
   * - lane-c4
     - racc_lane
     - release run c4: ``make signoff RELEASE=1`` on a clean checkout of
       commit 7c4869d with an empty build folder; SIGNOFF PASS with the
       release bars, 29 checks; final database as run lane-c2's
     - +26.4
     - 0
     - +14.2
     - 0
     - 0 (stock rules only)
     - record check 23 of 23
     - `release.rst`, `release_c4_lane.txt`
   * - top-c4
     - racc
     - release run c4, every stage from synthesis: SIGNOFF PASS with the
       release bars, 30 checks, every own check passing; routed and final
       databases as run top-c2's
     - +16.5
     - 0
     - +14.1 at FF, +21.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - record check 25 of 25
     - `release.rst`, `release_c4_top.txt`
   * - eco1-c4
     - racc_eco1
     - release run c4: the ECO from run top-c4's final database (the same
       databases as runs eco1-a and eco1-c3, byte for byte), SIGNOFF PASS
       with the release bars, 31 checks, every own check passing
     - +0.77
     - 0
     - +2.42 at FF, +10.5 at SS
     - 0
     - 0 in 287 of 1,431 windows
     - 350 cells added, 0 moved, 2 removed; record check 25 of 25
     - `release.rst`, `eco1.rst`, `release_c4_eco1.txt`
   * - lane-b1
     - racc_lane
     - release 2.0, spares (``bd41b81``): routed, GDS, whole sign-off run
       with ``--record``: SIGNOFF FAIL, static VSS drop 0.52% against
       0.5% at two clock buffers on one rail beside an SRAM
     - +37.1 (flow)
     - 0
     - +11.0 at FF (flow)
     - 0
     - not judged
     - 16 clusters, 240 spare cells; nothing recorded
     - `release2.rst`
   * - lane-b2
     - racc_lane
     - release 2.0 (``4e18575``), from the clock tree: SIGNOFF PASS, 28
       checks, with ``--record``; every own check passing, the spare
       check included
     - +38.0
     - 0
     - +9.7 at FF, +18.4 at SS
     - 0
     - 0 in 36 of 120 windows (stock rules only)
     - 23,614 synthesized, 3,487.3 um2; 240 spare cells, 0.94% of 25,557;
       then SIGNOFF PASS with ``--release``, 29 checks, record 23 of 23
     - `release2.rst`, `release2_b2_lane.txt`, `release2_b2_lane_release.txt`
   * - top-b1
     - racc
     - release 2.0 with lane-b1's views: stopped in detailed route
     - -41.7 (global route, flow)
     - not taken
     - +0.24 at FF (global route)
     - 0
     - not run
     - 29,876 synthesized; 855 spare cells; 1,366 hold buffers at global
       route
     - `release2.rst`
   * - top-b2
     - racc
     - release 2.0 with lane-b2's views: stopped by the global-route gate
       (reset tree over lane 4)
     - -137.2 (global route, flow)
     - not taken
     - +4.1 at FF (global route)
     - 0
     - not run
     - 885 spare cells; 1,471 hold buffers at global route
     - `release2.rst`
   * - top-b3
     - racc
     - scan hops at the band corners (``708c752``): stopped by the gate
     - -178.5 (global route, flow)
     - not taken
     - +4.3 at FF (global route)
     - 0
     - not run
     - 855 spare cells; 1,463 hold buffers at global route
     - `release2.rst`
   * - top-b4
     - racc
     - reset tree off the lane columns (``23ce9d9``): stopped by hand after
       global route (the reset register at the corner)
     - -77.6 (global route, flow)
     - not taken
     - +4.9 (global route, both corners)
     - 0
     - not run
     - 855 spare cells; 1,668 hold buffers at global route
     - `release2.rst`
   * - top-b5
     - racc
     - release 2.0 (``f98e0a7``, patch session of ``0dbab2a``), lane-b2's
       views: routed, GDS, whole sign-off run with ``--record``: SIGNOFF
       PASS, 29 checks; every own check passing but the flat clock
       check's lane tree (212.5 to 215.8 ps against 210 ps)
     - +5.8
     - 0
     - +7.4 at FF, +17.6 at SS
     - 0
     - 0 in 287 of 1,431 windows (stock rules only)
     - 29,868 synthesized, 7,512.1 um2; 855 spare cells, 2.01% of
       42,607; 1,465 hold buffers at global route and 984 in the routed
       ECO
     - `release2.rst`, `release2_b5_top.txt`, `release2_b5_top_release.txt`
       (then SIGNOFF PASS with ``--release``, 30 checks, record 25 of 25)
   * - lane-b3a
     - racc_lane
     - ``da08819`` without the SRAM twins in the rail step, from the clock
       tree: sign-off ir only, static drop 0.457% VDD and 0.499% VSS at
       ``clock_twin_4``; not adopted
     - +29.8
     - 0
     - +12.7 at FF
     - not run
     - not run
     - latest clock arrival 218.1 ps at SS (lane-b2 228.7 ps)
     - `release2.rst`
   * - lane-b3b
     - racc_lane
     - release 2.0 with the lane tree's trunk moved (``da08819``), from the
       clock tree: SIGNOFF PASS, 28 checks, with ``--record``; the lane's
       own checks passing, the spare check included
     - +30.3
     - 0
     - +12.6 at FF
     - 0
     - 0 in 74 of 120 windows over the sign-off draw and seeds 1 to 3
       (stock rules only)
     - 23,614 synthesized, 3,474.4 um2; latest clock arrival 217.6 ps at
       SS; static drop 0.26% VDD, 0.30% VSS
     - `release2.rst`, `release2_b3b_lane.txt`, `release2_lane_drc_windows.txt`
   * - top-b6
     - racc
     - ``da08819``, lane-b3b's views, from the floorplan: stopped in the
       routed ECO's first round, whose incremental global route ended with
       congestion (GRT-0116)
     - -34.9 at SS before the ECO
     - -466.6 before the ECO
     - -13.6 at FF before the ECO
     - 0 at global route; congestion in the ECO's incremental route
     - not run
     - 1,871 hold buffers at global route
     - `release2.rst`
   * - top-b7
     - racc
     - top-b6's stages to the detailed route, then the routed ECO of
       ``32f759d`` and patch sessions of ``32f759d``, ``9054742`` and
       ``ddcbde8``: the second session's sign-off with ``--record``
       SIGNOFF FAIL, 27 passed (clocks: two register clock pins at 98.2 ps
       against 60 ps at TT; levels: no lane run on the rewritten lane
       GDS); the third session's sign-off wrote setup -6.7 ps, its verdict
       lost with the machine
     - +2.3 (second session), -6.7 (third)
     - 0 (second session)
     - +14.3 at FF (second session), +7.8 (third)
     - 0
     - passed in the second session's sign-off (window count not kept)
     - 1,871 hold buffers at global route and 92 in the routed ECO; 29,868
       synthesized
     - `release2.rst`
   * - c5 (lane)
     - racc_lane
     - release run of release 2.0 (``2ae152c``, ``make signoff RELEASE=1``
       from an empty build folder): every database as lane-b3b's; SIGNOFF
       PASS, 29 checks, release true, record 23 of 23; own checks pass
     - +30.3
     - 0
     - +12.6 at FF
     - 0
     - passed (sign-off draw)
     - 23,614 synthesized, 3,474.4 um2
     - `release2.rst`, `release2_c5.txt`
   * - c5 (top)
     - racc
     - release run of release 2.0, on c5's lane: routed, GDS, sign-off with
       ``--release``: SIGNOFF FAIL, 29 passed, failed slack; own checks
       pass but flat timing (the same path) and the flat clock check (two
       registers at 591.1 ps against 590 ps); the lane tree 163.5 to
       204.7 ps against 210 ps
     - -1.3
     - -2.3
     - +13.9 at FF, +22.0 at SS
     - 0
     - passed (sign-off draw)
     - 29,868 synthesized, 7,510.2 um2; 1,871 hold buffers at global
       route and 92 in the routed ECO; 447.4 mW
     - `release2.rst`, `release2_c5.txt`
   * - top-b8
     - racc
     - a copy of c5's build with the patch session of ``848efd7`` (sizing
       under 20 ps): the session's own timing after its reroute
     - -2.4 (session)
     - -4.4 (session)
     - +12.1 at FF (session)
     - 0
     - not read
     - 17 gates sized
     - `release2.rst`
   * - top-b9
     - racc
     - c5's build from the routed ECO, with the patch session of
       ``d090cac`` (later clock for the column 2 and 3 settings registers,
       ``BUFx12f`` beside the far residue clock pins): routed, GDS, whole
       sign-off with ``--record``: SIGNOFF PASS, 29 checks; ``make
       top-checks`` passes
     - +13.9
     - 0
     - +4.3 at FF, +13.8 at SS
     - 0
     - passed (sign-off draw)
     - 29,868 synthesized, 7,510.9 um2; 447.4 mW; static drop 2.015%
     - `release2.rst`, `release2_b9_top.txt`
   * - top-e1
     - racc
     - second layout of release 2.0 (the tree and drain of ``14af6ca``):
       stopped at the global-route gate on setup at lane 7's
       ``parity_seen[7]``, behind three placement repeaters left where
       the drain cells stood before the drain band step
     - -146.7 (global route)
     -
     - +5.1 at FF (global route)
     - 0
     - not run
     -
     - `release2.rst`
   * - top-f2
     - racc
     - top-e1's build from global placement with ``f6e5760``: routed, clock
       ECO (estimate 512.1 to 575.7 ps with the derate), two repair
       rounds; stopped in the patch session (FLW-0989, 4 settings clock
       gates found, 10 expected)
     - -40.7 (round 2)
     - -677.3 (round 2)
     - +13.3 at FF (round 2)
     - 0
     - not run
     -
     - `release2.rst`
   * - c6
     - both
     - ``make lane-final`` and ``make top-final`` on a clean clone of
       ``f6e5760``, empty build folder: every database read byte for byte
       as top-f2's; stopped in the patch session, no sign-off
     -
     -
     -
     -
     - not run
     -
     - `release2.rst`
   * - top-f3
     - racc
     - top-f2's build, patch session of ``6da5079`` (settings clock gates
       counted per column, two ``BUFx2`` each, 16 long-wire repeaters):
       routed and signed off with the release bars, **SIGNOFF FAIL** on
       hold, port skew and record; the session's slew repeaters on two
       channel clock nets moved ``lane_rst_n[5]`` and ``[7]`` 100 ps early
     - +13.8
     - 0
     - -89.3 at FF, -87.0 at SS
     - 0
     - passed (sign-off draw)
     - 30,432 synthesized
     - `release2.rst`
   * - c7
     - racc
     - run c6's build, patch session of ``264317a`` (three ``BUFx2``):
       stopped on one Metal4 spacing violation beside lane 1
     -
     -
     -
     - 0
     - not run
     -
     - `release2.rst`
   * - c8
     - racc
     - run c6's build, patch session of ``00d8306`` (clock repeaters with
       their sinks kept, hold buffers): routed clean, -7.0 ps of setup on
       the session's extraction; sign-off stopped
     - -7.0 (session)
     - -18.9 (session)
     - +8.0 at FF (session)
     - 0
     - not run
     -
     - `release2.rst`
   * - top-f4
     - racc
     - top-f2's build, patch session of ``5eb3c9d`` (clock repeaters'
       sinks at 504 ps or later): **SIGNOFF PASS** with the release bars;
       flat clock check with the derate fails on one register at 493.5 ps
       against the 500 ps window (insertion 589.0 ps, skew 95.6 ps)
     - +11.8
     - 0
     - +13.2 at FF, +23.0 at SS
     - 0
     - passed (sign-off draw)
     - 30,432 synthesized, 7,576.0 um2; 447.6 mW; static drop 2.015%
     - `release2.rst`, `release2_f4_top.txt`
   * - top-f5
     - racc
     - top-f2's build, patch session of ``a243625`` (clock repeaters'
       sinks at 525 ps or later, full global route): routed clean;
       **SIGNOFF FAIL** on setup with the release bars, the AXI write
       inputs to the register file's clock gates; sign-off stopped after
       the slack check, flat checks not run
     - -4.4
     - -9.3
     - +13.3 at FF, +20.2 at SS
     - 0
     - not run (stopped)
     - 
     - `release2.rst`
   * - top-f6
     - racc
     - top-f2's build, patch session with the global route incremental
       round the patched nets (the code of ``fd14410``): global route of
       69 changed nets in 3 s; its result was not read before its session
       ended
     -
     -
     -
     - 0
     - not run
     -
     - `release2.rst`
   * - c9
     - racc_lane, racc
     - ``make signoff RELEASE=1`` on a clean clone of ``a243625`` with an
       empty build folder: the lane gives **SIGNOFF PASS** with the release
       bars and its own checks pass; the top flow did not finish within
       the session
     - +30.3 (lane)
     - 0 (lane)
     - +12.6 at FF (lane)
     - 0
     - passed (lane, sign-off draw)
     - 
     - `release2.rst`
   * - c10
     - racc_lane, racc
     - ``make signoff RELEASE=1`` on a clean clone of ``fd14410`` with an
       empty build folder: the lane gives **SIGNOFF PASS** with the release
       bars and its own checks pass; the top's routed ECO byte for byte
       run top-f2's; patch session routed clean; top sign-off passes slack
       (run not ended); flat clock check by hand passes, earliest sink
       500.2 ps
     - +30.3 (lane)
     - 0 (lane)
     - +12.6 at FF (lane)
     - 0
     - passed (lane, sign-off draw)
     - 
     - `release2.rst`, `release2_c10.txt`
   * - top-g0 to top-g3
     - racc
     - run top-r3's routed database with its supply grid rebuilt, sign-off
       ir only; top-g2, the committed grid, gives 1.96% on VDD and 2.02% on
       VSS against 4.06% and 4.05%
     -
     -
     -
     - not run
     - not run
     -
     - `top_ir.rst`

Pictures of release 2.0: ``release2_layout.png`` (runs top-b5 and lane-b2, ``make
layout-picture``), ``release2_top_spares.png`` and ``release2_lane_spares.png`` (the spare
clusters of both levels, ``make spare-pictures``).

Pictures: ``lane_final.png`` (run lane-r3), ``lane_place.png`` (run lane-p2), ``top_place.png`` (run
top-p3) and ``top_final_units.png`` (run top-r3), made with ``scripts/layout_png.py``, and
``top_final.png``, the routed metal of run top-r3 from its GDS. SRAMs and lanes are blue;
top cells are coloured by unit (register file red, operand distribution
yellow, index generator cyan, sequencer violet, drain green).

``top_r9_final.png`` is the routed metal of run top-r9 from its GDS; its clock nets are those of run top-r8.
``top_r8_final.png`` and ``top_r8_clock.png`` are the routed metal and the clock tree of run top-r8
(drawn like those of the earlier runs, with OCV, so that up to 70 ``cfg_clk`` nets read over 600 ps
that the flat check, without derates, puts under 572 ps). ``top_r6_clock.png`` is the clock tree of run top-r6 drawn the same way: every register arrives
between 400 and 600 ps and the lane clock pins between 300 and 400 ps, with the trunk up the channel between columns 1 and 2 and the two spines
along the bands in view. ``top_r6_final.png`` is the routed metal of run top-r6 from its GDS.

``top_r7_clock.png`` is the clock tree of run top-r7. With the SDC's OCV derates, 18 registers
of the north band arrive after 600 ps there; without them (``make clock-flat``) every ``clk`` sink
lies in 455 to 548 ps.

``eco1_layout.png`` shows the cells that the release 1.1 ECO added on run eco1-a's final database
(the same as run eco1-c3's), drawn by ``make eco1-picture`` (``scripts/eco1_picture.py``): the whole
die, and the sequencer and register file regions enlarged.

``top_r3_clock.png`` is the clock tree of run top-r3, drawn by ``make top-clock-picture`` from
its final database and SPEF. Each line runs from a clock driver to one of its loads and is
coloured by the load's latest rising arrival at SS with OCV in functional mode, in 100 ps bands.
Of the 3,876 registers placed above the lane array, 3,830 arrive after 600 ps, and the 3,800
below it arrive between 475 and 581 ps.
