Rotation accumulator plan
=========================

The rotation accumulator (``racc``) sits in each compute cluster between
the key-switch units and ModDown. For one group of hoisted rotations it
multiplies each extended-basis ciphertext residue by its plaintext
diagonal residue, adds the product into a partial sum at the rotated
position, and hands each finished sum to ModDown once, so that ModDown runs
once a group rather than once a rotation. It is built on ASAP7 for
``clk`` at 1.063 GHz (941 ps) as a top, ``racc``, holding eight identical
hardened lanes, ``racc_lane``.

This plan refines the architecture plan (Rotation accumulator: architecture
plan). Ports, registers and everything seen at them are specified in
the interface specification, which holds wherever the two differ.

Operation
---------

A group has R rotations (1 to 16) and L limbs (1 to 32). Software loads the
modulus and Montgomery constant of each limb, the Galois entry g of each
rotation and the group descriptor, then writes START. For each limb the
key-switch side sends R passes of 1,024 beats in natural order. Beat a
carries, for input lanes l = 0 to 7, the residues ``ct0``, ``ct1`` and
``pt`` of source position k = 8a + l, together with the limb tag and the
address tag a. A beat covers eight of the 8,192 positions of the tile, so
a pass with no gap takes 1,024 cycles, plus the wait at a change of g.

Each of the eight positions of a beat goes to a different lane. A lane
multiplies ``ct0`` and ``ct1`` by ``pt`` in two Montgomery multipliers.
On the first pass of a limb it writes the two products into its banks. On
later passes it reads the stored sums, adds the products and writes the
sums back. After the last pass the top waits 11 cycles so that every
write-back has landed, then drains the limb. Drain beat d reads lane
address d in all eight lanes and carries positions 8d to 8d+7 in natural
order. The next limb starts behind the drain.

The plaintext is multiplied before the rotation, so ``pt`` at source
position k must already hold the diagonal value of the destination dest(k)
in Montgomery form. Software applies that permutation when it encodes the
diagonals.

A limb takes about (R + 1) * 1,024 cycles, plus the flush and at most four
cycles at each change of g. For the sustained workload (one limb, R = 8,
Galois elements 5^1 to 5^8) the rules below give 9,249 cycles from the
first accepted beat to the last drain beat taken, which is also the
reference model's count for the ``workload`` case:

* 8,206 cycles of issue (8,192 beats and 14 cycles of waits at the seven
  changes of g)
* 2 cycles from acceptance to the first issue
* 1,041 cycles from the last issue to the last drain beat taken (the
  11-cycle flush, 1,023 further drain reads and the 7-cycle drain return)

``MULTIPLIERS_PER_LANE`` in ``rtl/racc_pkg.sv`` is 2. With 1, both
components share one multiplier, beats are issued at least two cycles
apart and a group takes about twice as long. The workload then takes
17,426 cycles, because its 8,192 beats issue every other cycle over 16,383
cycles with no wait at the changes of g, and the 2 and 1,041 cycles around
them stay as they are.

Automorphism
------------

Position j of a tile holds the evaluation at w^(2j+1), where w is a
primitive 16,384th root of unity. The unit scatters, writing source
position k to

::

    dest(k) = (k * g + (g - 1) / 2) mod 8192

which applies X to X^(g^-1), not X to X^g. For a rotation with Galois
element e the Galois table therefore holds g = e^-1 mod 16384. The
reference model computes X to X^e as a gather,
out[j] = in[(j * e + (e - 1) / 2) mod 8192], and checks that the two agree.

As an example take g = 5. Position 1 goes to 5 + 2 = 7. The map X to X^5
instead needs output 7 to take input 7 * 5 + 2 = 37. The scatter does that
with g = 5^-1 mod 16384 = 3277, since (37 * 3277 + 1638) mod 8192 = 7.
Elements that are their own inverse (16383, for example) hide a mistake in
direction, so the cases ``basic`` and ``galois`` use elements that are
not.

Writing k = 8a + l, the destination partition and lane address are

::

    p   = (l * g + (g - 1) / 2) mod 8
    A   = ((a * g) mod 1024 + (c_l >> 3)) mod 1024
    c_l = (l * g + (g - 1) / 2) mod 8192

