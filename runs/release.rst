Release runs c1 and c2, from a clean checkout
=============================================

Release 1.0 takes its verdicts from one ``make signoff`` on a clean
checkout with an empty build folder, followed by ``signoff run
--release`` at each level. Times are UTC, from the stamps of the stages
(the time each stage ended) and the logs; every tool ran with 8 threads
(``NUM_CORES=8``), and the release runs beside them with 4 (lane) and 6
(top).

Stages are stamped by the content of their inputs, not by dates, so a
commit that changes no stage input (documents, run records) leaves every
stamp as it is.


Run c1: stopped with the session
--------------------------------

Run c1 was a clone of commit ``e18a332`` (the flow of run top-r9) with an
empty build folder, ``make signoff NUM_CORES=8``, started 2026-12-26 at
23:36. At 00:41 the clone was moved to commit ``fdd057c``, which changes
no stage input (documents, run records, ``runs/signoff.csv`` and the
removal of an empty pending list), so that the top's sign-off would read
the recorded figures of run top-r9.

- The lane (run lane-c1) finished: synthesis to views in 23 minutes and
  ``SIGNOFF PASS racc_lane: 29 passed`` at 00:07, record check 23 of 23
  within 2%, ``check_scan: PASS``, ``check_vt: PASS`` (SLVT 9.2%).
  ``signoff run --release`` on the lane then gave ``SIGNOFF PASS`` with
  the release bars (01:05 to 01:22).
- The top finished its detailed route at 01:10. Its routed database had
  the same content as run top-r8's (the same SHA-1), and the first repair
  round of the routed ECO gave the same figures as run top-r8's (-24.3 ps
  setup at SS before repair, 0 pins over their slew limit).
- The machine then stopped with the session, in the routed ECO's second
  round, and the run ended there. Its build folder was not kept. No top
  verdict came from run c1.


Run c2
------

Run c2 is a new clone of commit ``fdd057c`` into an empty folder with an
empty build folder, ``make signoff NUM_CORES=8``, started 2026-12-27 at
02:27. A watcher started ``signoff run signoff/racc_lane.toml --release
-j 4`` once the lane's part of ``make signoff`` had ended, and ``signoff
run signoff/racc.toml --release -j 6`` once the top's final stage had
ended, each with an ``--out`` of its own.

The lane: run lane-c2
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis
     - 02:28
   * - floorplan, global placement, placement
     - 02:29, 02:30, 02:31
   * - clock tree
     - 02:33
   * - global route
     - 02:35
   * - detailed route
     - 02:54
   * - final, views
     - 02:57, 02:58
   * - sign-off command, own checks
     - 03:11

