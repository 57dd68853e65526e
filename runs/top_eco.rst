Top routed ECO, runs top-e1, top-r8 and top-r9
==============================================

No stage of the top repaired slew, setup or hold once the top was globally
routed, so run top-r3 left 308 signal pins over the 320 ps slew limit at
SS and about 700 operand port registers short of hold, and run top-r7
left 71 pins over their slew limit and 14 hold misses. ``make top-eco``
now mends what the detailed route leaves, between ``top-route`` and
``top-final``, and ``top-final`` takes its database in place of the
routed one. Run top-e1 tried the stage on a copy of run top-r3's routed
database; run top-r8 (commits 7d2738e to 8ecb586) is the first flow run
that goes through it, and run top-r9 takes run top-r8's database through
the stage's patch session (``make top-eco-patch``, commit e18a332), the
first run of the top to give SIGNOFF PASS.


Why the first stage was withdrawn
---------------------------------

The routed ECO stage of commit 25cadda ran repair and then OpenROAD's
incremental global route and detailed route on the routed database. We
found both of its failures again on run top-r3, and one cause behind them.

The detailed router does not route part of a routed database. Its first
pass rips up and lays again every wire in every window, whatever the
guides say. With every wire and every guide kept, that pass stood at
462,768 violations at 20% and 1,251,690 at half way, as the withdrawn
stage did after its full global route. With guides kept only on the
changed nets, it laid nothing again for the other nets, broke 4,126 of
them (``checkConnectivity break``) and crashed, which is the picture of
the first try. The guides were sound: a fresh session loads the stored
guides of all 42,865 routed nets, and the incremental global route's new
guides covered 9,004 of the 9,005 pins of the changed nets.

The withdrawn stage also repaired with no wire on the nets it changed
(``EST-0027``, so each new net counted as a point) and legalized every
cell of the top.


The stage
---------

Three sessions of make, from the routed and filled database
(``5_3_fillcell.odb``), and a fourth, the patch session below, with a
stamp of its own:

1. Clock ECO (``flow/racc/eco_clock.tcl``, ``clock_eco.tcl``). Extract
   the routed top, read both clocks' arrivals as the flat clock check
   reads them, edit the tree (below), legalize the few new cells, take
   the wires off the changed clock nets and give them guides by an
   incremental global route. It writes ``5_4_eco_clock.odb``. The clock
   edits have a session of their own because ``repair_design`` stopped
   with ``EST-0104`` (inconsistent parasitics) when it ran in the session
   that made them.
2. Repair (``flow/racc/eco.tcl``), twice: first on the clock ECO's
   database, then on the first round's routed result. Take out any
   fillers, extract (the changed clock nets, which have no wire yet, take
   their global-route estimate), load the SPEF at both corners, read the
   functional SDC, and run ``repair_design``, a repeater at each lane
   input that the repair left far from its driver, ``repair_timing`` for
   setup and for hold with a 15 ps margin, and two buffers at the D pin of
   each reset synchronizer's first stage for hold in shift mode. Legalize
   the new and resized cells alone (every other cell is locked) and take
   the wires off the changed nets. The first round routes those by an
   incremental global route; the second estimates its changes from
   placement and routes the top globally again.
3. In each round, take every other signal wire off too and route the
   whole top along the kept and new guides with the flow's router
   settings and antenna repair. Stop on any router or antenna violation
   or unrouted net. Fill, extract again, stop on any partly annotated
   driver, report timing and both clocks, and write the round's database
   and SDC (``5_4_eco_1.odb``, then ``5_4_eco.odb``).

The extractor reorders every wire it reads, after which the router's own
checker found over 79,000 markers on run top-r3 as routed instead of 245,
so each wire is put back as it was after each extraction.


An incremental route, run top-e1
--------------------------------

