Lane sign-off, runs lane-r1 to lane-r5
======================================

The lane was taken from run lane-p2 through the clock tree, routing on M1
to M6 and GDS, and the whole sign-off command was run on it three times.
The SRAMs' clock pins were taken off the macro tree and hung on the
register tree, and the tree was estimated with M5 wire. Timing was
repaired at SS and FF after the tree.

The first run (lane-r1) failed two checks::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
          scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 0.53529 % (at most 0.5), 3.75 mV at clkbuf_2_3_0_clk_regs (46.44, 75.06)

Each chain ended on its last flop's output, which also feeds functional
logic, so the scan outputs had no buffer of their own. The drop peaked at
row ends beside the SRAMs, far from the M5 straps. The second run then
showed a 79 ps clock-pin slew at TT on one register that the tree builder
had put on a leaf 95 um away. The fixes: a buffer for every scan port at
stitching, M5 straps at half the M6 pitch, and a twin of the leaf buffer
beside any register more than 70 um from its leaf.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-r1
     - lane-r3
   * - setup slack (SS, both modes)
     - +32.6 ps
     - +26.4 ps
   * - hold slack (FF, both modes)
     - +16.5 ps
     - +14.2 ps
   * - mean clock insertion, skew
     - 181 ps, 41 ps
     - 181 ps, 36 ps
   * - static IR drop, worst rail
     - 0.535% (VSS)
     - 0.290%
   * - power (workload run)
     - 53.2 mW
     - 53.2 mW
   * - placed cells, cell area
     - 25,177, 3,445 um2
     - 25,205, 3,448 um2
   * - final utilization (cells, taps and SRAMs over the core)
     - 62.3%
     - 62.3%
   * - router violations
     - 0
     - 0
   * - checks failed
     - electrical, ir, record
     - record

Run lane-r3 passes 27 checks: function (bench, gatesim, coverage,
mutants), logic (size, equiv, rtl, structure, crossings), timing (slack,
clocks, electrical, sdc, constrained, exceptions, corners, parasitics),
layout (placement, macros, grid, routing, power, ir) and decks (drc, lvs).
The one failure is ``record``: ``runs/signoff.csv`` had no row for the
lane yet, so the run must be repeated with ``--record`` and the file
committed. Notes from the run that bound these results: paths touching
the SRAMs are estimates, because fakeram7_256x32 has a typical view only;
drc ran on 36 of the die's 120 windows, and its 15,038 markers lie in rules
that stock blocks break too; lvs takes the SRAMs as black boxes; the rtl
check rests on 20,000 random cycles for two compare points in the
multiplier (``m_sum_3[27]``).

Run lane-r4 repeated the whole run with ``--record`` on the same layout and
wrote ``runs/signoff.csv``. It passed the same 27 checks and failed only
``record``, on the pending row that had become stale. With the row removed,
run lane-r5 on the same layout gave::

    SIGNOFF PASS racc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lane is signed off at its own level. The top's ``levels`` check will
need this run again on the same GDS and RTL.

Picture: ``lane_final.png`` (run lane-r3), placed cells of the routed lane.
