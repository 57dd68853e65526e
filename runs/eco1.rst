Release 1.1 ECO, run eco1-a
===========================

Run eco1-a is the first pass of the release 1.1 ECO (CYCLES at 0x014) on
release 1.0's final top, made on 2026-12-27 in a scratch copy of the
repository whose build folder held release 1.0's databases (run c2) and
the ECO's own stages: ``make eco1-tree eco1-synth``, then ``eco1-place``,
``eco1-route`` and ``eco1-final`` with the scripts of ``flow/eco1/`` at
4 threads. The ECO script went through five placement tries and four
routes before this result; only the last of each is recorded here. The
run is not a release run, it was not made from a clean checkout, and the
figures below are the stages' own and those of two sign-off checks.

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

Checks made
-----------

- ``signoff run signoff/racc_eco1.toml --only equiv,frozen`` on the final
  database: equiv passes (492 of 492 outputs, 9,588 of 9,588 registers
  against the reference netlist), frozen passes with ``cells_added`` 350
  against a goal of at most 560 (twice the ECO's estimate of 280
  cells, given in ``racc_eco1.toml``), ``cells_moved`` 0, ``cells_removed`` 2 (the tie
  cells), ``nets_rerouted`` 19,198.
- ``signoff run signoff/racc_eco1.toml --only placement,routing,antenna``
  on the final database: placement 4 of 4 and routing 6 of 6 items pass.
- a run of the timing group of ``racc_eco1`` on the final database, still
  running when this record was written, had passed electrical (13 of 13
  items), parasitics (3 of 3) and slack (30 of 30); its clock, constraint
  and exception checks had not ended.
- ``check_scan`` on the ECO'd top: PASS, 36 chains, the longest 646 flops.

Not run to an end: the whole sign-off command on ``racc_eco1`` (bench,
gate-level runs and mutants on the patched testbench, timing, DRC, LVS
and the rest), flat timing, the flat clock tree, the view check, the four-state
reset check, the SLVT share and the floorplan and scan targets on the
ECO'd top, the hand-off views, and ``make signoff`` for the three
levels. Release 1.1 is therefore not signed off.