Run top-e1 (commit 4854c60) repaired as in step 2 of the stage, with the
flow's 5 ps hold margin and no clock ECO, and routed only the changed
nets. Every other net was held for the
route: its wire became special wiring of the net, which the router takes
as fixed, and its guides were set aside. Three workarounds made that
route run at all. The router neither sees the plain wire of a special net
nor keeps it, so each wire waited in a copy that no net owned. Its
write-back crashed (``updateDbAccessPoints``) on the pin access points
stored by the earlier route, so they were cleared. Held wires on M2 over
the new hold buffers among the operand port buffers left 93 shorts that
the router could not mend, so nets with M1 or M2 wires over new cells
were routed again too (1,808 of them). A second detailed route in the
same session failed its guide check (``DRT-0218``), and a route after the
router's checker had run in the session failed pin access (``DRT-1231``).

The route routed 6,104 nets, held 38,734, and ended with no violation
after 37 passes, in 34.4 minutes. Sign-off's routing check then failed
it::

    FAIL  routing      5 of 19 items passed, 628 s
            fail rules/Corner_Spacing/M3: 246 ... beat_ct0[160] and u_index_gen/net9904 at 185.535 229.325 um ...
            fail rules/Lef58EolKeepOut/M4: 93 ...
            pass opens 0 of 44971 signal nets open
            pass shorts 0 shorts

568 of its 569 corner, end-of-line and spacing violations lie between a
net that the ECO routed and a held net, whose shapes were unchanged on all
39,092 nets compared. The router counted none of them, so holding wires as
special wiring is no base for a clean ECO, and the stage now routes the
whole top again. Run top-e1's own timing, both corners in one session,
went from -49.8 to -36.0 ps of setup at SS, from -102.4 to -39.7 ps of
hold at FF, and from 308 to 37 signal pins over their slew limit; since
its route failed sign-off, those figures stand for the repair alone.


Run top-r8: the clock on the routed extraction
----------------------------------------------

Run top-r8 balanced its tree on global-route estimates without derates
(commit 0df67c0), to 525.7 to 599.4 ps at its top clk registers and
361 ps at the lane pins. Extracted after the detailed route, the same tree
reached the top clk registers in 462.1 to 541.7 ps and the lane pins in
294.4 to 306.4 ps: the estimate reads the trunk and spine wires on M6 and
M7, which the router lays at double spacing, about 60 ps too slow. The
``cfg_clk`` tree, whose port chain is all cells, moved far less (482.5
to 617.6 ps), and 45 of its registers hung up to 80 um from their leaf
behind repair buffers and twins. So on the routed layout both clocks
missed the window of 495 to 590 ps, ``clk`` on its early side. The clock
ECO's edits on run top-r8, as its log gives them::

    ECO clock before clk: 7410 top registers, 462.1 to 541.7 ps, 0 after 578 ps
    ECO clock before cfg_clk: 2142 top registers, 482.5 to 617.6 ps, 45 after 578 ps
    ECO clock shift clk: 2 buffers at the port, about 50 ps; earliest top register 462.1 ps, latest lane pin 306.4 ps before
    ECO clock hoist clkbuf_1_1__f_clknet_band_north_4 past clkbuf_0_clknet_band_north_4: 337 registers, 27.5 ps earlier
    ECO clock hoist clkbuf_1_0__f_clknet_band_north_4 past clkbuf_0_clknet_band_north_4: 395 registers, 27.4 ps earlier
    ECO clock hoist delaybuf_8_clk_band_north_4 past delaybuf_7_clk_band_north_4: 13 registers, 22.6 ps earlier
    ECO clock hoist clkbuf_1_1__f_clknet_band_north_3 past clkbuf_0_clknet_band_north_3: 576 registers, 26.1 ps earlier
    ECO clock hoist clkbuf_1_1__f_clknet_band_west past clkbuf_0_clknet_band_west: 3 registers, 29.3 ps earlier
    ECO clock new leaf clock_eco_leaf_1 at (57.1, 230.4) from clkbuf_leaf_62_cfg_clk (13 um, 496.1 ps): 16 registers
    ECO clock delay delaybuf_2_cfg_clk: 1 buffers, 102 registers from 482.5 ps
    ECO clock estimate clk: 7410 top registers, 512.1 to 577.9 ps, 0 after 578 ps
    ECO clock estimate cfg_clk: 2142 top registers, 507.5 to 574.0 ps, 0 after 578 ps
    ECO clock: 5 branches hoisted, 5 registers reattached, 4 new leaves, 1 early branches delayed, 18 tree buffers removed

