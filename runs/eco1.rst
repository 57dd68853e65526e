Release 1.1 ECO, run eco1-a
===========================

Run eco1-a is the first pass of the release 1.1 ECO (CYCLES at 0x014) on
release 1.0's final top, made on 2026-12-27 in a scratch copy of the
repository whose build folder held release 1.0's databases (run c2) and
the ECO's own stages: ``make eco1-tree eco1-synth``, then ``eco1-place``,
``eco1-route`` and ``eco1-final`` with the scripts of ``flow/eco1/`` at
4 threads. The ECO script went through five placement tries and four
routes before this result; only the last of each is recorded here. The
run is not a release run and was not made from a clean checkout. Its
final database was then signed off from the project's root (below), and
release runs c3 and c4 repeat the ECO from a clean checkout, c4 from an
empty build folder, with the same databases byte for byte.

Placement
---------

The script adds the counter, its clear and stop logic and the running
flag beside the sequencer (x = 152.8 to 165.6 um, y = 229.9 to 233.1 um
in the north band), and the read select and the three new read data
registers for ``rdata`` bits 29 to 31 beside the register file's read
data registers on the west edge. It finds every object by query, moves
and removes no existing cell, and restores the fillers around the new
cells (373 removed under them, 519 new ones beside them). The two tie
cells that drove ``s_axi_rdata[29]`` and ``[31]`` are the only cells
removed, listed under ``frozen.except`` with that reason. From the log::

    ECO1 logic: 121 cells by the sequencer, 72 in the register file
    ECO1 count gates on a new leaf from clknet_leaf_3_clknet_band_north_2 (driven by clkbuf_leaf_3_clknet_band_north_2, 10 um from the counter)
    ECO1 scan: 33 clk flops in front of u_sequencer/flush_count\[0\]$_SDFFE_PP0P_, 67 um of hops added
    ECO1 scan: 3 cfg_clk flops in front of u_regfile/s_axi_rdata\[28\]$_DFFE_PP_, 0 um of hops added
    ECO1 hold: 39 buffers on the new nets
    ECO1 clock u_sequencer/g_cycle_count\[0\].u_icg: clock pin 511.4 ps, 8 flops 558.4 to 558.4 ps
    ECO1 clock u_sequencer/counting$_SDFFE_PP0P_: 545.4 ps
    ECO1 clock u_regfile/s_axi_rdata\[29\]$_SDFFCE_PN0P_: 524.1 ps

The four counter gates each drive eight flops (finding E3), and every new
flop lands inside the 495 to 590 ps window at SS by the release's own
extraction.

Route and final
---------------

The route session lays every signal wire of the top again along new
guides, as release 1.0's patch session does (finding E2), and then times
the top at both corners in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - before the route
     - after the route
     - final database
   * - setup at SS
     - +16.8 ps
     - +1.3 ps
     - +0.77 ps (functional)
   * - hold at SS
     - +12.3 ps
     - +10.5 ps
     - +10.5 ps
   * - hold at FF
     - +2.6 ps
     - +2.4 ps
     - +2.42 ps
   * - pins over slew or capacitance
     - 0
     - 0
     -
   * - detailed route violations
     -
     - 0, no antenna repair
     -

The clocks after the route: ``clk`` reaches the 7,443 top registers at
510.3 to 574.8 ps and ``cfg_clk`` the 2,145 at 502.9 to 573.0 ps. The
margins are thinner than release 1.0's (+16.5 ps setup, +14.1 ps hold),
and the reroute took most of the setup margin, so a repair of the paths
that the reroute moved is the next step.

What the ECO moved
------------------

The worst paths of the ECO'd top (``make worst-paths`` in run c3) against
those of release 1.0 (``release_paths.txt``), flat at SS:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0
     - ECO'd top
     - what changed
   * - ``s_axi_awvalid`` to the clock gate enable of ``g_modulus[11]``
       byte 0
     - +17.3 ps
     - +0.8 ps
     - the write decode gained the CYCLES index and the AXI address
       bits that the ECO taps, and the new route lays the path longer;
       the launch clock point moved by 2.4 ps
   * - ``u_sequencer/state[0]`` to ``drain_addr[9]`` of drain column 3
     - +16.5 ps
     - +3.0 ps
     - the counter's start and stop logic loads ``state[0]``, whose
       clock to output grows from 84.2 to 91.3 ps, and the wire delay
       grows from 205.4 to 207.7 ps
   * - ``counting`` into the scan input of the first counter flop, hold
       at FF
     -
     - +2.4 ps
     - a new scan hop between two new flops that share the counter's
       leaf

The other path groups moved by 3 to 32 ps and keep more than 75 ps of
setup. The largest change is the ``clk`` to ``cfg_clk`` crossing from
``u_drain/outstanding[0]`` into ``u_regfile/busy``, +139.4 ps in release
1.0 and +107.1 ps after the reroute. No endpoint went below zero, so the
route session ran no repair round, and the ECO keeps these thin
margins.

Sign-off of run eco1-a's database
---------------------------------

``signoff run signoff/racc_eco1.toml --record -j 6`` ran from the
project's root on run eco1-a's final database, with the patched testbench
on the patched RTL and the ECO's netlist, and ended in 58 minutes:

::

    PASS  frozen       6 of 6 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 1014 s
    PASS  mutants      2 of 2 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 2909 s
    PASS  lvs          7 of 7 items passed, 497 s
    SIGNOFF PASS racc_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check was not applicable because the run wrote its 23 figures
