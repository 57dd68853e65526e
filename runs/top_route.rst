Top routing, run top-r1
=======================

The first routed top came from commit cad909a: scan swapped and stitched
(chains 32 to 34 on ``clk``, 35 on ``cfg_clk``), the drain in a 21 um south
band, clock gates moved to the centre of their registers, the trunk and
H-tree to the lanes with a tree for each band balanced to the lane
registers, shift-mode hold repair, and the M8/M9 grid. The lanes came in as
the views of the routed lane (run lane-r5), written one corner a session.

Global route had no overflow, and repair at both corners left setup at
-66.4 ps on eight operand clock-gate enables and hold at +3.1 ps::

    Layer   Resource   Demand   Usage (%)   Overflow
    M6        860734   160839     18.69%           0
    M7        855530    49327      5.77%           0
    Total    7629650  1301345     17.06%           0

Detailed routing took 41 minutes on 4 threads and ended clean (2,343, 85,
6, 6 and 0 violations over five iterations). The flow's own timing of the
routed database, one corner a session, was far from global route::

    func SS   setup -187.6 ps (TNS -5,576)   hold -74.3 ps
    func FF   setup  +17.8 ps               hold -66.3 ps
    max slew  468 ps against 320 ps, on operand-distribution and drain nets

Three causes were found. The worst setup paths were the lane scan ports in
functional mode: ``scan_out[5]`` from lane 1 crossed about 450 um from
column 0 to the east edge and took 420 ps of wire, against the 565 ps that
a 40% port budget leaves inside the block. The clock nets that the trunk
and delay-chain scripts created had the names of their driving buffers, and
the SPEF reader dropped the wire of each such net, so the clock arrivals of
this report (lane pins at 184 ps at SS, against 363 ps estimated after the
tree) could not be trusted, nor could the hold figures that rest on them.
The slew misses came from nets that global route estimated shorter than
detailed routing laid them, which no stage after global route repaired.

Fixes: a register of the top at each end of every lane chain, placed beside
its port in the east band (``lane_scan_in`` and ``lane_scan_out_q``, see
the scan section of the plan), the created clock nets renamed ``clknet_*``,
and a routed ECO stage (``make top-eco``) that repairs slew, setup and hold
on extracted parasitics at both corners and routes the change
incrementally.

Two tries of the port registers stopped after the tree (run top-r2). Left
where the global placer put them, between port and lane, they widened the
north and south band trees, and the north band's registers came out 80 ps
later (mean 605 ps at SS against 522 ps). Moved alone into the east band,
they still missed setup by up to 285 ps, because the timing-driven global
placer had already buffered their port wires where the registers first
stood, so each port wire ran to the middle of the die and back. The
registers and those repeaters are now moved together after global
placement, and the east band has a clock tree of its own.


Run top-r3
----------

Commit 8d3ed6a took the top from synthesis to GDS with the port registers
in the east band, no adder map, and the clock on M6 and M7. The beat
counter's carry no longer binds: setup after the tree was +10 ps at SS and
hold +4 ps. Global route had no overflow (M6 14.6%, M7 4.0%), but its
parasitics put the bands 40 to 100 ps apart again, and hold repair at
global route took 33 minutes and 3,520 buffers (4,267 more went in after
the tree). Detailed routing took 23 minutes on 8 threads and ended clean
(17,192, 2,970, 2,386, 70, 4, 4 and 0 violations).

The whole sign-off run on the routed top failed six checks::

    FAIL  structure    constant outputs s_axi_bresp[0], s_axi_rresp[0],
                       s_axi_rdata[29], s_axi_rdata[31]; unread inputs
                       s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:28]
    FAIL  electrical   slew/func/SS: 308 pins over; worst u_operand_dist/_15416_/A
                       0.4767 ns (at most 0.32); port_buffers: scan_in[32]
    FAIL  slack        setup/func/SS: -0.04985 ns, s_axi_araddr[5] to
                       u_regfile/s_axi_rdata[11]; 24 of 20428 endpoints miss
                       hold/func/SS: -0.10159 ns, op_data[656] to
                       u_operand_dist/g_entry[7].port_bits[68]; 694 endpoints
                       hold/func/FF: -0.091319 ns; 747 endpoints
    FAIL  clocks       port_skew/func/SS/clk: 0.16632 ns (at most 0.04705),
                       1631 of 1676 port registers over; slew/func/TT: 451.16 ps
                       (at most 60) at u_operand_dist/g_partition[6].residues[31]/CLK
    FAIL  ir           drop/VDD: 4.0636 % (at most 2.5), 28.4 mV at u_lane0
    FAIL  record       the top's figures are not in runs/signoff.csv

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
crossings, placement, macros, grid, routing, power, drc (stock rules only,
287 of 1,431 windows), lvs, corners, parasitics, sdc, constrained,
exceptions, levels and goals passed, 24 checks in 43 minutes on 6 cores. The structure items
are the register map's own (bits 1:0 of the address ignored, no field
above bit 27 or at read bits 29 and 31, responses OKAY or SLVERR) and are
now listed under ``[[allow]]`` with those reasons. Run again on the same
layout with those entries and every miss in ``signoff/pending``, the
command gives SIGNOFF OPEN with 25 checks passed
(``top_signoff_r3_open.txt``).

