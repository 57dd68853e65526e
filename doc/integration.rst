Integration notes
=================

``racc`` is the rotation accumulator of one compute cluster. It takes
operands from the key-switch units on its north edge and hands finished
sums to ModDown on its south edge, and software reaches it over AXI4-Lite
on the west edge. It is a hard block of 527.56 x 263.78 um (139,160 um2,
within the locked die area of 139,200 um2) on ASAP7. Signals are routed on
M1 to M7 and the supply grid is on M8 and M9. Inside are eight hardened
``racc_lane`` partitions in a 4 x 2 array, with 64 SRAMs between them. The
block runs at 1.063 GHz (941 ps) on ``clk``, and its register file runs on
``cfg_clk`` at half that rate.

Port behaviour and the register map are specified in the interface
specification (Rotation accumulator interface), and the floorplan and
clocking are derived in the plan (Rotation accumulator plan). These notes
describe release 1.0, commit ``fdd057c``, whose layout release 1.0.1
keeps unchanged. Its figures come from run c2,
``make signoff`` on a clean checkout of that commit with an empty build
folder, which gives SIGNOFF PASS at both levels (runs lane-c2 and top-c2)
and passes every one of our own checks. ``signoff run --release`` then
passes at each level. Pin places and views are those that run c2 built.
Figures at SS are at 0.63 V and 100 C. Figures that rest on the SRAM model
are estimates (What was not checked).

Release 1.1
-----------

Release 1.1 adds one register to ``racc``, the group cycle count CYCLES at
0x014, as a functional ECO on the routed top of release 1.0. The ports,
pins, outline, lanes, clocks, modes and hand-off views are the same as in
release 1.0, and the rest of these notes hold for the ECO'd top except
where this section says otherwise. Release 1.1 is commit ``7b9a8c2``,
signed off by release run c3: ``make signoff RELEASE=1`` on a clean
checkout of that commit gives SIGNOFF PASS with the release bars at
``racc_lane``, ``racc`` and the ECO'd top ``racc_eco1`` (run eco1-c3), and
our own checks pass on the ECO'd layout. Release run c4 repeated the
same command from an empty build folder, with the same verdicts. The
figures here are run eco1-c3's. Its databases are byte for byte those of
run eco1-a, the ECO's first pass, and of run eco1-c4 (the run records of
the release 1.1 ECO and of the release runs).

CYCLES
~~~~~~

CYCLES is read-only and resets to 0. It counts ``clk`` cycles over the
interval of the reference cycle count, from the first accepted operand beat
of a group to its last drain beat taken, both included. Software reads it
after DONE (step 7 of the table under Software) to get the cycle count of
the group that has just ended. Any read in a ``cfg_clk`` cycle after the
one in which DONE is set returns that count exactly, and the count holds
until the next START is taken up. For the sustained workload, whose
reference is 9,249 cycles, a value above 9,341 (0x0000_247D) misses the
1.01 bound.

A read during a group returns the count through a ``clk`` cycle within the
read, either the last one before the ``cfg_clk`` cycle in which the read is
performed or the first one of it, and reads that follow each other never
return a smaller value. The count stops at 0xFFFF_FFFF. A write to CYCLES
is answered OKAY and changes nothing. Note that 0x014 answered SLVERR in
release 1.0 and answers OKAY now. The interface specification (Rotation
accumulator interface, Group cycle count) gives what START, each reset and
an abort do to the count. Its release 1.1 rows come with the ECO as a patch,
which ``make eco1-tree`` applies.

Layout and timing
~~~~~~~~~~~~~~~~~

The ECO adds 350 cells, moves none and removes two, the tie cells that held
``s_axi_rdata[29]`` and ``s_axi_rdata[31]`` at 0. The counter, its four
clock gates, its clear and stop logic and its running flag are placed in
free sites beside the sequencer in the north band (x = 152.8 to 165.6 um,
y = 229.9 to 233.1 um). The read select and three new read data registers,
for ``rdata`` bits 29 to 31, are placed beside the register file's read
data registers on the west edge. Every other cell of release 1.0 stays
where it was, and 39 of the new cells are hold buffers on the new nets.
Because the router leaves spacing violations between rerouted and held
nets, the ECO routes every signal wire of the top again, and the wiring,
netlist, SPEF and timing views are new, while ``racc.lef`` of run eco1-c3
is identical to that of release 1.0.

