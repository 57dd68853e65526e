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

The top's stages started at 03:11: synthesis done at 03:11, floorplan
03:12, global placement 03:15, placement 03:17, clock tree 03:34. The
rest had not ended when this record was written.


Not yet run
-----------

- the top's stages from global route on in run c2, its sign-off command,
  our own checks and ``signoff run --release`` at the top.