The sign-off command gave ``SIGNOFF PASS racc_lane: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` with the record
check 23 of 23: every figure within 2% of ``runs/signoff.csv``, and in
fact equal to run lane-c1's (setup +26.4 ps at SS, hold +14.2 ps at FF,
23,614 synthesized cells, 3,448.3 um2 of cells, 53.2 mW, bench 9,249
cycles against a reference of 9,249). The lane's own checks in the same
``make signoff``: ``check_scan: PASS`` (four chains of 381 flops, 828
shift cycles compared bit by bit) and ``check_vt: PASS, SLVT 9.2% of
cells against a limit of 35%``. Excerpt: ``release_c2_lane.txt``.

``signoff run signoff/racc_lane.toml --release -j 4`` ran from 03:11 to
03:31 and gave ``SIGNOFF PASS racc_lane: 29 passed``, with ``release``
true in its report; the deck ran on the same 36 of 120 windows. Excerpt:
``release_c2_lane_release.txt``.

The top: run top-c2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis, floorplan
     - 03:11, 03:12
   * - global placement, placement
     - 03:15, 03:17
   * - clock tree
     - 03:34
   * - global route
     - 03:59
   * - detailed route
     - 04:35
   * - routed ECO: clock ECO and two repair rounds, each routed anew
     - 06:04
   * - routed ECO: patch session
     - 06:43
   * - final (GDS, extraction, timing one corner a session, picture)
     - 06:56
   * - sign-off command
     - 07:49
   * - own checks
     - 08:13

Every figure that the stages print came out as in runs top-r8 and top-r9,
which ran the same flow in another build folder. The routed database
``5_2_route.odb`` has the same SHA-1 as run top-r8's (and run c1's). The
routed ECO's figures, by the stage's own timing::

    ECO after slow setup worst -24.3 ps, tns -45.1 ps     (first round)
    ECO after fast hold worst -5.8 ps, tns -9.9 ps
    ECO after endpoints over: setup 5, hold 2; pins over: slew 0, capacitance 0
    ECO patch: repeater at (19.4, 120.3) for u_lane1/scan_in[0]
    ECO patch: 3 outputs got a buffer beside the pin
    ECO after slow setup worst 16.5 ps, tns 0.0 ps         (patch session)
    ECO after slow hold worst 27.0 ps, tns 0.0 ps
    ECO after fast hold worst 12.9 ps, tns 0.0 ps
    ECO after endpoints over: setup 0, hold 0; pins over: slew 0, capacitance 0

The final stage's timing, one corner a session with the lane views of
that corner: setup +16.51 ps at SS and +262.47 ps at FF, hold +21.49 ps
at SS and +14.10 ps at FF, in both modes. The layout picture that the
final stage draws from the GDS is byte for byte the picture of run top-r9
(``top_r9_final.png``).

The sign-off command (``-j 8``, 06:57 to 07:49) gave ``SIGNOFF PASS racc:
30 passed; not applicable: frozen, antenna, rebuilt, faults``. Its record
check passed 25 of 25 figures against the figures of run top-r9 in
``runs/signoff.csv``, and every figure equals run top-r9's: setup
+16.5 ps at SS (+194.4 ps at TT, +262.5 ps at FF), hold +21.5 ps at SS
and +14.1 ps at FF, 0 pins over their slew limit (worst
``u_lane3/beat_valid`` at 143.2 ps against 150 ps), IR drop 1.96% on VDD
and 2.02% on VSS, DRC clean on 287 of 1,431 windows, LVS with 0 shorts
and 0 opens of 42,116 nets, 28,930 synthesized cells, 447.8 mW, bench
9,249 cycles against a reference of 9,249 and the gate-level run within
one cycle of the reference. Excerpt: ``release_c2_top.txt``.

Our own checks in the same ``make signoff``, on the layout of run c2:

- ``check_scan: PASS``: 21,744 flops on 36 chains (32 of 612 or 613
  flops of ``clk``, through the lanes, and four of 535 or 536 flops of
  ``cfg_clk``), each chain shifted alone with random bits and every bit
  compared;
- ``check_vt: PASS``, SLVT 0.0% of the top's cells against a limit of
  35%;
- ``check_xprop: PASS`` (four-state reset simulation);
- ``flat_timing: PASS`` at SS and FF in both modes, with both levels'
  netlists and parasitics: setup +16.5 ps at SS; hold +21.5 ps at SS and
  +10.3 ps at FF in the functional mode, +28.5 ps at SS and +5.3 ps at FF
  in shift mode;
- ``clock_tree_flat: PASS``: ``clk`` 510.4 to 576.2 ps over 19,666 sinks
  at SS (skew 65.8 ps), ``cfg_clk`` 502.1 to 571.7 ps (skew 69.6 ps), top
  tree 349.5 to 357.6 ps to the lane pins and lane tree 164.2 to
  207.1 ps;
- ``check_views: PASS`` at SS, TT and FF, 1,324 ports, none outside the
  5 ps margin (largest difference -2.3 ps at ``s_axi_awready`` at FF),
  on the hand-off views that ``make signoff`` builds for this check at
  both levels (the files of ``make handoff``).

``signoff run signoff/racc.toml --release -j 6`` ran from 06:57 to
08:03 beside the sign-off command and gave ``SIGNOFF PASS racc: 30
passed; not applicable: frozen, antenna, rebuilt, faults``, with ``release`` true and nothing unrun in its report;
its record check passed 25 of 25 figures and its deck ran on the same 287
windows. Excerpt:
``release_c2_top_release.txt``.

``make signoff`` ended at 08:13 with no error in its log and neither of
its failure markers written: run c2 took 5 hours 46 minutes from an
empty build folder, 44 minutes for the lane and 5 hours 2 minutes for
the top.


What was not run
----------------

- The deck's DRC ran on the windows that the command draws (287 of the
  top's 1,431 and 36 of the lane's 120), not on the whole die, in both
  the normal and the release runs.
- ``make top-clock-picture`` and ``make ir-layers`` are not part of
  ``make signoff`` and were not run in run c2; the committed clock
  picture and IR split come from runs top-r8 and top-g2.