to ``runs/signoff.csv``, which the release run then compares with. The
figures of the check items:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - frozen, goals
     - ports, placement, pins, pin order and outline unchanged; 350 cells
       added (goal at most 560), 0 moved, 0 resized, 2 removed (the tie
       cells under ``frozen.except``), 19,198 nets rerouted (at most 44,000)
   * - equiv
     - 492 of 492 outputs and 9,588 of 9,588 registers' next states equal
       to the reference netlist, with ``scan_en`` at 0
   * - bench, gatesim
     - the twelve runs of the patched testbench on the RTL, and on the
       reference and final netlists from three random starts and all ones;
       the workload 9,249 cycles against 9,249 in the reference
   * - coverage
     - 515 of 517 lines and 184 of 185 branches
   * - mutants
     - 30 of 30 and 19 of 20 (survivor 109, the lane drain stage valid
       reset of release 1.0, argued in the verification plan)
   * - slack
     - setup +0.77 ps at SS (``s_axi_awvalid`` to the clock gate enable of
       ``g_modulus[11]``), hold +10.5 ps at SS and +2.42 ps at FF
       (``counting`` into the scan input of the first counter flop)
   * - clocks
     - every port register within 27.4 ps (``clk``) and 39.1 ps
       (``cfg_clk``) of the mean, clock slew at most 54.8 ps at TT
   * - drc, lvs
     - 0 markers outside the stock rules on 287 of the 1,431 windows; 0
       shorts and 0 opens of 42,464 nets

Our own checks on the same database
-----------------------------------

Each was made with the targets of ``flow/eco1/release.mk`` pointed at
this sign-off folder:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-top``
     - PASS, all 36 chains shifted, the longest (31) 646 flops
   * - ``check-floorplan-top``
     - PASS; chains 0 to 31 hold 229 to 263 top ``clk`` flops and chains
       32 to 35 hold 539, 535, 536 and 535 ``cfg_clk`` flops
   * - ``check-vt``
     - PASS, 0% SLVT at the top
   * - ``check-xprop`` on the patched RTL
     - PASS
   * - ``flat-timing``
     - PASS; setup +0.8 ps at SS, hold +10.5 ps at SS and +2.4 ps at FF
       in both modes
   * - ``clock-flat``
     - PASS; ``clk`` 510.3 to 574.8 ps over 19,699 sinks (skew 64.5 ps),
       ``cfg_clk`` 502.9 to 573.0 ps (skew 70.1 ps), lane pins 349.5 to
       357.6 ps
   * - ``check-views``
     - PASS at SS, TT and FF, 0 of 1,324 ports outside the margin
   * - ``worst-paths``
     - clock points at SS 530.0 ps (``clk``) and 546.7 ps (``cfg_clk``),
       against 530.3 and 544.5 ps in release 1.0

Mutants of the new logic
------------------------

The sign-off draw of ``racc_eco1`` put no mutant into the ECO's logic,
since the draw depends on each expression's text and the rest of the RTL
is unchanged. ``signoff/racc_eco1_new_logic.toml`` is a review
configuration that keeps every module the ECO leaves unchanged free of
mutants, so that the draw falls on the sequencer, the register file and
the top's own logic. It was run with ``--only mutants``, with the default
draw and with ``--seed 1``. Both pass the bars (27 of 30 and 19 of 20,
then 27 of 30 and 20 of 20).

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - result
   * - default
     - 1
     - the clock gate enable of counter byte 3 inverted
     - caught by ``drain_hazard``
   * - default
     - 5
     - the CYCLES index in the read map changed
     - caught by ``drain_hazard``
   * - default
     - 105
     - the stop at 0xFFFF_FFFF removed (``&cycle_count`` stuck at 0)
     - survives the testbench, which no group brings near the top;
       ``make check-cycles-top`` now fails on that RTL
       (``tests/faults/cycles_top_no_stop.sed``, in CI through
       ``check-cycles-top-fault``)
   * - default
     - 2
     - ``lane_scan_out_q[13]`` stuck at 1 (release 1.0 logic)
     - survives: the testbench does not judge ``scan_out`` in functional
       mode; scan shift is checked on the netlist
   * - default
     - 18
     - ``cfg_clk`` inverted at the clock gate of one MOD_Q byte
       (release 1.0 logic)
     - survives: the byte loads half a ``cfg_clk`` cycle later, which no
       read in a simulation without delays can see
   * - default, seed 1
     - 25, 15
     - a bit of the MOD_QINV table stuck at 0 in the limb select
       (release 1.0 logic)
     - survive: no testbench group has more than two limbs, so table
       entries 2 to 31 reach the datapath in no run
   * - seed 1
     - 1
     - ``state == IDLE`` stuck at 1 in ``group_start`` (release 1.0 logic)
     - survives, as mutant 7 of release 1.0's seed 1 draw, argued in the
       verification plan
   * - seed 1
     - 12
     - ``scan_en`` stuck at 0 at the pin of ``u_lane1`` (release 1.0 logic)
     - survives: the testbench holds ``scan_en`` at 0

The five survivors in release 1.0's logic other than mutant 1 of seed 1
(2, 18 and 25 of the default draw, 12 and 15 of seed 1) are new findings
of this draw, which puts fifty mutants into three modules. They are
listed as weaknesses of the testbench and have no better test yet.