After the repair, the new route and a new extraction, the first ECO of
run top-r8 read::

    ECO clock after clk: 7410 top registers, 510.1 to 575.7 ps, 0 after 578 ps
    ECO clock after cfg_clk: 2142 top registers, 503.8 to 572.5 ps, 0 after 578 ps

so each edit's estimate held to within 4 ps on the routed result.


Run top-r8: repair
------------------

Timing of the stage's own session, both corners loaded on its own
extraction (worst slack, endpoints over, and signal pins over their slew
limit):

.. list-table::
   :header-rows: 1

   * - point
     - setup, SS
     - hold, SS
     - hold, FF
     - slew pins
   * - as routed by the flow
     - -13.2 ps (4)
     - -19.9 ps
     - -25.7 ps (22 in all)
     - 64
   * - after the clock ECO, before repair
     - -21.5 ps (16)
     - -42.8 ps
     - -65.3 ps (70 in all)
     - 64
   * - first ECO: repaired, routed again and extracted
     - +0.3 ps
     - +13.6 ps
     - -4.0 ps (4)
     - 35

The first ECO's repair added 368 cells (209 repeaters, 60 hold buffers,
52 cells sized up), changed 826 nets, and its detailed route of the whole
top ended with no violation and no antenna violation in 23 minutes. It
left three things:

- 35 lane inputs at 151 to 227 ps against the lane views' 150 ps. Each
  sat on a new net from ``repair_design``, which had judged it on its
  global-route estimate and put the repeater beside the driver, 110 to
  125 um from a lane pin on the far side of the next lane's row. A
  repeater now goes one micron outside the lane edge that holds the pin.
- -4.0 ps of hold at FF at four ``cfg_clk`` register inputs (the write
  data held for the register file), with the flow's 5 ps margin, which is
  15 ps since.
- -13.5 ps of hold at SS in shift mode into the first stage of the clk
  reset synchronizer, where the shift SDC times ``rst_n`` as a data
  input, and the repair read only the functional SDC.

The second ECO (commit 8ecb586) took the lane inputs to none over their
limit with 154 repeaters, but its hold repair in shift mode, reading the
shift SDC over the functional one in the same session, left both modes'
constraints in force (OpenSTA keeps every constraint that a second SDC
does not replace), so that repair saw neither mode's reset path and the
session's own report was no mode's. Its final timing, one corner a
session, read -17.8 ps of setup at SS at the lane 1 scan inputs, -4.8 ps
of hold at FF at the register file's held write data, and -15.1 ps of
hold at SS in shift mode at the clk reset synchronizer. Those were nets
that the round had made and judged met on their estimates. The stage now
(commits aa43def to edae6a3):

- repairs in two rounds, the second on the first round's routed
  extraction, where only its own few changes rest on estimates;
- gives each reset synchronizer's first stage two BUFx2 at its D pin
  (about 35 ps at SS; the reset input has a clk period for setup);
- takes the fillers out before the extraction: taken out after the
  parasitics were loaded, as in the second round's filled database, they
  left ``repair_design`` stopping on ``EST-0104``;
- estimates the second round's changed nets from placement and routes the
  top globally again after its repair, because that round's incremental
  global route stopped on ``GRT-0703`` at pins that no stored route
  reached (``EST-0026`` on the same nets).

The clock session and the first round ran at commit aa43def. The second
round stopped three times (the two errors above, then ``GRT-0703``) and
was run again by hand, each time with the stage's own command line, at
commits d7e2f8b, f4772f0 and edae6a3; each of those commits changes only
what the second round does (the first round's database has no fillers and
uses the global-route estimate and the incremental route as before), so
the stage's content stamp was brought up to the last of them without
running the clock session and the first round again.