Because g is odd, l to p is a permutation, so the eight lanes of a beat
land in eight different partitions. The permutation depends only on
g mod 16. From one beat to the next, A steps by g mod 1024, which is odd,
so consecutive beats alternate address parity in each partition. The
index generator computes the eight c_l once a pass and A by one addition a
beat.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
     - cells (planning)
   * - ``racc``
     - AXI4-Lite register file (``cfg_clk``)
     - control, status, interrupt, 32 modulus entries, 16 Galois entries
     - 5,500
   * - ``racc``
     - rotation-group sequencer
     - pass, limb and drain counts, tag checks, START and DONE
     - 600
   * - ``racc``
     - automorphism index generator
     - c_l per pass, lane address and partition map per beat
     - 600
   * - ``racc``
     - operand distribution
     - input stage, crossbar, issue rules, per-partition output registers
     - 5,500
   * - ``racc``
     - drain pipeline
     - drain address counter, credits, skid FIFO of about 6 beats,
       two ``dr_data`` output registers
     - 5,000
   * - ``racc_lane``
     - two Montgomery multipliers
     - 28 bits, one per component, seven stages
     - 2 x 8,000
   * - ``racc_lane``
     - two modular adders
     - add with forwarding select, one cycle
     - 2 x 400
   * - ``racc_lane``
     - bank steering
     - bank address, enable and write data, read mux
     - 1,500
   * - ``racc_lane``
     - hazard tracking
     - in-flight write addresses, forwarding select, drain assertion
     - 400
   * - ``racc_lane``
     - parity and ports
     - parity generation and check, input and output registers
     - 1,500
   * - ``racc_lane``
     - SRAM hold buffers
     - about 5 on each of the 336 SRAM inputs
     - 1,700

That is about 17,000 cells in the top and 22,000 in each lane before scan
and repair, 193,000 in all. The top is above the 13,000 of the statement of
work because the drain must cover its round trip at full rate (about 2,700
flops of skid FIFO) and the tables must be readable. These counts are
estimates. The first synthesis replaces them, and a planned size is then
corrected rather than met by padding or cutting logic. The sign-off size
check compares each netlist with the cell settings in the locked limits
(26,000 for ``racc`` and 50,000 for ``racc_lane``).

Lane pipeline
-------------

Edges are counted in ``clk`` cycles from the edge at which a beat is
captured at the lane pins (edge 0). The top issues the beat from its
per-partition output register one edge earlier. Only the product at edge 7
and the bank edges E0 to E3 are fixed by the interface specification. The split
of the multiplier stages is the planned one.

.. list-table::
   :header-rows: 1

   * - edge
     - multiplier
     - bank path
   * - -1
     - beat issued by the top
     -
   * - 0
     - input registers take valid, init, address, ``ct0``, ``ct1``, ``pt``
     -
   * - 1, 2
     - T = ct * pt, partial products then final add
     -
   * - 3, 4
     - m = (T mod 2^28) * q' mod 2^28
     -
   * - 5
     - m * q, carry-save
     - bank select and read address registered
   * - 6
     - (T + m * q) >> 28
     - E0, the SRAM captures the read address
   * - 7
     - conditional subtraction, product registered
     - E1, read data through the bank mux registered, forwarding select
       registered
   * - 8
     -
     - E2, sum registered, read parity checked
   * - 9
     -
     - E3, the SRAM captures the write

Issue to E3 is 10 cycles, so the flush before a drain is 11. An init beat
(first pass of a limb) reads nothing and writes the product. Parity is
generated on the write data between E2 and E3, where the path is short.

Two registers feed the forwarding select. The sum register holds the beat
one cycle older, and the write register holds the sum that the SRAM took at
the last edge, from the beat two cycles older. A beat four or more cycles
older has written before this beat reads. A beat exactly three cycles older
would write in the cycle of this read, and rule 2 keeps the two in
different banks. Hazard tracking compares the beat's address with the two
beats ahead of it in the cycle before E1 and registers the select at E1, so
the add stage sees only a three-way mux in front of the adder.

A drain request captured at edge 0 registers its bank select at edge 1, is
read by the SRAM at edge 2, passes the bank mux into a register at edge 3,
and leaves the lane outputs at edge 4 with its parity checked.

Bank schedule
-------------

A lane has eight ``fakeram7_256x32`` banks, four for each component. Lane
address A selects bank {component, A[0], A[9]} and word A[8:1]. A word
holds one residue in bits 27:0 and its even parity in bit 28. The two
components are always read and written together, so in what follows a
bank means the pair {A[0], A[9]}.

A bank can either read or write in a cycle. A beat issued in cycle t reads
in cycle t + 7 and writes in cycle t + 10, so its write meets the read of
a beat issued three cycles later. The operand distribution issues under
the two rules of the interface specification (Issue rules and bank schedule):
beats go one cycle apart or at least three apart, and a beat waits while
its bank in any partition equals that of the beat issued three cycles
earlier. With gaps of 1 or of 3 and more, the beat three cycles back is
always an odd number of beats back, which in a natural-order pass has the
other parity. A pass therefore never stalls, and waits and forwarding
happen only in the first beats after a change of g.

