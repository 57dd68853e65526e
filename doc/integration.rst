Integration notes
=================

``racc`` is the rotation accumulator of one compute cluster. It is a hard
block of 476 x 238 um on ASAP7, routed on M1 to M7 with its supply on M8
and M9, and it holds eight hardened ``racc_lane`` partitions. It takes
operands from the key-switch units on its north edge and hands finished
sums to ModDown on its south edge. Software reaches it over AXI4-Lite on
the west edge. Port behaviour and registers are specified in
``doc/interface.rst``, and the floorplan and clocking are derived in
``doc/plan.rst``. The block is not signed off yet, and the figures below
marked as estimates rest on the plan.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - ports
     - width
     - edge
     - clock
     - budget outside the block
   * - ``op_valid``, ``op_data``
     - 1, 690
     - north
     - ``clk``
     - 420 ps input delay
   * - ``op_ready``
     - 1
     - north
     - ``clk``
     - 420 ps output delay
   * - ``dr_valid``, ``dr_data``
     - 1, 448
     - south
     - ``clk``
     - 375 ps output delay
   * - ``dr_ready``
     - 1
     - south
     - ``clk``
     - 375 ps input delay
   * - ``s_axi_*``, ``cfg_irq``
     - 12-bit address, 32-bit data
     - west
     - ``cfg_clk``
     - 940 ps in and out
   * - ``rst_n``, ``cfg_rst_n``
     - 1 each
     - west, south end
     - asynchronous
     - 941 ps to the first synchronizer stage
   * - ``clk``, ``cfg_clk``
     - 1 each
     - southwest corner
     -
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 36, 36
     - east
     - ``clk`` (chain 35 on ``cfg_clk``)
     - 40% of the period, in both modes

``op_data`` enters in natural order from the west, input lane l (bits
84l+83:84l) above lane column l / 2. ``op_valid``, ``op_ready`` and the
limb and address tags are at the west end of the north edge. ``dr_data``
leaves in the same order along the south edge, with ``dr_valid`` and
``dr_ready`` at its west end. Exact pin positions are in the LEF view.

No combinational path runs from an input to an output. Outputs come from
registers, except ``dr_valid`` and ``dr_data``, which select between two
output registers under a registered select (``doc/interface.rst`` gives
the details). The budgets assume a ``BUFx4_ASAP7_75t_L``
driving each input and 5 fF on each output.

Clocks
------

``clk`` (941 ps) and ``cfg_clk`` (1,882 ps) must come from the same
generator, with ``cfg_clk`` divided by two from ``clk``. Each rising edge
of ``cfg_clk`` must reach its pin 0 to 20 ps after a rising edge of
``clk`` reaches its own. Either phase of the divider is allowed. All
paths between the two clocks are timed as synchronous paths, so a larger
offset or a separate source is not allowed. In shift mode both pins
carry the 100 MHz shift clock.

Port budgets count from the mean clock arrival at the block's port
registers of each interface, not from the clock pin. Inside the block the
tree is planned to reach the lane registers in at most 550 ps (top tree at
most 300 ps to the lane pins, lane tree at most 250 ps), and every top
register,
including the port registers and the whole ``cfg_clk`` tree, is balanced
to that point. The cluster's tree must therefore deliver the key-switch,
ModDown and AXI master registers at the same time as our port registers.
The planned figure is about 500 to 550 ps after the ``clk`` pin (an
estimate). The Liberty view will carry the measured one. Seen from the
pins, ``clk`` insertion is held to 595 ps at every sink, with at most
100 ps of skew inside the block.

Resets
------

``rst_n`` (``clk`` domain) and ``cfg_rst_n`` (``cfg_clk`` domain) are
active low and may be asserted and released asynchronously, in any order.
Each must be held low for at least 4 ``cfg_clk`` cycles (8 ``clk``
cycles). What each does alone is given in ``doc/interface.rst`` (Clocks
and resets). In short, ``rst_n`` alone loses a running group but keeps the
registers, and ``cfg_rst_n`` alone resets the registers and aborts the
group. ``op_ready`` rises no earlier than 4 ``clk`` cycles after the
synchronizer sees ``rst_n`` high.