The four counter gates drive eight flops each and hang on a new leaf
buffer, fed from the gate leaf of the north band's ``clk`` tree 10 um from
the counter. The running flag takes the leaf of the sequencer's state
registers, and the three new ``cfg_clk`` registers the clock net of the
read data register of bit 28. Every new flop lies inside the 495 to
590 ps window at SS, and the lane clock pins and lane trees read as in
release 1.0 (349.5 to 357.6 ps and 164.2 to 207.1 ps at SS). The flat
mean arrival at the top's registers moved by less than 3 ps
(539.5 ps for ``clk`` against 539.8 ps, 544.6 ps for ``cfg_clk`` against
542.4 ps, at SS). The clock points of the ECO'd top at SS are 530.0 ps
for ``clk`` and 546.7 ps for ``cfg_clk`` in functional mode (530.3 and
544.5 ps in release 1.0), 407.6 and 408.7 ps at TT and 336.4 and
327.6 ps at FF, so a cluster tree balanced to release 1.0's points is
within 2.2 ps of the ECO'd top's. Its SDC hangs the port budgets on other
registers near the mean, ``u_drain/g_lane[7].g_slot[5].entry[54]`` for
``clk`` and ``u_regfile/g_modulus[15].g_byte[2].qinv_bits[17]`` for
``cfg_clk`` at SS.

Setup and hold pass at SS and FF in both modes, with less margin than in
release 1.0, because the new loads and the reroute took most of the
setup margin (the run record of the release 1.1 ECO, What the ECO moved).
The thinnest setup path is a clock gate enable of the register file, and the
thinnest hold is the scan hop into the first counter flop at FF. No
endpoint was over after the reroute, so no repair round ran, and these
margins stand in release 1.1.

Scan chains
~~~~~~~~~~~

Two chains change. Chain 31 takes the 33 new ``clk`` flops (the running
flag and the 32 counter flops) in front of ``u_sequencer/flush_count[0]``,
as flops 52 to 84 from ``scan_in[31]``, and grows from 613 to 646 flops.
Chain 32 takes the three new ``cfg_clk`` flops, the read data registers of
bits 31, 30 and 29, in front of that of bit 28, as flops 530 to 532, and
grows from 536 to 539. In the ECO'd DEF chains 0 to 31 hold 229 to 263 top
``clk`` flops each, 7,443 ``clk`` flops in all with the 64 port registers,
and chains 32 to 35 hold 539, 535, 536 and 535 ``cfg_clk`` flops. A
pattern therefore takes 646 shift cycles (6.46 us at 100 MHz) instead of
613.

The inversion of both chains changes too. Chain 31 now passes 648
inversions and returns its bits as they went in, and chain 32 passes 539
and now returns them inverted. Pattern tools must take both from the ECO's
final netlist. In run eco1-c3 ``check_scan`` shifted all 36 chains of the
ECO'd top and passed.

Views
~~~~~

``make handoff-eco1`` writes the views of the ECO'd top from its final
database, with the lane's beside them, into ``build/handoff_eco1/racc`` and
``build/handoff_eco1/racc_lane``, and ``make handoff`` makes them too. They
are the same files as for release 1.0 (Hand-off views), written the same
way. The lane's files are those of release 1.0, with the same checksums.

On these views the view check passes at SS, TT and FF. All 1,326 signal
pins sit on their planned edge and layer, the 65 VDD and 66 VSS straps are
on M9, and none of the 1,324 timed ports differs from the flat layout by
more than 5 ps. The earliest clock-to-output lies 225.2 ps (SS), 185.4 ps
(TT) and 163.4 ps (FF) below the view, at ``dr_data[275]`` at every
corner, against 225.2, 179.8 and 157.4 ps in release 1.0, so hold at the
chip's registers must still be checked flat.

ECO figures
~~~~~~~~~~~