Gap-free pass
~~~~~~~~~~~~~

For Galois element 5 (g = 3277), input lane 2 feeds partition 0. Its first
beats:

.. list-table::
   :header-rows: 1

   * - beat
     - issue
     - A
     - bank {A[0], A[9]}
     - read
     - write
   * - 0
     - 0
     - 0
     - {0, 0}
     - 7
     - 10
   * - 1
     - 1
     - 205
     - {1, 0}
     - 8
     - 11
   * - 2
     - 2
     - 410
     - {0, 0}
     - 9
     - 12
   * - 3
     - 3
     - 615
     - {1, 1}
     - 10
     - 13
   * - 4
     - 4
     - 820
     - {0, 1}
     - 11
     - 14

In cycle 10 beat 0 writes bank {0, 0} while beat 3 reads bank {1, 1}, and
in cycle 11 beat 1 writes {1, 0} while beat 4 reads {0, 1}. The read and
the write always use opposite parity.

Change of g that waits
~~~~~~~~~~~~~~~~~~~~~~

Take table entries 625 then 3125 (the first change of the ``galois`` case),
with pass 0 issued gap-free in cycles 0 to 1,023.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1,021 to 1,023
     - pass 0 beats 1,021 to 1,023
   * - 1,024
     - pass 1 beat 0 waits. In partition 3 it would read bank {0, 0}
       (A = 100) while beat 1,021 writes bank {0, 0} (A = 446).
   * - 1,025
     - not allowed, two cycles after beat 1,023
   * - 1,026
     - waits. In partition 4 both beat 0 (A = 976) and beat 1,023
       (A = 750) use bank {0, 1}.
   * - 1,027
     - beat 0 issues, and beats 1 to 1,023 follow one a cycle

The change costs 3 cycles. With a plain one-cycle hold and no rule against
a gap of two, beat 0 issues at 1,025, every later beat meets the beat two
places before it, and pass 1 runs at one beat every other cycle (about
2,048 cycles). The reference model keeps that rule for comparison.

Change of g that forwards
~~~~~~~~~~~~~~~~~~~~~~~~~

Forwarding is needed only when one of the first beats of a pass lands on
an address written by one of the last two beats of the pass before. Take
Galois elements 5^6 then -5^4 (entries 8505 then 367). Beat 1,022 of pass
0 sends input lane 3 to partition 7, address 22. It reads in 1,029, its sum
is registered in 1,031 and written in 1,032. Beat 0 of pass 1 issues in
1,024 and sends input lane 0 to the same address. It reads in 1,031, one
cycle before the write lands, so the read data are stale. When beat 0 adds
(registered in 1,033), beat 1,022's sum is in the write register and the
select takes it. Beat 1 then waits until 1,027 because in partition 4 its
bank {1, 1} (A = 527) meets the write of beat 1,022 (A = 929).

A rotation followed by its conjugate (g then -g mod 16384) is the full
case. Since dest(8191 - m) under g equals dest(m) under -g, beat 0 of the
new pass hits exactly the eight addresses of beat 1,023. With 5^6 then
-5^6 it issues one cycle after beat 1,023, and all eight lanes forward from
the sum register.
No change between two of the elements 5^1 to 5^8 forwards, so the
sustained workload never uses the path.

Lane floorplan
--------------

The lane is planned at 100 x 96 um on M1 to M6. Its core, inset for the
boundary cells, is 97.4 x 91.8 um (8,940 um2). The eight SRAMs (8.36 x
42 um, pins on the left edge on M4) stand in four columns of two, on the
south edge of the core, with the middle pair back to back on the centre
line. The first synthesis widened the lane to 112.904 x 96 um (Outline),
and the widths in this section are those of the planned lane.

.. list-table::
   :header-rows: 1

   * - column (west to east)
     - banks
     - orientation
     - pins face
   * - c0 outer
     - c0, A[0] = 0
     - MY
     - east
   * - c0 inner
     - c0, A[0] = 1
     - R0
     - west
   * - c1 inner
     - c1, A[0] = 1
     - MY
     - east
   * - c1 outer
     - c1, A[0] = 0
     - R0
     - west