After an abort by ``cfg_rst_n`` alone, no further operand beat is
accepted and no further drain read is issued. Beats already read from the
lanes are still delivered on ``dr_data`` under the normal handshake. The
key-switch units and ModDown are then part-way through the old group, and
nothing on the data ports marks where it ended. Both must be flushed or
reset before the next START, because the drain carries no tag and an
unflushed stream stays misaligned.

Software
--------

The unit scatters. Source position k of a pass with table entry g goes to
dest(k) = (k * g + (g - 1) / 2) mod 8192, which applies X to X^e with
e = g^-1 mod 16384. For a rotation with Galois element e, software writes
g = e^-1 mod 16384 (for e = 5 that is 3277, 0xCCD).

The plaintext is multiplied before the rotation. The ``pt`` residue sent
at source position k of rotation r must be the diagonal value of the
destination, in Montgomery form, pt[k] = d_r[dest(k)] * 2^28 mod q.
Software permutes each diagonal this way when it encodes it.

A group is programmed as follows.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - value
   * - 1
     - write MOD_Q[i] (0x100 + 8i) and MOD_QINV[i] (0x104 + 8i), i = 0 to
       L - 1
     - q and q' = -q^-1 mod 2^28 of limb i
   * - 2
     - write GALOIS[r] (0x200 + 4r), r = 0 to R - 1
     - e_r^-1 mod 16384
   * - 3
     - write GROUP (0x010)
     - ROTATIONS_M1 in bits 3:0, LIMBS_M1 in bits 12:8, FIRST_LIMB_TAG in
       bits 23:16
   * - 4
     - write IRQ_ENABLE (0x00C)
     - DONE (bit 1) and any error bits wanted on ``cfg_irq``
   * - 5
     - write CTRL (0x004)
     - 1 (START). A SLVERR response means ``rst_n`` was in reset. An OKAY
       response with STATUS.START_ERR set means a group was still running.
   * - 6
     - stream the operands and take the drain
     -
   * - 7
     - wait for STATUS.DONE (0x008, bit 1) or ``cfg_irq``
     -
   * - 8
     - read STATUS, then write 1 to every set bit to clear it
     - ADDR_TAG_ERR, LIMB_TAG_ERR and PARITY_ERR report a bad stream or a
       bad word

For example, a group of eight rotations (Galois elements 5^1 to 5^8) over
two limbs, the first tagged 0x10, writes GROUP = 0x0010_0107. A 28-bit
limb with q = 0x0FFF_0001 takes q' = 0x0FFE_FFFF. The tables cannot be
changed while BUSY is set, and such a write is answered with SLVERR.

Supply
------

VDD and VSS enter as pad-sized pins of 16 x 16 um on M9, at a pitch of
50 um for each rail, with the VSS pins offset by 25 um from the VDD pins.
The chip grid must feed all of them. The block's IR drop is
analysed with these pins as the feed points and is held to 2.5% in the
top grid and 0.5% inside a lane. The chip's drop above M9 is not part
of that figure. The plan estimates about 215 mW for the block at the
sustained workload, of which 115 mW comes from the 64 SRAMs at 1.8 mW
each.

Hand-off views
--------------

The Makefile will build these views from a clean checkout. None has been
built yet.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS
     - routed layout with both levels
     - to be built
   * - LEF
     - outline, pins and obstructions
     - to be built
   * - Liberty
     - timing model at the slow, fast and typical corners
     - to be built
   * - netlist
     - final Verilog netlist
     - to be built
   * - SPEF
     - extracted parasitics
     - to be built
   * - SDC
     - constraints for the func and shift modes
     - to be built

The SRAM model inside each lane is abstract and has a typical view only,
so any timing figure in these views that passes through an SRAM is an
estimate.