Diagnosis. The clock arrivals moved at every stage: the bands, balanced to
within 10 ps on placement estimates after the tree, came apart at global
route and again after detailed routing. At SS the mean register arrival is
572 ps, the north band's port registers sit at about 740 ps, and the
operand inputs, whose hold budget counts from the mean, then miss hold by
up to 102 ps. The same spread fails port skew on nearly every port
register. One register of the operand distribution sits far from its leaf
behind a repair buffer, so its clock pin slews at 451 ps, which also fails
its minimum pulse width. No stage after global route repairs slew, which
leaves 308 signal pins over the 320 ps limit. The IR drop peaks inside the
lanes: each lane draws 53.2 mW in its own run (SRAM power from the fakeram
view, an estimate), about twice what the plan's drop estimate assumed.

Our own checks on this run, each on the routed netlists and the sign-off
parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all 36 chains (``make check-scan-top``)
     - pass, 21,530 flops, lane chains of 383, top chains of 2,380 to 2,381
       and 2,132, 146 s
   * - four-state reset simulation (``make check-xprop``)
     - pass
   * - SLVT share (``make check-vt``)
     - pass, 0% (the top is LVT only)
   * - flat timing, SS and FF, both modes (``make flat-timing``)
     - fail: setup -166.6 ps at SS from ``u_sequencer/mod_qinv[26]`` into
       lane 6, -49.8 ps into the AXI read data; hold -101.0 ps at SS and
       -71.2 ps at FF on the operand port registers, -6.5 ps at FF into
       lane 2's reset register
   * - flat clock tree (``make clock-flat``)
     - fail: ``clk`` insertion 452 to 769 ps at SS over 19,462 sinks (mean
       568 ps, skew 316 ps), 364 to 389 ps from the pin to the lane clock
       pins, lane tree 162 to 207 ps behind its pin; ``cfg_clk`` registers
       508 to 586 ps (mean 573 ps)

Flat timing finds a setup miss that the sign-off run, which times the
lanes by their Liberty views, reads much smaller: the modulus broadcast
from the sequencer in the west band to lane 6 in the east column (-166.6
ps flat). The modulus registers change only one cycle after the limb index
moves, with nothing of the next limb in flight, but no multicycle path is
declared for them, so the miss stands.


Run top-r4
----------

Three fixes for the items of run top-r3 that were plain faults went into
the flow after commit 8d3ed6a: a buffer beside each scan port of the top's
own chains (``port_buffers``), two repeaters on the east band's tap net,
which one BUFx8 drove over about 420 um (451 ps of slew at global route),
and a twin of the leaf buffer beside each of the 45 registers that the tree
builder left more than 70 um from their leaf (the 465 ps clock pin). The
run went from synthesis through global route and stopped at the flow's
own gate after global route::

    after the tree, SS       setup -3.2 ps     hold +10.6 ps
    global route, repaired   setup -171.8 ps   hold -8.0 ps
    max slew                 no clock pin over the limit; 13 signal pins,
                             worst 406 ps at wire11414/A

The setup figure that stopped it is a scan hop into
``u_drain/g_lane[4].g_output[0].output_slice[49]/SI``, which the flow
times at the functional period because it leaves ``scan_en`` free; sign-off
times that hop only in shift mode. The real misses were -49.7 ps from the
port register into ``u_lane1/scan_in[0]`` and -22.6 ps in the index
generator. Hold repair took 6,528 buffers at global route on top of 4,341
after the tree, more than in run top-r3, for the same reason as there:
the bands move apart between the tree and global route. The clock fixes
did what they were for, but the run was not routed, and the drift of the
bands remains the first thing to solve.

What comes next
---------------

The drift of the bands decides most of what is open at the top. The
balance script measures the bands on placement estimates after the tree,
and every later stage moves them again: the north band, whose registers
hang behind clock gates two tree levels deep and up to 260 um from the
band root, moved most. Measured band by band on run top-r3 (mean clock arrival at SS,
without derates, by a scratch session on the tree's database with
placement estimates and on the final database with its extracted SPEF):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - after the tree (estimate)
     - routed (extracted)
   * - west band
     - 58
     - 564 ps
     - 562 ps
   * - south band
     - 3,800
     - 567 ps
     - 518 ps
   * - north band
     - 3,284
     - 598 ps (518 to 663)
     - 718 ps (646 to 807)
   * - east band
     - 64
     - 569 ps
     - 524 ps
   * - lane clock pins
     - 8
     - 390 ps
     - 397 ps
   * - ``cfg_clk`` registers
     - 2,132
     - 588 ps
     - 621 ps

The trunk and the west band keep their estimate, the south and east bands
come out 45 to 50 ps early, and the north band 120 ps late. The north
band's clock wires share M6 with the operand crossbar there, which is a
likely cause to check first. The next step is to balance once more on
global-route parasitics, before hold repair, and to find why the north
band's routed clock differs so much from its estimate.
