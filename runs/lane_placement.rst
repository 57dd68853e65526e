Lane placement, runs lane-p1 and lane-p2
========================================

The first placement of ``racc_lane`` (run lane-p1) mapped with LVT cells
only. It missed setup by 130 ps. The worst paths ended in the modular
adder's sum parity and in the last stage of the Montgomery multiplier,
where ABC had mapped the subtraction of q as a ripple carry::

    worst slack max -129.67
    tns max -5494.26
    gen_component[0].u_mod_add.sum_word[28]$_DFF_P_/D  883.85 1013.52 -129.67 (VIOLATED)
    gen_component[1].gen_multiplier.u_multiplier.product[2]$_DFF_P_/D  890.25  991.81 -101.55 (VIOLATED)

Timing repair after placement only reached -120 ps, so the cause had to go
at synthesis. Two changes were tried on the same RTL. ABC's area script
(``ABC_AREA = 1``) gave +8 ps for 20% more cell area. Adding SLVT to the
library list, with LVT first, gave +70 ps for 2% more area and 8% SLVT
cells, well under the 35% limit. We kept the SLVT mix. The lane RTL also
moved the parity of the written sum out of the add stage and gave the
multiplier's last stage a precomputed product minus q.

Run lane-p2 is the lane as it stands:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-p1
     - lane-p2
   * - setup WNS, func
     - -129.7 ps
     - +59.4 ps
   * - setup TNS, func
     - -5,494 ps
     - 0
   * - hold WNS, func (before the tree)
     - -1.9 ps
     - -4.1 ps
   * - setup WNS, shift
     -
     - +5,783 ps
   * - SLVT share
     - 0
     - 8.1% placed
   * - utilization (cells over core less SRAMs and keep-outs)
     -
     - 53.8%

The worst lane-p2 path runs from the registered modulus through its
30-load buffer tree into the m*q carry-save tree (825 ps arrival against
884 ps required). The SRAM read into the bank-mux register arrives at
348 ps, close to the plan's 345 ps estimate. The only hold misses are the
scan inputs into the first flop of chains 1 and 3, which hold repair after
the tree will take.

The outline follows from 54% starting utilization: 3,132.6 um2 of
synthesized cells need 5,801 um2 of free core, plus 2,809 um2 of SRAM and
1,512 um2 of keep-outs, over the 91.8 um core height. The lane is
112.904 x 96 um, 12.9 um wider than the plan's first estimate.

Not run: clock tree, routing, DRC and the fast corner.
