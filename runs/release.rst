Release runs
============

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


Release 1.0.1: the released layout judged again
-----------------------------------------------

Release 1.0.1 keeps every database of release 1.0 and changes its bench,
documents and records. The bench now judges ``dr_data`` in every cycle
in which ``dr_valid`` is low, as the interface specification states from
this release on (commit ``79163c8``), which catches the lane clock gate
survivors of run c2 (verification plan, Known survivors). No stage input
changed: every content stamp of both levels, computed again at this
commit over run c2's build folder, equals run c2's, so no stage ran, and
the routed top ``5_2_route.odb`` keeps SHA-1
``0b2e912e917aed402c579726fd9b35adcb251150``.

The whole sign-off command then ran again on run c2's databases with the
new bench, from 14:49 to 16:16 on 2026-12-27, beside the seeded draws
below:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - against run c2
   * - lane-d1
     - ``signoff run signoff/racc_lane.toml -j 4``, 14:49 to 15:05
     - ``SIGNOFF PASS racc_lane: 29 passed``, record 23 of 23
     - the same figures; control mutants 19 of 20 (18), the one left
       being 96, the parity term argued in the verification plan
   * - top-d1
     - ``signoff run signoff/racc.toml -j 6``, 15:05 to 16:16
     - ``SIGNOFF PASS racc: 30 passed``, record 25 of 25
     - the same figures (setup +16.5 ps at SS, hold +14.1 ps at FF);
       control mutants 19 of 20 (18), the one left being 109, the drain
       stage valid reset argued there

Excerpts: ``release_d1_lane.txt`` and ``release_d1_top.txt``.

The bench then changed once more (commit ``79a4d8e``, the answers to the
seeded mutant draws below), so the whole command ran a third time at
each level, this time also with the release bars:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - lane-d2
     - ``signoff run signoff/racc_lane.toml -j 4``, 16:39 to 16:52, and
       ``--release -j 3`` beside it, 16:39 to 16:59
     - ``SIGNOFF PASS racc_lane: 29 passed`` in both, record 23 of 23,
       ``release`` true; control mutants 19 of 20 (96 left)
   * - top-d2
     - ``signoff run signoff/racc.toml --release -j 6``, 16:52 to 17:41
     - ``SIGNOFF PASS racc: 30 passed``, record 25 of 25, ``release``
       true and nothing unrun; control mutants 19 of 20 (109 left)

The top's plain run, started beside its release run at 16:52, was
stopped by the kernel's out-of-memory killer at 17:02 after 16 checks
had passed: memory ran out with two top runs and the release 1.1
routing session on the machine at once (the killed process held 11 GB). The release run is the same command with the release
bars, so it stands as run top-d2. The plain run was made again from
17:41 to 18:40 at ``-j 4`` and gave ``SIGNOFF PASS racc: 30 passed``,
record 25 of 25, into the folder that ``make signoff`` uses
(``release_d2_top.txt``). Every figure of runs lane-d2 and top-d2 equals
run c2's. Excerpts: ``release_d2_lane.txt``,
``release_d2_lane_release.txt`` and ``release_d2_top_release.txt``.

DRC windows
~~~~~~~~~~~

