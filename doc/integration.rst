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

``make handoff`` builds the views of both levels from their final
databases, into ``build/handoff/racc`` and ``build/handoff/racc_lane``.
Stages are redone when the content of their inputs changes. The layout,
netlist and parasitics are the final stage's own files, and the views and
constraints are written from the final database by the targets below.
``HANDOFF_TOP_FINAL``, ``HANDOFF_LANE_FINAL`` and ``HANDOFF_LANE_VIEWS``
point the target at other inputs, such as the final folder of an earlier
run. From run top-r3 with the lane's final views, on two threads, ``make
handoff`` took 4.5 minutes, ``make check-views`` 5 and ``make
check-views-fault`` 1.5.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``racc.gds``
     - routed layout with the eight lane layouts inside
     - ``make top-final``, copied by ``make handoff``
   * - ``racc.lef``
     - outline, signal pins on M4 and M5, VDD and VSS on the M9 straps,
       obstructions on every layer the block uses
     - ``make handoff``
   * - ``racc_slow.lib``, ``racc_typical.lib``, ``racc_fast.lib``
     - timing model at SS, TT and FF
     - ``make handoff``
   * - ``racc.v``
     - gate-level netlist, lanes as ``racc_lane`` instances
     - ``make top-final``, copied by ``make handoff``
   * - ``racc_slow.spef``, ``racc_typical.spef``, ``racc_fast.spef``
     - parasitics of the top, lanes excluded
     - ``make top-final``, copied by ``make handoff``
   * - ``racc_func.sdc``, ``racc_shift.sdc``
     - constraints of each mode as sign-off reads them
     - ``make handoff``
   * - ``racc_lane.gds``, ``racc_lane.v``, ``racc_lane_*.spef``
     - layout, netlist and parasitics of one lane
     - ``make lane-final``, copied by ``make handoff``
   * - ``racc_lane.lef``, ``racc_lane_*.lib``
     - abstract and timing model of one lane, as the top uses them
     - ``make lane-views``, copied by ``make handoff``
   * - ``racc_lane_func.sdc``, ``racc_lane_shift.sdc``
     - constraints of each mode of the lane
     - ``make handoff``
   * - ``SHA256SUMS``
     - checksums of the files beside it
     - ``make handoff``

Each Liberty view is written in a session of its own, with the kit's
libraries and the lanes' views of that corner only, the final SPEF and the
functional SDC. Clocks are propagated, so every arc counts from the
``clk`` or ``cfg_clk`` pin and includes the clock tree, and the clock pins
carry the tree's shortest and longest insertion. The views leave out what
the chip supplies itself. The SDC drops the port driver when ``TOP_VIEWS``
is set, the 0 to 20 ps offset of ``cfg_clk`` is set to zero, and the model
holds no derate or clock uncertainty. ``scan_en`` is held at 0, so it has
no arc, and neither have the address and data bits that the register map
ignores.

The ASAP7 platform has one set of extraction rules with a single process
corner, and the flow extracts once, as the stock final report does. The
three SPEF files of a level are therefore the same nominal extraction under
each corner's name. Parasitics at minimum and maximum RC are not available,
which stays open.

The SDC files are written from the final database with the mode's own
SDC, which places each port budget at the register nearest the mean clock
arrival. They are resolved at SS. Sign-off picks that register at every
corner, so at TT and FF it can name another one (run top-r3:
``u_reset/lane_rst_n[0]`` for ``clk`` at SS, ``u_sequencer/mod_q[0]`` at
TT, ``lane_scan_in[0]`` at FF).

A Liberty arc holds one clock-to-output delay, the late path's. Where an
earlier path reaches the same port, the view cannot show it. In run top-r3
``dr_data`` changes up to 205 ps (SS) earlier than its view says, because
the late path starts at the registered output select and the early one at
a data register behind the select. Hold at the registers that take our
outputs must therefore be checked flat, with the netlists and SPEF, or
against the port budgets of the plan.

The SRAM model inside each lane is abstract and has a typical view only,
so any timing figure in these views that passes through an SRAM is an
estimate.

View check
~~~~~~~~~~

``make check-views`` reads ``racc.lef`` and each corner's Liberty into
OpenROAD under a small wrapper that instantiates ``racc``, as the chip
netlist would. Every pin must lie on the edge that the plan's pin table
gives (Top floorplan, Routing and pins) and on the layer that the pin
script uses for that edge, VDD and VSS must be on M9, and every pin layer
must carry an obstruction. The check then times every port in the view
and in the flat layout, both netlists with their SPEF in OpenSTA, under the
same conditions: both clocks propagated from their pins, each port against
``clk`` with no external delay, no input slew, 5 fF on each output, no
derate or uncertainty, and ``scan_en`` at 0. It compares setup and hold at
each input and the late clock-to-output at each output. The margin is 5 ps
at every corner.

The view comes from the same timer and the same parasitics as the flat
figures, so setup and hold should agree exactly. A clock-to-output differs
by the part of the last wire to the pin that the view leaves out, which is
under 1 ps where the driver stands near its pin. The margin is kept below
the 8 ps hold uncertainty, so an error that passes stays within it, and
far below the errors that views are known for, 25 ps with the port driver
counted into every arc and over 100 ps with another corner's
clock-to-output. ``make check-views-fault`` runs the check at SS on a copy of the views with ``op_ready`` moved to the
south edge and the setup arcs of ``op_valid`` 50 ps late, and passes only
when the check reports both. The check covers the top's views. The lane's
views are the ones the top was built and timed with, and they are not
compared with the lane's flat figures here. The check judges the edge and
layer of each pin, not its place along the edge. In run top-r3 the
``dr_data`` bits of lanes 2 and 3 lie above column 2 and those of lanes 4
and 5 above column 1, because the pin script places each lane's bits by
the column that holds that partition, while the plan's table puts lane l
below column l / 2.

On run top-r3 the pins and layers pass, and the check fails on the
clock-to-output of five ports (six at FF):

.. list-table::
   :header-rows: 1

   * - corner
     - setup and hold, largest difference
     - clock-to-output, largest difference
     - ports over 5 ps
     - earliest clock-to-output below the view
   * - SS
     - 0.0 ps
     - -22.9 ps (``scan_out[33]``)
     - 5
     - 205.5 ps (``dr_data[1]``)
   * - TT
     - 0.0 ps
     - -23.1 ps (``scan_out[33]``)
     - 5
     - 168.0 ps (``dr_data[1]``)
   * - FF
     - 0.0 ps
     - -23.2 ps (``scan_out[33]``)
     - 6
     - 148.0 ps (``dr_data[1]``)

The ports are ``scan_out[32]`` to ``scan_out[35]`` and
``s_axi_rdata[26]``, and ``s_axi_rresp[1]`` at FF. Each is driven over a
long wire to its pin (112 ps of wire delay and 356 ps of slew at
``scan_out[33]`` at SS), and the view gives 7 to 23 ps less than the flat
layout because ``write_timing_model`` leaves part of that last wire out of
the arc. The view is then optimistic for setup at the chip. At SS 492 of
the 524 outputs agree within 1 ps. A driver beside each of the five pins
should bring them within the margin, since the view keeps every wire but
the last.