The cell and net counts are the sign-off frozen check's, against the goals
of ``racc_eco1``. Slack comes from the flat timing script with both levels'
netlists and parasitics, and the stage's own timing of the final database
is given beside it. The clock rows come from ``make clock-flat``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - figure
     - limit or goal
     - run eco1-c3
     - release 1.0, run c2
   * - cells added
     - at most 560
     - 350
     -
   * - cells moved
     - 0
     - 0
     -
   * - cells removed
     - at most 2
     - 2, the tie cells of ``s_axi_rdata[29]`` and ``[31]``
     -
   * - nets rerouted
     - at most 44,000
     - 19,198
     -
   * - setup slack at SS
     - at least 0 ps
     - +0.8 ps, at a ``cfg_clk`` clock gate enable of the register file
       (final stage +0.77 ps)
     - +16.5 ps
   * - setup slack at FF
     - at least 0 ps
     - +256.1 ps
     - +255.1 ps
   * - hold slack at SS, functional and shift
     - at least 0 ps
     - +10.5 ps and +10.5 ps (final stage +10.5 ps)
     - +21.5 ps and +28.5 ps
   * - hold slack at FF, functional and shift
     - at least 0 ps
     - +2.4 ps and +2.4 ps, at the scan input of the first counter flop
       (final stage +2.42 ps)
     - +10.3 ps and +5.3 ps
   * - ``clk`` insertion over all sinks, flat, SS
     - at most 595 ps
     - 510.3 to 574.8 ps over 19,699 sinks
     - 510.4 to 576.2 ps over 19,666
   * - ``clk`` skew, flat, SS
     - at most 100 ps
     - 64.5 ps
     - 65.8 ps
   * - ``cfg_clk`` insertion, flat, SS
     - at most 595 ps
     - 502.9 to 573.0 ps over 2,145 sinks
     - 502.1 to 571.7 ps over 2,142
   * - ``cfg_clk`` skew, flat, SS
     - at most 100 ps
     - 70.1 ps
     - 69.6 ps
   * - top ``clk`` registers, flat, SS
     - 495 to 590 ps
     - 7,443 at 510.3 to 574.8 ps
     - 7,410 at 510.4 to 576.2 ps
   * - ``cfg_clk`` registers, flat, SS
     - 495 to 590 ps
     - 2,145 at 502.9 to 573.0 ps
     - 2,142 at 502.1 to 571.7 ps
   * - view check at SS, TT and FF
     - 5 ps
     - pass, 0 of 1,324 ports over
     - pass, 0 of 1,324 ports over

Ports
-----

Signal pins are on M5 along the north and south edges and on M4 along the
west and east edges. The supply pins are the M9 straps (Supply). Places are
pin centres in the released LEF (``racc.lef`` of run c2), measured from the
southwest corner of the die, and the LEF holds the exact ones. On that LEF
``make check-views`` found all 1,326 signal pins on the edge that the
plan's pin table gives and on the layer that the pin script uses (View
check).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - width
     - dir
     - edge, layer
     - place (um)
   * - operand input
     - ``op_data`` input lanes 0 to 3 (bits 84l+83:84l)
     - 4 x 84
     - in
     - north, M5
     - x = 20.3 to 257.4, a quarter for each lane in lane order from the
       west
   * -
     - ``op_data`` input lanes 4 to 7
     - 4 x 84
     - in
     - north, M5
     - x = 270.1 to 507.2, likewise
   * -
     - ``op_valid``, ``op_ready``, ``op_data[689:672]`` (limb and address
       tags)
     - 1, 1, 18
     - in, out, in
     - north, M5
     - x = 258.0 to 269.5, over the channel between columns 1 and 2
   * - drain output
     - ``dr_data`` of partition p (bits 56p+55:56p)
     - 8 x 56
     - out
     - south, M5
     - below the lane column that holds partition p (next table)
   * -
     - ``dr_valid``, ``dr_ready``
     - 1, 1
     - out, in
     - south, M5
     - x = 260.5 and 267.0, under the channel between columns 1 and 2
   * - AXI4-Lite
     - ``s_axi_*`` (AW, W, B, AR and R channels, 12-bit address, 32-bit
       data), ``cfg_irq``
     - 107 pins
     - in and out
     - west, M4
     - y = 21.9 to 224.0, AW at the north end, then W, B, AR, R, and
       ``cfg_irq`` at the south end
   * - clocks
     - ``clk``, ``cfg_clk``
     - 1, 1
     - in
     - south, M5
     - x = 3.76 and 5.24, at the southwest corner
   * - resets
     - ``rst_n``, ``cfg_rst_n``
     - 1, 1
     - in
     - west, M4
     - y = 5.77 and 7.26, at the south end
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 36, 36
     - in, in, out
     - east, M4
     - y = 22.4 to 223.6, ``scan_en`` at the south end, then
       ``scan_in[k]`` and ``scan_out[k]`` in pairs from k = 0
   * - supply
     - ``VDD``, ``VSS``
     - 65 and 66 straps
     - inout
     - M9, over the whole block
     - see Supply

Drain beat d carries position 8d + p from partition p, and each
partition's pins sit below the column that holds it, with the row 0
partition on the west half of the column. The drain bits therefore do not
run in bit order along the south edge.