Within a column the A[9] = 0 bank is the southern one. Each component's
four banks face the open region between its two columns, which holds
that component's multiplier, adder, read mux and write path. The regions
are about 32 um wide, 23 um after a 4.5 um keep-out in front of each pin
edge, where the SRAM hold buffers go. The stacks end 84 um above the south
edge of the core, which leaves a strip of about 8 um along the north edge
for the input registers. Shared control (hazard tracking, bank select, the
``pt`` and modulus fan-out) crosses the middle pair on M5 and M6, which the
SRAMs leave free (they block M1 to M4).

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
   * - ``beat_ct0``
     - 28
     - north, west part
   * - ``beat_valid``, ``beat_init``, ``beat_addr``, ``beat_pt``,
       ``mod_q``, ``mod_qinv``, ``parity_invert``
     - 97
     - north, over the middle pair
   * - ``beat_ct1``
     - 28
     - north, east part
   * - ``drain_valid``, ``drain_addr``, ``drain_out_c0``
     - 39
     - south, in front of the c0 region
   * - ``drain_out_valid``, ``drain_out_parity_error``,
       ``acc_parity_error``, ``drain_out_c1``
     - 31
     - south, in front of the c1 region
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 7
     - west, mid-height
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - 4
     - east, mid-height

North and south pins are on M5, west and east pins on M4.

Outline
~~~~~~~

Utilization is the synthesized standard-cell area over the core area less
the macros and their halos. The macros take 2,810 um2, the four pin-edge
keep-outs 1,510 um2 and the 1 um row halos about 50 um2, so about
4,370 um2 is left out and 4,570 um2 remains. At 54% that holds 2,470 um2
of cells, about 20,600 cells at the planning average of 0.12 um2 a cell.
The planned 22,000 would start at 58% and 25,000 at 66%. Each 1,000 cells
above 20,600 needs about 2.4 um more width at 54%. We keep 100 x 96 um
because the planning average is the weakest figure here. The first
synthesis gives the real area, and the width is set from it so that
placement starts at 54%. A wider lane widens the top by four times as
much.

The height is fixed by the SRAM stack (84 um) and the north strip. The
width holds four SRAM columns (33.4 um), four keep-outs (18 um), two
regions of about 23 um for the logic, and the core inset.

SRAM read path
~~~~~~~~~~~~~~

The read mux of a component is placed at the middle of its region, between
the read-data pins of the southern banks (the lowest 16.4 um of each macro)
and those of the northern banks. The farthest read-data pin is about 29 um
along the column and 16 um across, about 46 um of wire. The path from E0 to
E1 is then about 345 ps, made of the 218 ps access time, about 46 ps of
wire, about 40 ps for the two mux levels and about 40 ps for the register
setup. Against 913 ps (the period less setup uncertainty) that leaves over
500 ps, also after the 10% derate that sign-off puts on a view that is
typical only. The SRAM model is abstract and has a typical view only, so
this and all other SRAM-based figures are estimates.

Top floorplan
-------------

The top is a 2:1 rectangle of 527.56 x 263.78 um (139,160 um2, inside the
locked 139,200 um2) with the lanes in a 4 x 2 array, all in R0. Columns are
numbered 0 to 3 from the west and rows 0 (south) and 1 (north). The outline
follows from the lane outline (112.904 x 96 um) and the bands:

* width: 20 (west band) + 4 * 112.9 + 3 * 12 (channels) + 20 (east band)
  = 527.56 um
* height: half the width, which leaves the north band 38.8 um over the
  21 um south band, 2 * 96 um of lanes and the 12 um middle channel

The first plan had 100 um lanes and a 476 x 238 um outline. The lanes came
out at 112.9 um wide with eight SRAMs at 54% utilization, and the 2:1 rule
then sets the height, so the north band is about twice as deep as it needs
to be.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - north band
     - 38.8 um
     - operand input stage, index generator, crossbar, per-partition
       output registers, modulus fan-out
   * - south band
     - 21 um
     - drain pipeline, skid FIFO, two ``dr_data`` output registers
   * - west band
     - about 20 um
     - register file, sequencer, reset synchronizers, AXI pins, clock
       entry at its south end
   * - east band
     - about 20 um
     - scan ports and repeaters for the lanes' chain ends
   * - channels
     - 12 um
     - clock branches, each lane's reset stage, scan wiring

The top logic (28,930 cells at synthesis in run top-c2) fills a small part
of the 52,400 um2 outside the lanes. The bands are set by wiring, not by
cells. The north band carries, at its busiest column boundary, 336 operand bits, the 56-bit
modulus, about 80 bits of lane addresses and some control, about 490 wires.
By the track count of the design review (finding R9, 728 bits at 116% of a
13 um band) a 21 um band offers about 1,000 usable horizontal tracks, so it
is about half full. The south band mainly holds the FIFO rows and the
output pin row, and its only wide crossing is the reorder of partitions 2
to 5 into natural order (224 bits over the middle boundary). The west band
is sized for the AXI pins and the tables. The east band is set by the 2:1
outline. A channel has a 1 um halo at each lane edge and 10 um of rows for
the clock buffers, the per-lane reset register and scan repeaters, plus the
tracks for the clock branch at double spacing. Narrower channels
would save little width and leave these tight.

