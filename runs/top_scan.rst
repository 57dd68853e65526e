Top scan chains, run top-p4
===========================

Up to run top-r4 the top's own flops had four chains of their own: the
7,142 ``clk`` flops on chains 32 to 34 (2,380, 2,381 and 2,381) and the
``cfg_clk`` flops on chain 35 (2,132 then). Each lane chain held 383 flops,
381 in the lane and a port register of the top at each end. A pattern
shifts for as long as the longest chain, so every pattern took 2,381 shift
cycles where about 600 would do.

The stitcher now shares the ``clk`` flops out over the 32 lane chains and
gives the ``cfg_clk`` flops chains 32 to 35, so no chain mixes the two
clocks. As before, every chain stays on rising edges of one clock and no
lockup latch is used. Each lane chain starts on the free ``clk`` flop
nearest its ``scan_in`` port, which keeps the port path at most 161 um,
then hops out to its piece of the ring of bands and comes back to
``lane_scan_in[k]``. The pieces are equal runs of the ring with the flops
behind one clock gate kept together, and the piece farthest from the ports
is given its chain first. Groups are now ordered by their centre and their
flops nearest first, which cut the wire among the ``cfg_clk`` flops by
about a third. Putting the top flops after ``lane_scan_out_q[k]`` was tried
as well, on the placement of an earlier build from commit c8c347d. It saved
40 um in all, since both port registers stand beside the port pair, and it
would have made ``scan_out[k]`` show a top flop in functional mode, so
every chain takes its top flops before the lane. The scan ports keep 40%
of the period in both modes, and the ports of chains 32 to 35 now count
from ``cfg_clk`` in both SDC files.

Run top-p4 built the top from commit 5f48051 through global placement on 2
threads. The stitch runs after global placement and leaves the placement
alone, so the figures before come from the previous stitcher, run in a
scratch session on the same placed database with its top chains first
taken apart::

    [INFO FLW-0950] stitched the top flops into the scan chains (chain:top flops): 0:223 1:223 2:223 3:223 4:223 5:224 6:223 7:223 8:223 9:223 10:224 11:223 12:223 13:223 14:223 15:224 16:223 17:224 18:223 19:223 20:223 21:223 22:223 23:224 24:223 25:223 26:223 27:223 28:224 29:223 30:223 31:223 32:536 33:535 34:535 35:536
    [INFO FLW-0948] top scan hops between ports, top flops and lane port registers: 69346 um, longest from a port of a lane chain 161 um

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - longest chain, and shift cycles a pattern
     - 2,381
     - 607
   * - lane chains
     - 32 of 383
     - 26 of 606, 6 of 607
   * - top chains
     - 2,380, 2,381, 2,381 (``clk``), 2,142 (``cfg_clk``)
     - 536, 535, 535, 536 (``cfg_clk``)
   * - scan hops, sum of Manhattan lengths over the 36 chains
     - 83,117 um
     - 89,444 um
   * - flop to flop hops over 300 um
     - 0
     - 39, longest 551 um
   * - longest hop from a ``scan_in`` port to a ``clk`` flop
     - 540 um (chain 34)
     - 161 um (chain 25)

The hop sums run from port to port through every top flop, port register
and lane scan pin, with the lanes themselves left out. They were measured
between cell centres by a scratch script that walks each chain back from
its ``scan_out`` port. The lanes' own hops to and from their port
registers, 20,393 um, are in both sums, and the stitcher's own figure
leaves them out. The wire added is mostly in the trips out to each
chain's piece and back, 64 register hops of up to 551 um, less what the
new order saves among the ``cfg_clk`` flops.

.. list-table::
   :header-rows: 1

   * - lane
     - chain 4p
     - 4p+1
     - 4p+2
     - 4p+3
   * - 0
     - 606
     - 606
     - 606
     - 606
   * - 1
     - 606
     - 607
     - 606
     - 606
   * - 2
     - 606
     - 606
     - 607
     - 606
   * - 3
     - 606
     - 606
     - 606
     - 607
   * - 4
     - 606
     - 607
     - 606
     - 606
   * - 5
     - 606
     - 606
     - 606
     - 607
   * - 6
     - 606
     - 606
     - 606
     - 606
   * - 7
     - 607
     - 606
     - 606
     - 606

Chains 32 to 35 hold 536, 535, 535 and 536 flops.

``make check-scan-top SCAN_TOP_DB=.../3_3_place_gp.odb`` traced and shifted
every chain of the placed top with the routed lane netlist::

    \u_reset/u_cfg_sync/first_stage$_DFF_P_: chain 32, stage 535 of 536, followed by \u_reset/u_cfg_sync/sync_out$_DFF_P_
    \u_reset/u_clk_sync/first_stage$_DFF_P_: chain 17, stage 207 of 607, followed by \u_reset/u_clk_sync/sync_out$_DFF_P_
    racc: 21540 flops, 21540 on 36 chains, 11310 scan enable pins checked
    longest chain: 5 with 607 flops, 607 shift cycles a pattern
    check_scan: PASS

``make check-scan-top-fault`` passed on the same database, since the check
failed with chain 23 cut where it enters lane 5::

    FAIL chain 23: scan_out[23] traces back through 382 flops to constant 0, not to scan_in[23]
    FAIL 225 flops on no chain, for example \lane_scan_in[23]$_DFF_P_ (SDFHx1), ...
    FAIL chain 23: shift simulation does not match the traced chain
    check-scan-top-fault: PASS, the check failed with the link into u_lane5 cut

Timing of the scan paths was read on both databases at SS with placement
parasitics, ideal clocks and no repair, as the flow times them with
``scan_en`` free. The worst port path went from -841 ps (``scan_in[34]``
to the drain, 540 um) to -86 ps (``scan_in[32]`` to the register file, on
``cfg_clk`` with 1,101 ps inside the block). The worst scan hop is now a
register hop of a full period, -401 ps from ``u_sequencer/mod_q[23]`` to
``lane_scan_in[26]``, unbuffered. In shift mode every scan path has at
least 4.8 ns of setup slack.

Not run: resizing, detailed placement, the clock tree, routing and
sign-off of the re-stitched top, so repair of the 64 long register hops,
shift-mode hold and port skew of the 32 new port flops are unchecked. The
port flops sit at the east ends of the south and north bands. After run
top-r3's routing the north band's clock came 120 ps late, and a north port
flop would then need hold repair at its port. Each lane chain's
``scan_in`` port now feeds two buffers, the placer's input buffer to
``lane_scan_in`` and the stitcher's buffer to the port flop.