.. list-table::
   :header-rows: 1

   * - lane column
     - partitions
     - ``dr_data`` bits
     - place (um)
   * - 0
     - 0, 1
     - 55:0, 111:56
     - x = 21.4 to 75.0, 78.1 to 130.9
   * - 1
     - 4, 5
     - 279:224, 335:280
     - x = 146.3 to 199.9, 202.8 to 256.3
   * - 2
     - 2, 3
     - 167:112, 223:168
     - x = 271.2 to 324.8, 327.7 to 381.2
   * - 3
     - 6, 7
     - 391:336, 447:392
     - x = 396.6 to 449.2, 452.6 to 506.1

No combinational path runs from an input to an output. Every output comes
from a register, except ``dr_valid`` and ``dr_data``, which select between
two output registers under a registered select. ``op_data`` goes straight
into registers, and ``op_valid`` and ``dr_ready`` pass a few gates on the
way. The AXI write inputs pass the register file's handshake and address
decode within one ``cfg_clk`` cycle. ``rst_n`` and ``cfg_rst_n`` go
straight into their synchronizers.

Port budgets
------------

Each budget is the delay allowed outside ``racc``. It counts from one
clock point for each clock, the mean clock arrival at the block's
registers, and not from the clock pin. The SDC of each mode computes that
point at every corner as the mean latency over all of the top's registers
of the clock, each taken midway between its early and late arrival with
OCV. The registers inside the lanes do not count. The SDC then hangs every
port delay of that clock on the clock pin of the register nearest the mean
(``at_mean_arrival``). Sign-off also requires every port register to lie
within 5% of the period of that mean (47 ps for ``clk`` and 94 ps for
``cfg_clk`` in functional mode), so the same point serves as the mean
arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max
     - outside, min
     - left inside
   * - ``op_valid``, ``op_data``, ``op_ready``
     - ``clk``
     - 420 ps
     - 0 ps
     - 493 ps
   * - ``dr_ready``, ``dr_valid``, ``dr_data``
     - ``clk``
     - 375 ps
     - 0 ps
     - 538 ps
   * - ``s_axi_*``, ``cfg_irq``
     - ``cfg_clk``
     - 940 ps
     - 0 ps
     - 914 ps
   * - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - 376.4 ps (40%)
     - 0 ps
     - 536.6 ps
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``cfg_clk``
     - 752.8 ps (40%)
     - 0 ps
     - 1,101.2 ps
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - asynchronous
     - no hold check
     - at most 941 ps from the pin to the first synchronizer stage
   * - every port in shift mode
     - ``clk`` or ``cfg_clk`` of its domain, 10 ns
     - 4,000 ps (40%)
     - 0 ps
     - 5,972 ps

The inside figure is the period less the outside budget and the 28 ps
setup uncertainty. For an input, the neighbour's clock-to-output and the
wire to our pin may take up to the max figure after the clock point, and
the bit must not change before the clock point. For an output, the max
figure is what the neighbour gets for the wire and its setup, and it may
ask for no hold time beyond the clock point. Each input, clock pins
included, is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and each
output to see 5 fF.

In shift mode ``rst_n`` counts as a ``clk`` port and ``cfg_rst_n`` as a
``cfg_clk`` port, like the other ports of their domains, and chains 32 to
35 count from ``cfg_clk``. In functional mode sign-off holds ``scan_en``
at 0.

The clock points of release 1.0 were measured flat, with the eight lanes
and the SDC of each mode, on the databases of run c2 with ``make
worst-paths``. The sign-off report of run top-c2 gives the same figures. Each point is the mean over the top's registers of the clock
(7,410 of ``clk`` and 2,142 of ``cfg_clk``).

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - SS
     - TT
     - FF
   * - ``clk``
     - functional and shift
     - 530.3 ps
     - 407.9 ps
     - 336.6 ps
   * - ``cfg_clk``
     - functional
     - 544.5 ps
     - 406.8 ps
     - 326.1 ps
   * - ``cfg_clk``
     - shift
     - 534.5 ps
     - 396.8 ps
     - 316.1 ps

The functional ``cfg_clk`` figures hold 10 ps of the generator's offset,
the midpoint of its 0 to 20 ps. Shift mode has no offset, so its
``cfg_clk`` figures are the tree alone, 10 ps less.

Clocks
------

