Release run c1, from a clean checkout
=====================================

Release 1.0 takes its verdicts from one ``make signoff`` on a clean
checkout with an empty build folder, followed by ``signoff run
--release`` at each level. Run c1 is the first such run: a clone of commit
``e18a332`` (the flow of run top-r9) with an empty build folder,
``make signoff NUM_CORES=8``, started at 23:36 on the day of run top-r9.
The run is not finished at the time of this record, and release 1.0 is
not made.

The stages are stamped by the content of their inputs, not by dates, so
a later commit that changes no stage input (documents, run records,
``runs/signoff.csv`` and the pending list) leaves every stamp as it is.
The clone is moved to such a commit while the run is in its top stages,
so that the top's sign-off reads the pending list and the recorded
figures of run top-r9; the record says so where it happens.


The lane: run lane-c1
---------------------

Stage times (end of each stage, from the stamps; 8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis
     - 23:37
   * - floorplan, global placement, placement
     - 23:38, 23:39, 23:40
   * - clock tree
     - 23:41
   * - global route
     - 23:43
   * - detailed route
     - 23:56
   * - final, views
     - 23:59
   * - sign-off command
     - 00:07

The sign-off command gave ``SIGNOFF PASS racc_lane: 29 passed`` with the
record check 23 of 23: every figure within 2% of ``runs/signoff.csv``
(setup +26.4 ps, hold +14.2 ps, IR 0.29%, 23,614 synthesized cells,
53.2 mW, the same as runs lane-r7 and lane-r8). The lane's own checks in
the same ``make signoff``: ``check_scan: PASS`` and ``check_vt: PASS, SLVT
9.2% of cells against a limit of 35%``.


The top
-------

The top's stages started at 00:07: synthesis done at 00:08, floorplan
00:08, global placement 00:11, placement 00:12, clock tree 00:25. Global
route, detailed route, the routed ECO and its patch session, the final
stage, the sign-off command and our own checks had not ended when this
record was written.


Not yet run
-----------

- the top's stages from global route on, its sign-off command and our own
  checks in run c1;
- ``signoff run --release`` at either level.