The registers that every lane reads have one copy per lane column, and the
two lanes of a column take their own column's copy. These are the limb's
modulus (``mod_q`` and ``mod_qinv``) with the parity test bit in the
sequencer, and the drain request (``drain_valid`` and the ``drain_addr``
counter) in the drain unit. With a single register each, the path to lanes
2, 3, 6 and 7 was 700 to 780 ps of buffered wire across the die, and it
failed setup in the first routed tops (run records Top routing and Flat
timing against the lane views). Each copy is loaded in the same cycle and
from the same source as the single register was, so the lanes see exactly
the same values. A copy can then stand beside its column, and only the
load enables, the resets and the modulus table's output cross the die. Every drain copy has its own address counter and clock gate, and
the drain control finds the last read on column 1's copy, the column
nearest to it. The copies cost 204 registers and six clock gates. Each
copy is a separate module instance, because synthesis merges equal
registers within a module.

Operand columns
~~~~~~~~~~~~~~~

Partitions are assigned to columns as {0, 1}, {4, 5}, {2, 3}, {6, 7}, with
the even partition of each pair in row 0. Operand lanes enter along the
north edge in natural order, lanes 2c and 2c+1 above column c. An input
lane crosses each column boundary between its source column and that of its
destination partition. The map l to (l * g + (g - 1) / 2) mod 8 depends
only on g mod 16, so these eight cases cover every odd g:

.. list-table::
   :header-rows: 1

   * - g mod 16
     - partition of input lanes 0 to 7
     - lanes across boundaries 0|1, 1|2, 2|3 (chosen)
     - the same in natural column order
   * - 1
     - 0 1 2 3 4 5 6 7
     - 0, 4, 0
     - 0, 0, 0
   * - 3
     - 1 4 7 2 5 0 3 6
     - 2, 4, 2
     - 2, 4, 2
   * - 5
     - 2 7 4 1 6 3 0 5
     - 4, 4, 4
     - 4, 4, 4
   * - 7
     - 3 2 1 0 7 6 5 4
     - 4, 4, 4
     - 4, 0, 4
   * - 9
     - 4 5 6 7 0 1 2 3
     - 4, 4, 4
     - 4, 8, 4
   * - 11
     - 5 0 3 6 1 4 7 2
     - 2, 4, 2
     - 2, 4, 2
   * - 13
     - 6 3 0 5 2 7 4 1
     - 4, 4, 4
     - 4, 4, 4
   * - 15
     - 7 6 5 4 3 2 1 0
     - 4, 4, 4
     - 4, 8, 4

No boundary carries more than four operand lanes (336 bits) for any odd g,
and at most two of them go each way. The crossbar therefore selects on the
input side onto two eastbound and two westbound 84-bit track groups per
boundary, assigned once a pass, and each per-partition output register
picks from the lanes of its column and the arriving groups.

As an example take g = 25. Then g mod 16 = 9 and (g - 1) / 2 = 12, so
input lane l goes to partition (l + 4) mod 8. Lanes 0 and 1 (column 0) go
to partitions 4 and 5 (column 1), lanes 2 and 3 (column 1) to 6 and 7
(column 3), lanes 4 and 5 (column 2) to 0 and 1 (column 0), and lanes 6
and 7 (column 3) to 2 and 3 (column 2). Boundary 0|1 carries lanes 0, 1,
4, 5, boundary 1|2 lanes 2, 3, 4, 5, and boundary 2|3 lanes 2, 3, 6, 7.
With partitions in natural column order all eight lanes would cross the
middle.

Routing and pins
~~~~~~~~~~~~~~~~

The top routes on M1 to M7, and M8 and M9 carry the supply. Over the lanes
only M7 (vertical) is free. Operand wires to row 0 run south on M7 over
row 1, and drain wires from row 1 run south on M7 over row 0. No buffer
can stand over a lane, so these runs of about 108 um are single segments
driven from the bands (about 11 ps of wire delay and 16 fF). Horizontal
top wiring stays in the bands and the middle channel.

.. list-table::
   :header-rows: 1

   * - port
     - edge
   * - ``op_valid``, ``op_ready``, limb and address tags
     - north, over the channel between columns 1 and 2
   * - ``op_data`` lane l
     - north, above column l / 2
   * - ``dr_valid``, ``dr_ready``
     - south, over the channel between columns 1 and 2
   * - ``dr_data`` bits 56p to 56p+55 (partition p)
     - south, below the column that holds partition p, the row-0 lane's
       bits on the west half
   * - ``s_axi_*``, ``cfg_irq``
     - west
   * - ``rst_n``, ``cfg_rst_n``
     - west, south end
   * - ``clk``, ``cfg_clk``
     - southwest corner
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east