``clk`` (941 ps) and ``cfg_clk`` (1,882 ps) must come from the same
generator, with ``cfg_clk`` divided by two from ``clk``. Each rising edge
of ``cfg_clk`` must reach its pin 0 to 20 ps after a rising edge of
``clk`` reaches its own. Either phase of the divider is allowed. All paths
between the two clocks are timed as single-cycle synchronous paths, with
no synchronizer, so a larger offset or a separate source is not allowed.
The SDC gives the offset as 0 ps early and 20 ps late source latency on
``cfg_clk``, and sign-off lists the two as related clocks. In shift mode
both pins carry the same 100 MHz shift clock, in phase.

Because the port budgets count from the clock point, the cluster's tree
must clock the key-switch, ModDown and AXI master registers at that point.
It should treat our ``clk`` and ``cfg_clk`` pins as sinks that already
carry the clock point as insertion, and balance the neighbours' registers
to the end of it. At SS that is 530.3 ps for ``clk`` and 534.5 ps for
``cfg_clk``, whose tree alone is counted because the generator adds the
offset ahead of the pin. The Liberty views carry the tree's shortest and
longest insertion on each clock pin, and every arc counts from the pin, so
a chip timed with the views accounts for the tree without these figures.

Clock insertion
~~~~~~~~~~~~~~~

The budget below holds at SS on routed parasitics, for the tree alone,
without OCV and without the generator's offset.

* ``clk`` insertion at most 595 ps from the pin to every sink, lanes
  included, with at most 100 ps of skew over all of them
* at most 380 ps from the ``clk`` pin to every lane clock pin
* the lane tree as signed off, at most 210 ps from the lane clock pin to
  its registers and SRAMs
* every top register of ``clk`` and every ``cfg_clk`` register balanced
  into a window of 495 to 590 ps

With 380 ps to the lane pins and the lane tree behind them, lane sinks
fall between about 540 and 590 ps, and the top's registers share their
window.

``make clock-flat`` gives these figures from the routed netlists and
SPEF of both levels, without the SDC's derates, and judges every budget
at SS. The FF column is given for the chip's hold analysis and is not
judged. The check reads the late arrival at each sink, so its means lie 8
to 10 ps after the clock points above, which take each register midway
between its early and late arrival. The port register row comes from the
sign-off clocks check, which works with OCV and counts from the clock
point. All figures are run c2's.

.. list-table::
   :header-rows: 1

   * - figure
     - budget at SS
     - SS
     - FF
   * - ``clk`` insertion over all 19,666 sinks
     - at most 595 ps
     - 510.4 to 576.2 ps, mean 536.5 ps
     - 318.4 to 380.3 ps, mean 348.9 ps
   * - ``clk`` skew over all sinks
     - at most 100 ps
     - 65.8 ps
     - 61.9 ps
   * - ``clk`` pin to the lane clock pins
     - at most 380 ps
     - 349.5 to 357.6 ps
     - 235.4 to 242.4 ps
   * - lane tree, lane clock pin to its sinks
     - at most 210 ps
     - 164.2 to 207.1 ps
     - 103.0 to 137.9 ps
   * - top ``clk`` registers (7,410)
     - 495 to 590 ps
     - 510.4 to 576.2 ps, mean 539.8 ps
     - 318.4 to 370.8 ps, mean 342.1 ps
   * - ``cfg_clk`` registers (2,142)
     - 495 to 590 ps
     - 502.1 to 571.7 ps, mean 542.4 ps, skew 69.6 ps
     - 294.8 to 349.0 ps, mean 320.0 ps, skew 54.2 ps
   * - port registers, distance from the clock point
     - at most 47 ps (``clk``), 94 ps (``cfg_clk``)
     - all 1,704 of ``clk`` within 27.6 ps, all 2,138 of ``cfg_clk``
       within 37.6 ps
     - within 22.3 ps and 28.1 ps

At SS the earliest ``clk`` sink is a skid FIFO register of the drain
pipeline and the latest a register of the index generator. ``clk`` enters
the block through two buffers beside its pin (about 50 ps), which the
routed ECO adds to bring the top registers into the window (Top routed
ECO, runs top-e1, top-r8 and top-r9).

Resets
------

``rst_n`` (``clk`` domain) and ``cfg_rst_n`` (``cfg_clk`` domain) are
active low. They may be asserted and released asynchronously, in any
order and in any cycle. Each passes a two-flop synchronizer and then acts
as a synchronous reset, so both clocks must run while a reset is held.
Each must be held low for at least 4 ``cfg_clk`` cycles (8 ``clk``
cycles), which covers the synchronizer, the two pipeline stages to the
lanes and the one-stage crossing of each synchronized reset into the
other domain.