The command cuts the lane into 120 windows of about 10 um and the top
into 1,431, and its deck runs on a draw of 36 and 287 of them.
``signoff run ... --only drc --seed N`` draws others, each run with an
``--out`` of its own, on the released databases (the report's input
hashes are those of run c2's GDS and database). The lane took eight
further draws, one after another at ``-j 4`` (339 to 474 s each), and
the top four, two at a time beside each other at ``-j 4`` (67 to 72
minutes each). ``release_drc_windows.txt`` gives for each draw its
windows, the new ones and the markers by rule, and a map of how often
each window was checked, made by ``scripts/drc_windows.py`` from the
window layouts that each run leaves.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows checked at least once
     - markers outside the stock rules
   * - ``racc_lane``
     - run c2 and seeds 1 to 8
     - 82 of 120
     - 0 in every draw
   * - ``racc``
     - run c2 and seeds 1 to 4
     - 656 of 1,431
     - 0 in every draw

Every marker lies in a rule that stock blocks break too (14,538 to
15,479 a draw at the lane in 14 or 15 rules, 307,781 to 327,757 at the
top in 17 or 18), so nothing went into the pending list. The lane's
union stopped growing after the fifth seed (81, 81, 82 and 82 after
seeds 5 to 8). The 38 windows that no draw reached are the four SRAM
columns, 34 of them, and four beside them: the command draws windows
that hold cells and seldom one that lies over an SRAM, which is a black
box with only its LEF pins in the layout (two such windows in the 324
drawn). At the top the map shows the same bias: the bands, the channels
and the lane edges were checked up to five times, and the inside of the
lanes, which the lane's own draws cover, seldom. More draws would not
have brought the lane near all 120 windows, so the wiring over the
SRAMs stays unchecked by the deck.

Mutant draws
~~~~~~~~~~~~

``signoff run ... --only mutants --seed N`` ran twice at each level with
the bench of commit ``79163c8`` (lane at ``-j 2``, top at ``-j 4``). Every
draw passed both bars.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - lane, seed 1
     - 29 of 30
     - 18 of 20
     - 26 (``racc_mod_add.sv:43``, component 0's ``select_read`` in
       component 1's failed read), 93 (``racc_lane.sv:52``, the reset
       value of ``beat_valid_q``), 104 (``racc_hazard.sv:44``, the reset
       of the hazard valids)
   * - lane, seed 2
     - 28 of 30
     - 18 of 20
     - 15 (``racc_mont_mul.sv:139``, one bit of ``mq_rows``), 17
       (``racc_mont_mul.sv:125``, ``t_low_nonzero_4`` stuck at 1), 105
       (``racc_lane.sv:235``, ``^read_word[0]`` dropped from the drain
       parity flag), 107 (``racc_lane.sv:235``, the drain stage valid
       in that flag stuck at 1)
   * - top, seed 1
     - 28 of 30
     - 19 of 20
     - 7 (``racc_sequencer.sv:94``, ``state == IDLE`` stuck at 1 in
       ``group_start``), 23 (``racc_csa_tree.sv:56``, one bit of the
       ``mq`` tree in lane 4), 101 (``racc_regfile.sv:191``,
       ``write_apply`` inverted for ``parity_invert``)
   * - top, seed 2
     - 27 of 30
     - 20 of 20
     - 13 (``racc_reset.sv:29``, ``port_enable`` stuck at 1), 19
       (``racc_regfile.sv:137``, bit 3 of the write index in the IRQ
       decode), 25 (``racc_operand_dist.sv:203``, a bank bit of the
       operand distribution)

Commit ``79a4d8e`` answers these survivors (verification plan, Known
survivors). Seven now fail a run: 26 and 25 the parity run's new last
group, whose second pass reads every word with PARITY_INVERT still set;
15, 17 and 23 the galois run, whose second limb now takes the first
limb's prime with bits 25:1 inverted and whose beats 80 to 87 carry
products with a zero low half; 101 and 19 the axi run, with write data
two cycles ahead of its address and a write to every unmapped word one
index bit away from a register. Each was shown with the draw's own
mutated bench, built again with the new testbench. The other six (93,
104, 105, 107, 7 and 13, where 105 takes the argument of 96) change no
output in any state that the interface allows, and the plan gives the
argument for each. The draws were not run again with the new bench.

Worst paths
-----------

``make worst-paths`` reads the same databases as ``make flat-timing``:
the final netlists of ``racc`` and ``racc_lane`` from run c2, the SPEF
of each level (the lane's on each of the eight instances), the kit's
NLDM Liberty of the corner and the SDC of the mode with its 5% OCV
derates. It runs one ``sta`` session per corner and mode, at SS, TT and
FF in both modes, and fails when a netlist or SPEF is missing or a
loaded net has no parasitics. Its worst slacks agree with run c2's flat
timing (setup +16.5 ps at SS, hold +10.3 ps at FF in functional mode and
+5.3 ps in shift mode). The paths are in ``release_paths.txt``.

We split the paths by where they start and end. Clock gate enables count
as register endpoints. Paths between the two clocks go to the two
crossing groups, wherever the registers sit, and the other groups hold
one clock each. For example, a ``cfg_clk`` register of the register file
that feeds a lane counts as ``cfg_clk`` to ``clk``, not as into the
lanes. Setup is taken at SS and hold at FF. TT gives only the clock
points.

Clock points
~~~~~~~~~~~~

The clock point is the one that the integration notes define under
Port budgets. Each of the top's
registers has a latency midway between its early and late arrival, both
derated, and the point is the mean of these over the top's registers of
the clock. The lane registers and SRAMs do not count. In functional mode
``cfg_clk`` carries 10 ps of source latency (the midpoint of its 0 to 20
ps), which shift mode does not have.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - SS
     - TT
     - FF
   * - ``clk``, both modes (7,410 registers)
     - 530.3 ps
     - 407.9 ps
     - 336.6 ps
   * - ``cfg_clk``, functional (2,142 registers)
     - 544.5 ps
     - 406.8 ps
     - 326.1 ps
   * - ``cfg_clk``, shift
     - 534.5 ps
     - 396.8 ps
     - 316.1 ps

At SS the top's ``clk`` registers lie between 501.9 and 566.8 ps and its
``cfg_clk`` registers between 506.9 and 576.2 ps. The lane clock pins
are reached at 344.3 to 352.4 ps. The points are about 10 ps below the
means of ``make clock-flat`` (539.8 ps for the top's ``clk`` registers
at SS), which reads the late arrival alone and without derates. Even
without derates the early arrivals at SS are about 20 ps below the late
ones (519.9 against 539.8 ps on average), and the derates spread them
evenly about the midpoint (529.8 ps without, 530.3 ps with).

Groups
~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - functional, setup at SS
     - functional, hold at FF
     - shift, setup at SS
     - shift, hold at FF
     - shortest ``clk`` period
   * - inputs to registers
     - +17.3 ps
     - +18.6 ps
     - +4,085.8 ps
     - +32.0 ps
     - 932.4 ps
   * - register to register
     - +16.5 ps
     - +14.1 ps
     - +8,717.9 ps
     - +14.1 ps
     - 924.5 ps
   * - into the lanes
     - +70.3 ps
     - +30.4 ps
     - +9,129.3 ps
     - +30.4 ps
     - 870.7 ps
   * - out of the lanes
     - +136.7 ps
     - +30.3 ps
     - +9,195.7 ps
     - +30.3 ps
     - 804.3 ps
   * - to outputs
     - +205.3 ps
     - +16.5 ps
     - +5,194.2 ps
     - +5.3 ps
     - 735.7 ps
   * - ``clk`` to ``cfg_clk``
     - +139.4 ps
     - +71.7 ps
     - +9,198.4 ps
     - +91.7 ps
     - 801.6 ps
   * - ``cfg_clk`` to ``clk``
     - +188.3 ps
     - +34.1 ps
     - +9,267.3 ps
     - +34.1 ps
     - 752.7 ps
   * - inside a lane
     - +23.0 ps
     - +10.3 ps
     - +9,082.0 ps
     - +10.3 ps
     - 918.0 ps

No port reaches a lane register directly in functional mode. In shift
mode the only such paths run from ``scan_en`` to the lanes' clock gates
(+4,007.2 ps setup, +369.2 ps hold). The flat session leaves those
gates' test enable free, as ``make flat-timing`` does.

The last column gives the ``clk`` period at which the group's first path
runs out of setup slack when every delay stays as it is. A ``cfg_clk``
path loses 2 ps of slack for each picosecond taken off ``clk``, because
its period is twice as long. A crossing loses 1 ps. A port path loses
the same as its clock, except that a scan port, whose budget is 40% of
the period, loses only 60% of it. The fixed budgets (420, 375 and 940
ps) are held as they are.

Inputs to registers. The worst setup path runs from ``s_axi_awvalid`` to
the enables of the modulus clock gates in the register file (+17.3 ps).
Its largest stage is a hold buffer (``HB4xp67``, 110 ps) that hold
repair put on the input, because the minimum budget is 0 ps. The gates
take their clock ahead of their leaf buffers (425.8 ps, early, against a
``cfg_clk`` point of 544.5 ps), so an enable gets less time than a
register would. Hold at FF is +18.6 ps on ``s_axi_awaddr[3]`` and about
+20 ps on ``op_data``. Both sides are thin because the port window runs
from 0 to 940 ps after the clock point and the hold buffers that hold
needs must also fit into the setup side. Because the budget stays at 940
ps while ``cfg_clk`` shrinks twice as fast as ``clk``, this group runs
out first, at a 932.4 ps period. In shift mode the 4,000 ps budget on
``scan_en`` binds, with 420 ps of wire to the register file's clock
gates.

Register to register. The worst setup path runs from the sequencer's
``state[0]`` to ``drain_addr[9]`` in the request logic of drain column 3
(+16.5 ps). Its data path takes 806 ps through 15 cells, with 205 ps of
wire to the drain at the south edge. It is launched late (574.7 ps with
the late derate) and captured early (484.9 ps with the early derate),
and the reconvergence credit gives back 20.8 ps of that. Without the
derates the two leaves are about 37 ps apart. The derate on some 530 ps
of insertion adds about 53 ps to that, so the clock costs about 69 ps in
all. The next paths, from ``limb_select[1]`` into the sequencer's column
settings, are as close (+16.7 ps) and have 76 ps in one ``BUFx2`` of the
register file. The worst ``cfg_clk`` path keeps +599.9 ps, so ``clk``
binds. Hold at FF (+14.1 ps) is a scan hop in the register file's chain
on ``cfg_clk``, which has one cell and no wire and is captured 58 ps
after its launch.

Into the lanes. The worst setup path in functional mode is a scan hop
from the top's ``lane_scan_in[5]`` flop to a scan input of lane 1 (+70.3
ps). The SDC holds ``scan_en`` at 0, but the SI check is still timed.
The path has 232 ps of wire and 88 ps in a hold buffer inside the lane,
and the lane register's early clock (475.1 ps) is 81.5 ps before the top
flop's late one. The worst functional data path, from ``issued[1]`` of
the operand distribution to ``beat_valid_q`` of lane 6, keeps +91.1 ps.
Hold at FF (+30.4 ps, the drain address into lane 4) is set by skew. The
lane register's late clock (390.1 ps) is 93.3 ps after the top flop's
early one, because the lane's own tree follows the top tree.

Out of the lanes. The worst setup path runs from lane 7's
``drain_out_valid`` to the enables of the drain's slot clock gates
(+136.7 ps). Its largest stage is an ``OAI21x1`` in the drain (98 ps),
and the gates are clocked at 416 ps, well ahead of the registers. Hold
(+30.3 ps) is a direct flop-to-flop path from a lane's ``drain_out_c0``
to the drain entries, with three cells and 23 ps of skew.

To outputs. Setup is not a concern (+205.3 ps on ``op_ready`` against
its 420 ps budget). Hold at FF is thin, and in shift mode it is the
tightest figure of the whole flat check. It is +16.5 ps on
``s_axi_bresp[1]`` and +16.9 ps on ``dr_data[279]`` in functional mode,
and +5.3 ps on ``dr_data[279]`` in shift mode. These are short paths (a
clock-to-output of 30 ps and an output buffer) from port registers whose
early clock (293.6 ps for ``dr_data[279]``) is 43 ps before the clock
point, against a minimum budget of 0 ps. The two modes differ only in
where the SDC hung the output delay (see below).

Crossings. ``clk`` to ``cfg_clk`` keeps +139.4 ps for setup (from the
drain's ``outstanding[0]`` to the register file's ``busy``) and +71.7 ps
for hold. ``cfg_clk`` to ``clk`` keeps +188.3 ps and +34.1 ps. The setup
paths are ordinary cones of 12 to 20 cells with little wire. The 0 to 20
ps offset between the clocks is in the SDC as source latency of
``cfg_clk``. Neither crossing binds before the same-clock groups.

Inside a lane. The lane's own critical path, from ``modulus[1]`` to the
final subtraction of the Montgomery multiplier in lane 6, keeps +23.0 ps
at SS in the flat session, against +26.4 ps in the lane's own sign-off.
Hold is +10.3 ps on a scan hop in lane 6.

What binds first
~~~~~~~~~~~~~~~~

In functional mode the inputs on ``cfg_clk`` (932.4 ps with the AXI
budget held at 940 ps), the top's own ``clk`` paths (924.5 ps) and the
lane's multiplier (918.0 ps) all run out within 15 ps of each other. The
period can lose 8.6 ps (0.9%) before the register file's clock gate
enables fail, and 16.5 ps (1.8%) before the sequencer's cones to the
drain do. The paths into and out of the lanes, the crossings and the
outputs keep 70 ps or more. On the same-clock paths the derate on the
deep clock tree costs about as much as the skew between leaves. Hold
does not change with the period. Its thinnest margins are the output
hold and the scan hops.

Clock points in the flat session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a flat session the SDC's ``at_mean_arrival`` counts the lane
registers as well, because the lanes are not macros there, so the port
delays hang on a register near the mean over all sinks. In shift mode
the mean is also taken before the session frees the clock gates' test
enable, so the registers behind the gates are left out. The reference
pins differ from the clock points above by up to 18 ps at FF:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - ``clk`` point
     - ``clk`` reference in the flat session
     - ``cfg_clk`` point
     - ``cfg_clk`` reference
   * - SS, functional
     - 530.3 ps
     - 527.3 ps (``u_lane3``)
     - 544.5 ps
     - 544.5 ps
   * - SS, shift
     - 530.3 ps
     - 534.9 ps (``u_lane1``)
     - 534.5 ps
     - 524.2 ps
   * - FF, functional
     - 336.6 ps
     - 343.4 ps (``u_lane4``)
     - 326.1 ps
     - 326.1 ps
   * - FF, shift
     - 336.6 ps
     - 354.9 ps (``u_lane7``)
     - 316.1 ps
     - 313.2 ps

The timer also derates the reference pin's arrival like any clock path.
It takes the late arrival for setup and the early one for hold, which is
pessimistic at inputs and optimistic at outputs. For ``dr_data[279]`` at
FF the data reaches the pin at 345.2 ps in both modes. Against the clock
point itself (336.6 ps) and the 8 ps hold uncertainty, that leaves
+0.6 ps, not the +5.3 ps (shift) or +16.9 ps (functional) reported. At
the inputs the same effect takes 44.9 ps off the setup of
``s_axi_awvalid`` (+62.2 ps against the point). Against the clock point
the register file's gates would bind at 909.9 ps, after the top's
``clk`` paths. In the top's own sign-off the lanes are macros and
their registers do not count, as the port budgets intend. Its reference
pins were not compared with these.


Release 1.1: run c3
-------------------

Release 1.1 is release 1.0 plus the CYCLES ECO (``runs/eco1.rst``). Run
c3 is a clone of commit ``7b9a8c2`` into an empty folder beside the
locked limits, ``make signoff NUM_CORES=8 RELEASE=1``, started
2026-12-27 at 20:46. Its build folder was a copy of run c2's, so the
content stamps of release 1.0's stages (lane and top, 24 stamps) were
compared first and all matched: no release 1.0 stage ran again, and
release 1.0's final top kept its SHA-1. Everything that release 1.1 adds
was built in the run: the patched tree, its reference synthesis, the ECO
and its final database, the hand-off views of the ECO'd top, the three
sign-off runs and our own checks. ``RELEASE=1`` gives each sign-off run
``--release``, so the release bars apply in the same runs that ``make
signoff`` judges, and no second run was made.

.. list-table::
   :header-rows: 1

   * - step, side by side where two are given
     - from
     - to
     - result
   * - ``racc_lane`` sign-off and own checks; the patched top's synthesis
     - 20:46
     - 20:56
     - SIGNOFF PASS, 29 checks, release true; ``check_scan`` and
       ``check_vt`` (SLVT 9.2%) pass
   * - ``racc`` to its final database
     - 20:56
     - 20:56
     - every stage up to date
   * - ``racc`` sign-off and own checks
     - 20:56
     - 21:51
     - SIGNOFF PASS, 30 checks, release true, record 25 of 25; scan,
       SLVT, four-state, floorplan and scan targets, flat timing, flat
       clock tree and view check pass
   * - beside it, the ECO: placement, route and timing, final database
     - 20:56
     - 22:06
     - placement 3 minutes, route with its timing sessions 59 minutes,
       final stage 8 minutes
   * - ``racc_eco1`` sign-off; beside it scan, SLVT, four-state,
       floorplan and scan targets with its fault target, hand-off views
       and view check
     - 22:06
     - 22:45
     - SIGNOFF PASS, 31 checks, release true, record 25 of 25; every own
       check passes
   * - flat timing, flat clock tree and worst paths of the ECO'd top
     - 22:45
     - 23:16
     - pass

``make signoff`` ended at 23:16, 2 hours 30 minutes after it started, with
no failure marker written.

The ECO's placed and routed databases have the same SHA-1 as those of run
eco1-a (``d295f90e`` placed, ``8532db34`` routed and final), because the
ECO's sessions run at 4 threads as eco1-a's did, and every figure of the
ECO's own log is the same. The ECO'd top's results (run eco1-c3):

- sign-off: frozen 6 of 6 (ports, placement, pins, pin order, outline);
  goals 350 cells added (at most 560), 0 moved, 2 removed (at most 2),
  19,198 nets rerouted (at most 44,000); equivalence 492 of 492 outputs
  and 9,588 of 9,588 registers; setup +0.77 ps at SS, hold +10.5 ps at SS
  and +2.42 ps at FF; DRC 0 markers outside the stock rules on 287 of
  1,431 windows; LVS 0 shorts and 0 opens of 42,464 nets; mutants 30 of
  30 and 19 of 20; bench and gate-level runs pass.
- flat timing: setup +0.8 ps at SS (``s_axi_awvalid`` into the clock gate
  enable of ``g_modulus[11]`` byte 0), +3.0 ps in ``clk``; hold +10.5 ps
  at SS and +2.4 ps at FF in both modes, both at the scan input of the
  first counter flop.
- flat clock tree at SS: ``clk`` 510.3 to 574.8 ps over 19,699 sinks, skew
  64.5 ps; ``cfg_clk`` 502.9 to 573.0 ps over 2,145, skew 70.1 ps; top
  registers 510.3 to 574.8 ps (7,443).
- clock points at SS, TT and FF: ``clk`` 530.0, 407.6 and 336.4 ps;
  ``cfg_clk`` 546.7, 408.7 and 327.6 ps in functional mode (release 1.0:
  530.3 and 544.5 ps at SS).
- scan: all 36 chains shift; chain 31 holds 646 flops and chain 32 holds
  539.
- views: the view check passes at SS, TT and FF with 0 of 1,324 ports
  outside its margin.

Excerpts: ``release_c3.txt`` (the steps of ``make signoff``),
``release_c3_lane.txt``, ``release_c3_top.txt`` and
``release_c3_eco1.txt``.

Time of a release run from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before run c4, release 1.1 had not been built from an empty build
folder in one run. Run c3 times the steps that release 1.1 adds, and run
c2 times the ones it keeps: 44 minutes for the lane with its sign-off and 3 hours 45
minutes for the top to its final database. With the sign-off of ``racc``
beside the ECO (70 minutes, the longer of the two) and the sign-off of
``racc_eco1`` with the checks after it (70 minutes), such a run would
take about 6 hours 50 minutes on eight threads, within the seven hours
of finding E1. Run c4 below is that run, and took 5 hours 40 minutes.

More DRC windows on the ECO'd top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO routes the whole top again, so release 1.0's seeded DRC draws do
not carry over. ``signoff run signoff/racc_eco1.toml --only drc --seed
N`` ran on run eco1-a's database, which is run eco1-c3's, beside run c3
at ``-j 3``, seed 1 and then seed 2 (71 and 74 minutes). Both passed with
0 markers outside the stock rules. They brought 122 and 88 new windows, so
495 of the 1,431 windows had been checked on the ECO'd top.

Seeds 3 to 6 ran on the same database beside run c4, two at a time at
``-j 3`` (63 to 70 minutes each). All four passed with 0 markers outside
the stock rules and brought 84, 76, 51 and 52 new windows. Together with
the sign-off draw, 758 of the 1,431 windows have now been checked on the
ECO'd top (``eco1_drc_windows.txt``, made by ``scripts/drc_windows.py``).
Each new seed adds fewer windows than the last, because the draws come
back to the windows of the north and south bands and the west edge. Most
of the 673 windows never checked lie over the lanes, between the bands.

Release 1.1: run c4, from an empty build folder
-----------------------------------------------

Run c4 is ``make signoff NUM_CORES=8 RELEASE=1`` on a clean clone of
commit ``7c4869d`` beside the locked limits, with an empty build folder,
started 2026-12-28 at 00:37. Commit ``7c4869d`` is release 1.1
(``7b9a8c2``) with later commits that change only documents, run records
and the script that draws the ECO's picture, none of which a stage reads.
Every stage of release 1.0 and release 1.1 ran in it, and nothing was
started by hand. ``RELEASE=1`` gives each sign-off run ``--release``.

.. list-table::
   :header-rows: 1

   * - step, side by side where two are given
     - from
     - to
     - result
   * - ``racc_lane`` through routing, views, sign-off and own checks;
       the patched top's synthesis
     - 00:37
     - 01:12
     - SIGNOFF PASS, 29 checks, release true, record 23 of 23;
       ``check_scan`` and ``check_vt`` (SLVT 9.2%) pass
   * - ``racc`` to its final database
     - 01:12
     - 04:06
     - synthesis 01:13, placement 01:17, clock tree 01:29, global route
       01:48, detailed route 02:15, routed ECO 03:24, patch session
       03:55, final 04:06
   * - ``racc`` sign-off and own checks
     - 04:06
     - 05:04
     - SIGNOFF PASS, 30 checks, release true, record 25 of 25; scan,
       SLVT, four-state, floorplan and scan targets, flat timing, flat
       clock tree and view check pass
   * - beside it, the ECO: placement, route and timing, final database
     - 04:06
     - 05:15
     - placement 2 minutes, route with its timing sessions 59 minutes,
       final stage 8 minutes
   * - ``racc_eco1`` sign-off; beside it scan, SLVT, four-state,
       floorplan and scan targets with its fault target, hand-off views
       and view check
     - 05:15
     - 05:52
     - SIGNOFF PASS, 31 checks, release true, record 25 of 25; every own
       check passes
   * - flat timing, flat clock tree and worst paths of the ECO'd top
     - 05:52
     - 06:17
     - pass

``make signoff`` ended at 06:17, 5 hours 40 minutes after it started, with no
failure marker written. Run c3 had put such a run at about 6 hours 50
minutes from the stage times of runs c2 and c3. The top to its final
database took 2 hours 54 minutes here against 3 hours 45 minutes in run
c2, for the same databases. The other jobs on the machine differed
(here a CI run and four DRC draws at ``-j 3``), and neither run recorded
the load, so the gap is not explained. Seven hours on eight threads
remains the figure to plan with.

Every database came out as in runs c2 and c3:

.. list-table::
   :header-rows: 1

   * - database
     - SHA-1 in run c4
     - as in
   * - lane final (``racc_lane.odb``)
     - ``b4a42b14``
     - run c2
   * - top routed (``5_2_route.odb``)
     - ``0b2e912e``
     - run c2 (and runs top-r8, c1)
   * - top final (``racc.odb``, ``racc.v``, ``racc.def``)
     - ``0251cb6c``, ``92b373c6``, ``39cb6c57``
     - run c2
   * - ECO placed (``eco1_place.odb``)
     - ``d295f90e``
     - runs eco1-a and c3
   * - ECO routed and final (``racc.odb``), final netlist
     - ``8532db34``, ``4460ab82``
     - runs eco1-a and c3

The GDS and SPEF files differ from run c2's and c3's only in the date
that the writer stamps into them, and the patched top's reference
netlist only in the source paths of its attributes, which name the
build folder.

Results, the same as run c3's in every figure:

- ``racc_lane`` (run lane-c4): SIGNOFF PASS, 29 checks, release true,
  nothing unrun, record 23 of 23; setup +26.4 ps at SS, hold +14.2 ps at
  FF; ``check_scan`` and ``check_vt`` (SLVT 9.2%) pass.
- ``racc`` (run top-c4): SIGNOFF PASS, 30 checks, release true, nothing
  unrun, record 25 of 25; scan, SLVT (0%), four-state, floorplan and scan
  targets, flat timing, flat clock tree and the view check pass.
- ``racc_eco1`` (run eco1-c4): SIGNOFF PASS, 31 checks, release true,
  nothing unrun, record 25 of 25; 350 cells added, 0 moved, 2 removed and
  19,198 nets rerouted; equivalence 492 of 492 outputs and 9,588 of 9,588
  registers; setup +0.77 ps at SS, hold +10.5 ps at SS and +2.42 ps at FF;
  DRC with 0 markers outside the stock rules on 287 windows; LVS clean.
  Scan (longest chain 646 flops), SLVT (0%), four-state, floorplan and
  scan targets with the fault target, hand-off views and the view check
  pass beside it, and flat timing (setup +0.8 ps at SS, hold +2.4 ps at
  FF), the flat clock tree (``clk`` skew 64.5 ps, ``cfg_clk`` 70.1 ps)
  and the worst paths pass after it.

Excerpts: ``release_c4.txt`` (the steps of ``make signoff``),
``release_c4_lane.txt``, ``release_c4_top.txt`` and
``release_c4_eco1.txt``.