.. list-table::
   :header-rows: 1

   * - point (the stage's own session, both corners)
     - setup, SS
     - hold, SS
     - hold, FF
     - slew pins
   * - after the clock ECO
     - -21.5 ps (16)
     - -42.8 ps
     - -65.3 ps (70 in all)
     - 64
   * - first round: 209 repeaters, 154 lane input repeaters, 511 hold
       buffers, 52 cells sized up, 4 reset hold buffers; 1,976 cells more
       in all, 3,884 nets changed, routed clean in 24 minutes
     - -24.3 ps (5)
     - +23.7 ps
     - -5.8 ps (2)
     - 0
   * - second round: 27 repeaters, 16 lane input repeaters, 55 hold
       buffers, 4 buffers removed and 3 cells sized up by setup repair;
       145 cells more, 293 nets changed, routed clean in 22 minutes
     - +15.1 ps
     - +28.1 ps
     - +14.1 ps
     - 1

The first round's setup misses were at the lane 1 scan inputs, whose nets
run about 480 um from the lane chains' port registers by the east edge to
lane 1 at the west edge, and at two clock gate enables of the operand
distribution. The second round's setup repair took out the repeater
beside ``u_lane1/scan_in[0]`` among its four removed buffers, which left
that pin at 203 ps against the lane views' 150 ps: the one slew miss of
run top-r8. Both clocks after the second round::

    ECO clock after clk: 7410 top registers, 510.1 to 575.2 ps, 0 after 578 ps
    ECO clock after cfg_clk: 2142 top registers, 502.1 to 571.7 ps, 0 after 578 ps

The final stage's own timing of run top-r8, one corner a session with the
lane views of that corner: setup +15.0 ps at SS, hold +22.1 ps at SS and
+14.4 ps at FF in functional mode, and hold met at both corners in shift
mode. The sign-off command on the final layout (``runs/top_signoff_r8.txt``)::

    OPEN  electrical   7 of 13 items passed, 227 s
            fail slew/func/SS: 1 pins over; worst u_lane1/scan_in[0] 0.2032 ns (at most 0.15)
    PASS  slack        30 of 30 items passed, 231 s
    PASS  clocks       16 of 16 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1053 s
    PASS  routing      6 of 6 items passed, 1153 s
    PASS  drc          3 of 3 items passed, 2722 s
    SIGNOFF OPEN racc (not signed off): 28 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup is +15.0 ps at SS (s_axi_awaddr[8] into a clock gate enable of the
modulus table), hold +22.1 ps at SS and +14.3 ps at FF. Flat timing
(``make flat-timing``) reads +15.0 ps of setup and +19.6 ps of hold at SS
and +10.3 ps of hold at FF, and the flat clock script (``make
clock-flat``) puts the ``clk`` sinks at 510.1 to 575.2 ps (skew 65.1 ps),
the lane pins at 349.5 to 357.6 ps and the ``cfg_clk`` registers at
502.1 to 571.7 ps (skew 69.6 ps): both pass.



Run top-r9: a patch session on the routed database
--------------------------------------------------

Run top-r9 is run top-r8's routed ECO database taken through a fourth
session of the stage (``flow/racc/eco_patch.tcl``, commit e18a332), which
repairs nothing and makes two kinds of edit, each aimed at a miss that a
repair round either made or could not see:

- each lane input over its slew limit on the session's extraction gets a
  BUFx6f halfway along the wire from its driver, outside every lane, and
  no later repair can take it out again;
- each output whose driver sits more than 50 um from its pin gets a
  BUFx4f beside the pin. The output buffers of ``s_axi_rresp[1]``,
  ``s_axi_rvalid`` and ``op_ready`` stood beside their registers, 109.0,
  98.5 and 87.9 um from the pins on the west edge, so the hand-off view's
  output arc carried that wire as the last stage's load; now the wire
  lies inside the block, ahead of a last stage of a micron or so.

The session then routes and checks the top as the second repair round
does (whole top globally, then every signal wire again along the guides,
antennas, fill, extraction) and writes ``5_4_eco_patch.odb``, which
``top-final`` reads. Its own timing, both corners in one session::

    ECO before slow setup worst 14.8 ps, tns 0.0 ps
    ECO before fast hold worst 14.1 ps, tns 0.0 ps
    ECO before endpoints over: setup 0, hold 0; pins over: slew 1, capacitance 0
    ECO patch: repeater at (19.4, 120.3) for u_lane1/scan_in[0]
    ECO patch: buffer beside op_ready, 87.9 um from its driver output1244
    ECO patch: buffer beside s_axi_rresp[1], 109.0 um from its driver output1279
    ECO patch: buffer beside s_axi_rvalid, 98.5 um from its driver output1280
    ECO after slow setup worst 16.5 ps, tns 0.0 ps
    ECO after slow hold worst 27.0 ps, tns 0.0 ps
    ECO after fast hold worst 12.9 ps, tns 0.0 ps
    ECO after endpoints over: setup 0, hold 0; pins over: slew 0, capacitance 0

The route took about 16 minutes with no violation and no antenna repair.
The first try of the session (same commit's parent, not kept) put the
repeater one micron outside the lane edge, as the repair rounds do. The
pin then met its limit, but the repeater's delay on top of the whole
113 um wire before it took the scan hop from +37.1 to -3.7 ps of setup at
the functional period (sign-off times the lane views' scan inputs in the
functional mode too), and the route pushed aside beside it took
``u_lane1/scan_in[1]`` from 114 to 190 ps. Halfway along the net, each
half of the wire carries about a quarter of the whole wire's delay.

The final stage's own timing of run top-r9, one corner a session with
the lane views of that corner: setup +16.5 ps at SS, hold +21.5 ps at SS
and +14.1 ps at FF in functional mode, and hold +21.5 ps at SS and
+14.1 ps at FF in shift mode.

The sign-off command on run top-r9's final layout, with ``--record``
(``runs/top_signoff_r9.txt``)::

    PASS  electrical   13 of 13 items passed, 202 s
    PASS  slack        30 of 30 items passed, 206 s
    PASS  clocks       16 of 16 items passed, 733 s
    PASS  routing      6 of 6 items passed, 924 s
    PASS  ir           2 of 2 items passed, 978 s
    PASS  drc          3 of 3 items passed, 2511 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS racc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +16.5 ps at SS (+194.4 ps at TT, +262.5 ps at FF), hold +21.5 ps
at SS and +14.1 ps at FF in both modes; the worst lane input slew is
143.2 ps at ``u_lane3/beat_valid`` against 150 ps; IR drop 1.96% on VDD
and 2.02% on VSS; DRC clean on 287 of 1,431 windows; LVS 0 shorts and 0
opens of 42,116 nets; power 447.8 mW at TT, 425.7 mW of it in the lanes
by their views; the gate-level workload 9,249 cycles against 9,249.

Our own checks on the same layout: flat timing (``make flat-timing``)
PASS, setup +16.5 ps at SS, hold +21.5 ps at SS and +10.3 ps at FF in
functional mode and +28.5 ps at SS and +5.3 ps at FF in shift mode; flat
clock tree (``make clock-flat``) PASS, ``clk`` 510.4 to 576.2 ps over
19,666 sinks (skew 65.8 ps), lane pins 349.5 to 357.6 ps, lane trees
164.2 to 207.1 ps, ``cfg_clk`` 502.1 to 571.7 ps (skew 69.6 ps); the view
check (``make check-views``) PASS at all three corners, with no port
outside the 5 ps margin (largest clock-to-output difference -2.2 ps at
``dr_valid`` at SS; ``s_axi_rresp[1]`` and ``s_axi_rvalid`` were 10.3 to
14.3 ps off on run top-r8); ``make check-scan-top`` PASS (longest chain
613 flops), ``make check-vt`` PASS (0% SLVT at the top), ``make
check-xprop`` PASS.


What was not checked
--------------------

The stage's timing is its own, in one session with both corners loaded;
sign-off and the final stage's timing load one corner a session. The
clock ECO's thresholds (505 and 578 ps, 25 ps a chain buffer) were set
from run top-r8's figures and have been run on no other layout. The
stage has not run in one piece from a clean build: the second round of
run top-r8 was run again by hand three times, as set out above. The patch
session's two rules (lane inputs over their limit, outputs more than
50 um from their driver) have been run on run top-r8's database only; its
whole route of the top changes the wires of nets it did not touch, which
on the first try pushed a neighbouring lane input over its limit, so
each run of it is judged by its own end-of-session check and sign-off.