.. list-table::
   :header-rows: 1

   * - event
     - clears
     - keeps
   * - ``rst_n`` alone
     - the sequencer, the operand distribution, the drain pipeline and
       all eight lanes. A running group is lost and BUSY clears.
       ``op_ready`` and ``dr_valid`` are low until the reset ends.
     - the register file, its tables and status, and the SRAM contents,
       which are never read before they are written again. A BVALID or
       RVALID that is already high stays high until taken.
   * - ``cfg_rst_n`` alone
     - the register file, the AXI state, status and tables, to the values
       in the register map. A running group is aborted.
     - drain beats already read from the lanes, which are still delivered
       under the normal handshake
   * - both
     - everything
     -

No port accepts a transfer while the logic behind it is in reset. While
``cfg_rst_n`` is low every AXI valid and ready output is low. During
``rst_n`` alone ARREADY, AWREADY and WREADY are low, except that the
second half of a write whose first half was already accepted is still
taken, and a START written then is answered with SLVERR. ``op_ready``
rises no earlier than 4 ``clk`` cycles after the synchronizer sees
``rst_n`` high. An AXI access in the first ``cfg_clk`` cycle after either
reset ends is answered normally. The interface specification (Clocks and
resets) gives the full rules.

After an abort by ``cfg_rst_n`` alone, no further operand beat is
accepted and no further drain read is issued. The key-switch units and
ModDown are then part-way through the old group, and nothing on the data
ports marks where it ended. Both must be flushed or reset before the next
START, because the drain carries no tag and an unflushed stream stays
misaligned.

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

``VDD`` and ``VSS`` are the block's M9 straps. Each strap is 1.6 um wide
and runs north to south over the whole height (y = 2.15 to 262.16 um for
VDD and 2.15 to 261.37 um for VSS), and a VDD and VSS pair repeats every
8 um, with VDD centred at x = 8.496 + 8k um (65 straps) and VSS at
x = 5.296 + 8k um (66 straps). M8 carries straps of 2 um east to west, a
pair every 6 um. M7 straps of 0.544 um take the supply down, a pair every
10.8 um over the bands and channels and every 5.4 um over each lane, where
they cross the lanes' M6 supply pins. The LEF obstructs M1 to M9 over the
whole block, so no chip wiring may cross it, and the chip feeds the straps
from above M9.

The block was analysed with the feeds that the chip is expected to give,
and the chip must feed each rail at least this densely:

* a 16 x 16 um feed on M9 for each rail every 50 um in both directions
* VDD feeds centred at (50i, 50j) um for i = 1 to 10 and j = 1 to 5
* VSS feeds 25 um off the VDD feeds in both directions, centred at
  (50i - 25, 50j - 25) um

Each feed lands on one or two straps of its own net. The sign-off
configuration of the top gives each feed as three points along every
strap of its net that lies under it, 270 points for each rail. A sparser
feed raises the drop fast. The plan estimates the mesh alone at about
0.25% between feeds 50 um apart, about 1.8% at 100 um and about 5% at
150 um.

The requirement allows a static drop of 3% of the 0.7 V supply on each
rail. The drop inside a lane adds to the drop in the top grid above it,
so the 3% is shared out between the two levels as locked limits. The
chip's own drop down to the feeds is outside these figures and belongs to
the chip's budget. Both levels meet their share in run c2 (estimates, see
below):

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - measured
     - run
   * - ``racc_lane``, from its M6 pins
     - 0.5%
     - 0.27% on VDD, 0.29% on VSS
     - lane-c2
   * - ``racc``, from the feeds
     - 2.5%
     - 1.96% on VDD (13.7 mV, in lane 0), 2.02% on VSS (14.1 mV, in
       lane 6)
     - top-c2

Each SRAM counts at 1.8 mW in the analysis. Each lane draws 53.2 mW in
its own run by the fakeram power view, about twice the plan's estimate,
and the block comes to 447.8 mW at the sustained workload at the typical
corner in run top-c2 (425.7 mW of it in the lanes), against the plan's
215 mW. These power figures and both drops rest on the SRAM model and are
estimates.

Scan
----