Port budgets
------------

The top budgets are locked limits of the specification. Each is the delay
outside ``racc``, counted from one point a clock: the mean clock arrival
over the top's registers of that clock, which the SDC reads off the
register nearest to it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - left inside
   * - ``op_valid``, ``op_data``, ``op_ready``
     - ``clk``
     - 420 ps
     - 493 ps
   * - ``dr_valid``, ``dr_data``, ``dr_ready``
     - ``clk``
     - 375 ps
     - 538 ps
   * - ``s_axi_*``, ``cfg_irq``
     - ``cfg_clk``
     - 940 ps
     - 914 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` (chains 32 to 35 on ``cfg_clk``)
     - 40% of the period, in both modes
     - 537 ps in func
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - set_max_delay of 941 ps to the first synchronizer stage
     -

Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output sees 5 fF.
The inside figure is the period less the budget and 28 ps of setup
uncertainty. All ports are registered next to their pins, so these leave
ample room.

Budgets count from the mean arrival, not from the clock pin. The cluster's
tree clocks the neighbours' registers (key-switch, ModDown, the AXI
master) at the mean arrival of our port registers, as
the integration notes asks, so a port register clocked 550 ps after the
``clk`` pin is not 550 ps late. The SDC uses
``at_mean_arrival`` for this, and sign-off judges the budgets against the
same point.

The lane port budgets are set by the project. Each lane input is
registered at the pin from a top register and each output leaves from a
register, so we give each side 60% of the period outside the lane
(565 ps), leaving 348 ps inside for a short wire and the setup. At about
1 ps/um for a buffered M5 or M6 wire and about 60 ps clock-to-q, 565 ps
allows about 500 um of wire. The longest top-to-lane net, from the north
band to a row 0 lane, is about 110 um down and up to 100 um along the
band, about 270 ps with the clock-to-q. The rest covers the skew between
the top register and the lane register (100 ps at most) and detours.

At 160 of the 170 lane data inputs the first cell is a hold buffer, whose
delay follows the input slew closely, so the top must also deliver a sharp
edge. The lane views take each input's arcs for slews of up to 150 ps on
data pins and 120 ps on ``clk`` and carry these as ``max_transition``,
which the top's repair and sign-off then hold it to. In release 1.0 (run
top-c2) the worst lane input slew is 143.2 ps at SS (``u_lane3/beat_valid``).
The run record Flat timing against the lane views explains why the limit
was added.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - port
     - sinks
   * - ``clk``
     - 941 ps
     - southwest corner
     - sequencer, index generator, operand distribution, drain pipeline,
       the eight lanes
   * - ``cfg_clk``
     - 1,882 ps
     - southwest corner, beside ``clk``
     - register file, ``cfg_irq``
   * - shift
     - 10 ns
     - both clock ports
     - every register, with ``scan_en`` at 1

``cfg_clk`` comes from the same generator as ``clk``, which divides by
two, so each rising edge reaches the pin 0 to 20 ps after a ``clk`` edge.
The SDC declares it as a clock of 1,882 ps on its own port, with 0 ps
early and 20 ps late source latency, and the sign-off configuration lists
``clk`` and ``cfg_clk`` as related clocks. All paths between them are then
ordinary timed paths, with no synchronizer and no exception.

Insertion delay of ``clk`` must stay within 595 ps from the pin to every
sink, with 100 ps of skew, at SS with 5% OCV. Every figure of the budget
is the late arrival with the functional SDC's late derate of 1.05 on each
cell and net of the clock path, and without the generator's offset on
``cfg_clk``. The skew is the spread of those arrivals over the sinks. The
OCV between a launch and a capture clock path is carried by the setup and
hold checks of sign-off, with common path pessimism removed. The signed-off
lane tree takes up to about 215 ps with the derate, so the budget is:

.. list-table::
   :header-rows: 1

   * - part
     - target at SS, 5% OCV
   * - top tree, ``clk`` pin to each lane's clock pin
     - at most 370 ps
   * - lane tree, lane clock pin to its registers and SRAMs
     - the signed-off tree, at most 220 ps
   * - top registers and ``cfg_clk`` registers
     - every one inside 500 to 590 ps on routed parasitics
   * - operand and drain port registers
     - within 47 ps of the mean arrival that the port budgets count from

With the lane pins at 340 to 365 ps the lane sinks fall between about 510
and 585 ps, inside the window, and the top registers are balanced to their
middle. The window ends 5 ps before the 595 ps limit and is 90 ps wide, so
every sink inside it meets both the insertion limit and the 100 ps of
skew, and the two hold as long as every top register keeps to it. The
routed ECO's clock steps and ``make clock-flat`` use this window and no
other. ``make clock-flat`` judges every row but the last, which the
sign-off clocks check judges.

The trunk runs from the corner east along the south band to the channel
between columns 1 and 2, north up that channel to the middle channel, then
as an H-tree along the middle channel from x = 207 um (the middle of the
four lane clock pin positions) to a buffer beside each column, which drives
the clock pins of its two lanes at mid-height of their west edges. The
trunk keeps to the channel because the lanes' operand and drain wires fill
M7 over the lanes, and a trunk drawn over a lane was routed up the channel
anyway (Top clock tree, runs top-r5 and top-r6). We estimate the top tree
with M6 and M7 wire (about 12 ohm/um and 0.15 fF/um) rather than the
platform's default clock wire (51 ohm/um), and route it on those layers.

The north and south bands, which hold 3,300 and 3,800 registers, each get
a spine: a binary tree of buffers along the middle of the band from the
band's centre, on M6 at double spacing, with three levels
(``BUFx24`` for the root and the first level, which drive 130 um each, and
``BUFx16f`` below) and eight leaf taps 65.6 um apart. Every tap sees the
same wire and the same number of buffers, and every register lies within
half a tap pitch of its tap in x. The south spine hangs on the foot of the
trunk's riser and the north spine on its head, with a feed up the same
channel. The west band, the channels and the east band hold about 60
registers each and keep a tap of their own beside the trunk. The tree
builder then gives each tap, and each clock gate below it, a short tree. A
clock gate whose registers spread over more than one tap pitch gets a copy
beside each further group, with the same clock and enables; the row-0
lanes' operand registers, which spread over 200 um between the crossbar
and their lanes, are the main case.

A script measures the mean arrival at each tap's registers and at the lane
registers (the lane's slow view gives their spread behind the pin) and
puts a chain of ``BUFx4`` in front of each spine's root, each tap and each
half of the H-tree, until every group meets one target: at least 542 ps,
raised to the slowest tap as far as the lane pins may wait (375 ps, 5 ps
inside their budget). The lane chains stop at or before the target. A
trial global route at the end of the tree stage measures every group
again on its parasitics, and the chains are changed once more, all at once
in each round, before the global-route stage repairs hold. Clock nets are
routed on M6 and M7, as they were estimated. The global-route estimate
reads the clock wires slower than they route, so the routed ECO stage
measures both clocks again on the routed extraction and brings them into
the window there (Top routed ECO, runs top-e1, top-r8 and top-r9).

Balancing the top registers to the lane registers keeps the top-to-lane
paths free of skew. The ``cfg_clk`` sinks all sit in the west band, so
its tree is short and takes the delay at its root to meet the same target.
Without that, a ``cfg_clk`` tree of about 100 ps would leave each
``cfg_clk`` to ``clk`` path about 400 ps short of hold.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. What each does, alone or together, is specified in
the interface specification (Clocks and resets). Each passes a two-flop
synchronizer wrapper and then acts as a synchronous reset. The ``clk``
reset reaches the lanes through two pipeline stages, one in the west band
and one in the channel beside each lane. Each synchronized reset also
crosses into the other domain through one register on a timed path. The
minimum length of 4 ``cfg_clk`` cycles (8 ``clk`` cycles) covers the
synchronizer, the two pipeline stages and that crossing.

A register behind a clock gate would miss its synchronous reset while the
gate is closed, so every gate enable is ORed with its domain's reset. The
lanes leave reset before either data port can accept.

Scan
----

The design is full scan with synchronous reset. Modes are ``func``
(``scan_en`` held at 0) and ``shift`` (``scan_en`` held at 1, 100 MHz on
both clock ports). All clock gates have their test enable on ``scan_en``.
Each lane has four chains, brought to top ports. The top's ``clk`` flops
are shared out over those 32 chains, and its ``cfg_clk`` flops fill the
four remaining chains, so that no chain mixes the two clocks and no lockup
latch is needed.

.. list-table::
   :header-rows: 1

   * - chains
     - logic
   * - 4p to 4p+3
     - 229 or 230 top ``clk`` flops, then lane p (chains 0 and 1 of a lane
       on its west edge, 2 and 3 on its east edge)
   * - 32 to 35
     - top ``cfg_clk`` logic, 535 or 536 flops each

That gives 36 ``scan_in`` and 36 ``scan_out`` ports on the east edge. With
381 flops of the lane and two port registers, a lane chain holds 612 or
613 flops in release 1.0 (run top-c2), and the longest chain sets the
shift cycles of a pattern. Chains are stitched by location after global
placement, and none ends on the first stage of a synchronizer.

A lane in column 0 is about 450 um from the east edge, and at the slow
corner that wire alone took 420 ps of the 565 ps that a port budget of 40%
leaves inside the block (Top routing, run top-r1). Each lane chain
therefore starts on a register ``lane_scan_in[k]`` and ends on a register
``lane_scan_out_q[k]`` of the top, both on ``clk``. The long wire
is then a register-to-register path of a full period in functional mode
and of 10 ns in shift mode, and the ports keep their budget in both modes.
These 64 registers are scan flops after the swap like every other.
``lane_scan_out_q[k]`` takes its scan input from its data input, so it
passes the chain in either mode and ``scan_out[k]`` follows the lane by one
cycle. ``lane_scan_in[k]`` takes its data input from ``scan_in[k]`` and its
scan input from the last top flop of chain k.

The top flops of chain k run from ``scan_in[k]`` to ``lane_scan_in[k]``.
The first of them is the free ``clk`` flop nearest to the port, which
keeps the port path short, mostly a flop at the east end of the south or
north band. From there the chain hops out to its piece of the ring of
bands and comes back to ``lane_scan_in[k]``, both hops being register
paths of a full period. The pieces are equal runs of the ring, with the
flops behind one clock gate kept together, and the piece farthest from
the ports is given its chain first. Putting the top flops after
``lane_scan_out_q[k]`` instead would save no wire, since both port
registers stand beside the port pair, and ``scan_out[k]`` would then no
longer follow the lane in functional mode.

Power grid and IR drop
----------------------

The lane grid has M1 and M2 rails on each row, with M5 and M6 straps every
5.4 um. Over the SRAMs, M5 straps at half that pitch reach the macros' M4
supply pins. The lane's supply pins are its M6 straps. The top grid has
M9 straps of 1.6 um, a VDD and VSS pair every 8 um, over M8 straps of 2 um,
a pair every 6 um. M7 straps of 0.544 um, a pair every 10.8 um, take the
current down to the band cells. Over each lane M7 has straps of its own at
the lane's 5.4 um pitch, which cross every M6 supply pin of the lane with a
via array, and one pair straddles the middle of the pins, where sign-off
draws a lane's whole current.

Static IR drop is at most 3% a rail, shared as 0.5% inside a lane and
2.5% in the top because the two drops add. The 64 SRAMs at 1.8 mW each
give 115 mW, about 1.0 W/mm2 over the 0.113 mm2 die. With the logic the
block comes to about 1.9 W/mm2 (215 mW, 2.7 A/mm2 at 0.7 V). Sign-off
measures 447.8 mW at the sustained workload at TT in run top-c2, 425.7 mW
of it in the lanes at the 53.2 mW of their own run, about twice this
estimate. Both rest on the fakeram power view and are estimates.

The top is fed as the chip would feed it, through pad-sized feeds of 16 x
16 um on M9 at a pitch of 50 um for each rail, with the VSS feeds offset by
25 um from the VDD feeds. Each feed then serves a 50 x 50 um tile, about 7
mA. Taking M8 and M9 at about 0.4 ohm per square, the mesh above is about 2
ohm per square for each rail and direction. Relaxing one tile as a uniform
sheet on a 1 um grid gives 1.7 mV at the tile corner, 0.25% of 0.7 V, and
about 2.3 mV over the lanes, where the density is about a third higher.
That leaves most of the 2.5% (17.5 mV) for the via stacks, the M7 drops to
the lane pins and crowding at the SRAM columns. The pitch matters more than
the mesh. The same sheet fed every 100 um drops about 1.8%, and every 150
um about 5%. A lane, fed at all of its M6 pins, was estimated at about 0.3%
of its 0.5% (the design review, R10). Sign-off ir at both levels
gives the real figures.

Release 1.0 gives 0.27% on VDD and 0.29% on VSS inside the lane (run
lane-c2) and 1.96% on VDD and 2.02% on VSS in the top (run top-c2), with
each lane at the 53.2 mW of its own run. These drops rest on the SRAM
power view and are estimates. The wider M8 straps and the M7 straps at
the lane pitch came from the first top grid, which missed the 2.5% (Top
static IR drop, runs top-g0 to top-g3).

Estimates
---------

The following figures are estimates, and each is replaced by a measured
one when the run that gives it is recorded in ``runs/``:

* the cell counts of the units and the average of 0.12 um2 a cell, and
  with them the lane width and top width
* the SRAM read path and all other figures that rest on the SRAM model,
  which is abstract and has a typical view only
* the clock tree delays (hand estimates from the slow-corner Liberty of
  ``BUFx12f_ASAP7_75t_R`` and the platform's layer resistance and
  capacitance)
* the track counts of the bands
* the power density, the logic power and the IR drops