The design is full scan with synchronous reset. Every flop of both levels
is an ``SDFHx1_ASAP7_75t_L`` scan flop, and every clock gate has its test
enable on ``scan_en``. In functional mode ``scan_en`` must be held at 0.
In shift mode it is held at 1. No chain mixes the two clocks, and no
lockup latch is used. The top's ``clk`` flops are shared out over the lane
chains. In run c2 ``make check-scan-top`` shifted every one of the 36
chains alone on the final netlists of both levels and compared every bit.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - from ``scan_in[k]`` to ``scan_out[k]``
     - flops in run c2
   * - k = 4p to 4p + 3, p = 0 to 7
     - ``clk``
     - 229 or 230 top ``clk`` flops, the port register
       ``lane_scan_in[k]``, chain k mod 4 of lane p (381 flops), the port
       register ``lane_scan_out_q[k]``
     - 613 (chains 1, 3, 5, 8, 9, 10, 12, 13, 15, 16, 18, 21, 23, 24, 26,
       27, 30 and 31) or 612 (the other 14)
   * - 32 to 35
     - ``cfg_clk``
     - top ``cfg_clk`` flops
     - 536, 535, 536, 535

A pattern takes as many shift cycles as the longest chain, 613 (6.13 us at
100 MHz).

A scan shift runs as follows:

1. Hold ``scan_en`` at 1. Every scan flop then takes its scan input, and
   every clock gate is open.
2. Drive the same 100 MHz clock into ``clk`` and ``cfg_clk``, in phase.
   The resets may be at either level, since every reset inside is
   synchronous. ``make check-scan-top`` holds them low, with every other
   input.
3. Apply one bit to each ``scan_in`` bit every cycle, within the shift
   budget of the port table, and read ``scan_out``. A bit comes out of
   chain k after as many rising edges as the chain holds flops.
4. Before functional use, set ``scan_en`` to 0 and hold both resets for
   their minimum length, because shifting leaves every register at a
   random value.

Chains invert. The ASAP7 scan flop has only a QN output, so every flop
passes its bit on inverted, and a chain also passes inverters. ``make
check-scan-top`` traces each chain from its ``scan_out`` back to its
``scan_in`` through buffers, inverters and the lane instances. It counts
one inversion for each QN and each inverter, and then compares the
simulated ``scan_out`` with ``scan_in`` delayed by the chain's length and
inverted when that count is odd. In run c2 each lane chain passes two
inversions more than it holds flops and each ``cfg_clk`` chain exactly as
many. A chain therefore returns its bits inverted when it holds an odd
number of flops (the 18 chains of 613 flops, and chains 33 and 35).
Pattern tools must take each chain's length and inversion from the final
netlist, for which the check prints both.

In functional mode ``lane_scan_in[k]`` takes ``scan_in[k]`` at its data
input, so ``scan_out[k]`` of a lane chain follows the lane's own scan
output one cycle later. These ports are then timed like the other
``clk`` ports. The testbench holds ``scan_en`` and ``scan_in`` at 0 in
functional mode. The run record Top scan chains, run top-p4, describes
the stitching.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final
databases, into ``build/handoff/racc`` and ``build/handoff/racc_lane``, and
those of the ECO'd top of release 1.1 into ``build/handoff_eco1`` (Release
1.1).
Stages are redone when the content of their inputs changes. The layout,
netlist and parasitics are the final stage's own files, and the views and
constraints are written from the final database by the targets below.
``HANDOFF_TOP_FINAL``, ``HANDOFF_LANE_FINAL`` and ``HANDOFF_LANE_VIEWS``
point the target at other inputs, such as the final folder of an earlier
run. ``make signoff`` builds the same files for its view check. In run c2
that took 4 minutes for both levels, and the view check took 5.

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
corner, so at TT and FF it can name another one. In run c2 the ``clk``
budgets hang on ``u_operand_dist/g_entry[3].port_bits[5]`` at SS,
``u_drain/g_lane[7].g_slot[4].entry[26]`` at TT and
``u_index_gen/source_select[37]`` at FF.

A Liberty arc holds one clock-to-output delay, the late path's. Where an
earlier path reaches the same port, the view cannot show it. In run c2
``dr_data`` changes up to 225.2 ps (SS) earlier than its view says,
because the late path starts at the registered output select and the
early one at a data register behind the select. Hold at the registers
that take our outputs must therefore be checked flat, with the netlists
and SPEF, or against the port budgets of the plan.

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
under 1 ps where the driver stands near its pin. The patch session of the
routed ECO therefore puts a buffer beside each output pin more than 50 um
from its driver, three outputs in run c2 (Top routed ECO, runs top-e1,
top-r8 and top-r9). The margin is
kept below the 8 ps hold uncertainty, so an error that passes stays
within it, and far below the errors that views are known for, 25 ps with
the port driver counted into every arc and over 100 ps with another
corner's clock-to-output. ``make check-views-fault`` runs the check at SS
on a copy of the views with ``op_ready`` moved to the south edge and the
setup arcs of ``op_valid`` 50 ps late, and passes only when the check
reports both. The check covers the top's views. The lane's views are the
ones the top was built and timed with, and they are not compared with the
lane's flat figures here. The check judges the edge and layer of each pin,
not its place along the edge.

On the views of run c2 the check passes at every corner. All 1,326 signal
pins sit on their planned edge and layer, the 65 VDD and 66 VSS straps are
on M9, and the 1,324 timed ports (all but the two resets) compare as
follows.

.. list-table::
   :header-rows: 1

   * - corner
     - setup and hold, largest difference
     - clock-to-output, largest difference
     - ports over 5 ps
     - earliest clock-to-output below the view
   * - SS
     - 0.0 ps
     - -2.2 ps (``dr_valid``)
     - 0
     - 225.2 ps (``dr_data[280]``, 610.4 ps flat)
   * - TT
     - 0.0 ps
     - -1.9 ps (``dr_valid``)
     - 0
     - 179.8 ps (``dr_data[275]``, 446.6 ps flat)
   * - FF
     - 0.0 ps
     - -2.3 ps (``s_axi_awready``)
     - 0
     - 157.4 ps (``dr_data[275]``, 361.8 ps flat)

What was not checked
--------------------

Release 1.0 gives SIGNOFF PASS at both levels in run c2, and every one of
our own checks passes on its layout, so no miss is pending. Two margins
are thin. The worst lane input slew is 143.2 ps against the
lane views' 150 ps (``u_lane3/beat_valid``, SS), and flat hold in shift
mode at FF is +5.3 ps (at ``dr_data[279]``). That flat figure hangs the
port delays on a register that the flat session picks, which in shift
mode can be a lane register up to 18.3 ps from the clock point defined
under Port budgets. Measured against that clock point, the same output
keeps only +0.6 ps of hold at FF in shift mode (``make worst-paths``,
release 1.0 databases), and the sign-off run of the top, which counts the
top's registers alone, gives +14.1 ps at FF over both modes.

The following were not checked at all, or only in part:

.. list-table::
   :header-rows: 1

   * - item
     - reason
     - what it leaves open
   * - SRAM timing, power and IR drop
     - ``fakeram7_256x32`` is an abstract model with one typical timing
       view and its own power view
     - Paths through an SRAM are timed with the typical view under a 10%
       derate. The lane power, the block power and both IR figures are
       estimates, and so is every figure that rests on them.
   * - parasitics at each corner
     - the ASAP7 platform has one set of extraction rules with one process
       corner
     - The SPEF of SS, TT and FF is one nominal extraction (Hand-off
       views). Minimum and maximum RC were never extracted.
   * - earliest clock-to-output in the views
     - a Liberty arc holds one clock-to-output, the late one
     - Hold at the chip's registers that take our outputs must be checked
       flat or against the port budgets (Hand-off views).
   * - OCV, clock uncertainty and the ``cfg_clk`` offset in the views
     - the chip supplies them
     - The chip's timing must apply its own derates, uncertainty and the
       0 to 20 ps offset.
   * - the lane's views against the lane's flat timing
     - ``make check-views`` compares the top's views only
     - see View check
   * - antennas
     - the kit has no antenna rules
     - not checked at either level
   * - DRC
     - the stock deck runs on a sample of windows
     - In run c2 the deck ran on 287 of the top's 1,431 windows and 36 of
       the lane's 120. Their 325,399 and 15,038 markers lie in 17 and 15
       rules that stock blocks break too, and are not judged. Seeded
       draws on the same databases (release 1.0.1) brought this to 656
       of the top's windows and 82 of the lane's, with no other marker.
       No draw reached the 34 lane windows over the SRAMs, so the wiring
       over them is not checked.
   * - LVS
     - ASAP7 has no LVS deck
     - Metal and vias are traced to the cells' pins, and no device is
       extracted. At the top the lanes are traced to their pins, and in
       the lane the SRAMs are black boxes.
   * - electromigration
     - the kit gives no current limits
     - not checked
   * - dynamic IR drop and glitch power
     - sign-off analyses static drop, with activity from a simulation
       without cell delays
     - Only static drop at the feeds above is known.
   * - scan capture, fault coverage and memory test
     - only shifting is simulated
     - No capture pattern or fault coverage exists, and the SRAMs have no
       test of their own. Equivalence and the RTL check compare the
       netlists with ``scan_en`` at 0 and leave ``scan_out`` out, and the
       crossing check does not search shift mode.
   * - fanout
     - neither Liberty nor the SDC limits it
     - not judged
