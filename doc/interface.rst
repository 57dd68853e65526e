Rotation accumulator interface
==============================

The rotation accumulator (``racc``) takes, for one group of hoisted
rotations, a stream of ciphertext and plaintext residues in the extended
(PQ) basis, multiplies each ciphertext residue by its plaintext residue,
adds the product into a partial sum at the rotated position, and hands each
finished sum to ModDown once. This document gives everything that can be
seen at the ports and registers of ``racc`` and of its partition
``racc_lane``. It is written so that a testbench can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk``
     - 941 ps (1.063 GHz)
     - operand and drain ports, sequencer, index generator, operand
       distribution, drain pipeline, the eight lanes
   * - ``cfg_clk``
     - 1,882 ps, ``clk`` divided by two
     - AXI4-Lite register file and ``cfg_irq``

``cfg_clk`` comes from the same clock generator as ``clk``. Each rising edge
of ``cfg_clk`` lies within 0 to 20 ps after a rising edge of ``clk`` at the
pins, and there is no other relation: either phase of the divider is legal
after power-up. All paths between the two clocks are ordinary single-cycle
synchronous paths (no synchronizer). A signal that goes from ``clk`` to
``cfg_clk`` logic is held for at least two ``clk`` cycles, so exactly one
``cfg_clk`` edge samples it.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low and asynchronous at the pins. Each passes a
two-flop synchronizer and then acts as a synchronous reset. ``rst_n`` acts
in the ``clk`` logic from the third ``clk`` edge after its pin falls, so
``op_ready`` and ``dr_valid`` are low from the fourth. The register file
sees it at the first ``cfg_clk`` edge after that, and from then ARREADY,
AWREADY and WREADY are low and START is refused. ``cfg_rst_n`` acts in the
register file from the second ``cfg_clk`` edge after its pin falls, so
every AXI valid and ready output is low from the third. The abort reaches
the ``clk`` logic at the first ``clk`` edge after that second ``cfg_clk``
edge. Each reset must
be held low for at least **4 cycles of cfg_clk** (8 cycles of ``clk``).
That covers the synchronizer, the reset pipeline to the lanes (two stages),
and the one-stage crossing of each synchronized reset into the other domain.
Both resets may be asserted and released in any order and in any cycle.

What each reset does:

.. list-table::
   :header-rows: 1

   * - event
     - ``clk`` domain
     - ``cfg_clk`` domain
   * - ``rst_n`` alone
     - Sequencer, operand distribution, drain pipeline and all eight lanes
       are reset. A running group is lost: ``op_ready`` and ``dr_valid`` are
       low from the cycle after the synchronized reset reaches them until the
       reset ends. SRAM contents are not cleared and are never read before
       they are written again.
     - Registers keep their values. BUSY clears. ARREADY, AWREADY and WREADY
       are low, except that the half of a write whose other half was already
       accepted is still accepted, so that the write completes. A BVALID or
       RVALID that is already high stays high until taken. A write of START
       that completes during the reset is ignored and answered with SLVERR.
   * - ``cfg_rst_n`` alone
     - A running group is aborted. No further operand beat is accepted and
       no further drain read is issued. The drain drops every beat read
       for the aborted group that has not been taken: ``dr_valid`` and
       ``dr_data`` are 0 from the first ``clk`` edge after the abort
       reaches the ``clk`` logic until the first drain beat of the next
       group. The ``clk`` logic is idle from then on.
     - The register file, AXI state, status and tables are reset to the
       values in the register table. All AXI valid and ready outputs are low
       while the reset lasts. An error flag of the aborted group that is on
       its way when the reset begins may still be set after it ends.
   * - both
     - everything is reset
     - everything is reset

After an abort (``cfg_rst_n`` alone during a group), or after ``rst_n``
alone during a group, the key-switch units and ModDown are still part-way
through the old group, and nothing on the data ports shows where the old
group ended. The integrator must flush or reset both neighbours before the
next START. The drain carries no tag, so a stream that is not flushed stays
misaligned. Every drain beat of the old group is taken at or before the
``clk`` edge at which ``dr_valid`` falls, so a ModDown flushed or reset
after that receives the next group's beat 0 first. After an abort that
edge comes at most 8 ``clk`` cycles after ``cfg_rst_n`` falls, and until
then ModDown can still take beats of the old group, one a cycle.

No port accepts a transfer while the logic behind it is in reset. The lanes
leave reset before the operand and drain ports can accept anything:
``op_ready`` rises no earlier than 4 ``clk`` cycles after ``rst_n`` is seen
high by the synchronizer. An AXI access in the first ``cfg_clk`` cycle after
either reset ends is answered normally (ready may be low until the third
``cfg_clk`` edge after the pin rises; the access then completes).

Top ports
---------

No combinational path runs from an input to an output. Every output comes
from a register, except ``dr_valid`` and ``dr_data``, which are a 2:1 select
between two output registers under a registered select. ``op_data`` goes
straight into registers. ``op_valid`` passes through a few gates into
three registers beside its port. ``dr_ready`` reaches only the output
select of each lane's drain slice (two registers a slice) and one take
register, and no other logic. The AXI4-Lite write inputs reach the
register file's registers through its handshake and address decode within
the same ``cfg_clk`` cycle. ``s_axi_araddr`` goes straight into a register,
and ``s_axi_arvalid`` and ``s_axi_rready`` reach only the ARREADY and RVALID
registers. ``rst_n`` and ``cfg_rst_n`` go straight into their
synchronizers.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - description
   * - ``clk``, ``cfg_clk``
     - 1
     - in
     -
     - clocks
   * - ``rst_n``, ``cfg_rst_n``
     - 1
     - in
     - async
     - resets, active low
   * - ``op_valid``
     - 1
     - in
     - clk
     - operand beat valid
   * - ``op_data``
     - 690
     - in
     - clk
     - operand beat, layout below
   * - ``op_ready``
     - 1
     - out
     - clk
     - operand beat accepted when ``op_valid`` and ``op_ready`` are both high
   * - ``dr_valid``
     - 1
     - out
     - clk
     - drain beat valid
   * - ``dr_data``
     - 448
     - out
     - clk
     - drain beat, layout below
   * - ``dr_ready``
     - 1
     - in
     - clk
     - drain beat taken when ``dr_valid`` and ``dr_ready`` are both high
   * - ``s_axi_awaddr``
     - 12
     - in
     - cfg_clk
     - AXI4-Lite write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1 each
     - in, out
     - cfg_clk
     -
   * - ``s_axi_wdata``
     - 32
     - in
     - cfg_clk
     -
   * - ``s_axi_wstrb``
     - 4
     - in
     - cfg_clk
     - byte strobes, honoured on every writable field
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1 each
     - in, out
     - cfg_clk
     -
   * - ``s_axi_bresp``
     - 2
     - out
     - cfg_clk
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1 each
     - out, in
     - cfg_clk
     -
   * - ``s_axi_araddr``
     - 12
     - in
     - cfg_clk
     -
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1 each
     - in, out
     - cfg_clk
     -
   * - ``s_axi_rdata``
     - 32
     - out
     - cfg_clk
     -
   * - ``s_axi_rresp``
     - 2
     - out
     - cfg_clk
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1 each
     - out, in
     - cfg_clk
     -
   * - ``cfg_irq``
     - 1
     - out
     - cfg_clk
     - level interrupt, high while any enabled status bit is set
   * - ``scan_en``
     - 1
     - in
     - clk
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 36 each
     - in, out
     - clk, cfg_clk for bits 35:32
     - scan chains: chains 4l to 4l+3 run through lane l, chains 32 to 35
       hold the top's ``cfg_clk`` logic. In shift mode a lane chain passes
       about 229 of the top's ``clk`` flops and one ``clk`` register of the
       top before the lane, and one ``clk`` register after it. In
       functional mode that first register takes ``scan_in[k]``, so
       ``scan_out[k]`` of a lane chain follows the lane's ``scan_out`` by
       one cycle in every mode. Which top flops a chain holds is decided by
       placement. In the RTL ``scan_out`` of chains 32 to 35 is 0.

Operand beat (``op_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 84l+27 : 84l
     - ``ct0`` of input lane l (l = 0 to 7)
   * - 84l+55 : 84l+28
     - ``ct1`` of input lane l
   * - 84l+83 : 84l+56
     - ``pt`` of input lane l
   * - 679 : 672
     - limb tag
   * - 689 : 680
     - address tag a

Beat a of a pass carries source positions k = 8a + l, l = 0 to 7, of the
8,192-position tile. Every residue must be below the limb's modulus q. The
plaintext residue is in Montgomery form (pt = d * 2^28 mod q for a
diagonal value d).

Drain beat (``dr_data``)
~~~~~~~~~~~~~~~~~~~~~~~~

Bits 56l+27:56l hold ``c0`` and 56l+55:56l+28 hold ``c1`` of position
8d + l, for drain beat d (0 to 1,023) of a limb. Values are fully reduced
(below q).

Register map
------------

Addresses are byte addresses on the 12-bit AXI4-Lite address. Bits 1:0 of
the address are ignored. Reserved bits read 0 and ignore writes. A read or
write of an address that is not listed returns SLVERR; a read then returns
0 and a write changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5241_4343
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 START (write 1 to start a group, reads 0); bit 1
       PARITY_INVERT (every residue written to a lane bank gets its parity
       bit inverted while this is 1)
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 BUSY (RO); bit 1 DONE; bit 2 ADDR_TAG_ERR; bit 3 LIMB_TAG_ERR;
       bit 4 START_ERR; bits 15:8 PARITY_ERR, one per partition. Bits 1 to
       15 are sticky and cleared by writing 1.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - bits 15:1 enable the matching STATUS bit onto ``cfg_irq``; bits 7:5
       read back what was written and enable nothing
   * - 0x010
     - GROUP
     - RW
     - 0
     - bits 3:0 ROTATIONS_M1 (R - 1, R = 1 to 16); bits 12:8 LIMBS_M1
       (L - 1, L = 1 to 32); bits 23:16 FIRST_LIMB_TAG
   * - 0x014
     - CYCLES
     - RO
     - 0
     - bits 31:0 the cycle count of the running or last group (see Group
       cycle count)
   * - 0x100 + 8i
     - MOD_Q[i], i = 0 to 31
     - RW
     - 0
     - bits 27:0 modulus q of limb i of the group
   * - 0x104 + 8i
     - MOD_QINV[i]
     - RW
     - 0
     - bits 27:0 q' = -q^-1 mod 2^28
   * - 0x200 + 4r
     - GALOIS[r], r = 0 to 15
     - RW
     - 0x1
     - bits 13:0 the entry g of rotation r; bit 0 always reads 1

``cfg_irq`` is registered: it rises in the ``cfg_clk`` cycle after an
enabled STATUS bit is set or enabled, and falls in the cycle after the last
enabled set bit is cleared or disabled.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The port takes one read and one write at a time. A write address and its
data may arrive in either order or together; each is accepted on its own
handshake and the write is performed in the cycle in which the second of the
two is accepted. BVALID rises in the next cycle. A new write (read) is not
accepted while its response is waiting.

Outside reset, ARREADY waits for ARVALID. It rises in the cycle after one
in which ARVALID is high, ARREADY is low and no read data is left waiting
(RVALID low, or taken in that cycle), and it is never high for two cycles
in a row. The register file copies ARADDR at the end of every cycle and
decodes the read from that copy, so ARADDR must stay stable while ARVALID
is high, as AXI requires of the master. A read is performed in the cycle in
which its address is accepted, and RVALID rises in the next cycle. A read
therefore takes two cycles from the first cycle of ARVALID to RVALID, and
reads that follow each other with RREADY high complete one every two
cycles, as in this example:

.. list-table::
   :header-rows: 1

   * - ``cfg_clk`` cycle
     - ARVALID
     - ARREADY
     - RVALID
     - at the end of the cycle
   * - 0
     - 1
     - 0
     - 0
     - ARADDR (read A) is copied
   * - 1
     - 1
     - 1
     - 0
     - read A is accepted and performed
   * - 2
     - 1
     - 0
     - 1
     - data of A is taken, ARADDR (read B) is copied
   * - 3
     - 1
     - 1
     - 0
     - read B is accepted and performed
   * - 4
     - 0
     - 0
     - 1
     - data of B is taken

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a read and a write to one address, performed in the same cycle
     - the read returns the value before the write
   * - a write to GROUP, MOD_Q, MOD_QINV or GALOIS while BUSY
     - not performed, answered with SLVERR; the group keeps the values that
       it started with
   * - START while BUSY, or while ``rst_n`` is in reset
     - START is ignored and START_ERR is set; the rest of the CTRL write
       (PARITY_INVERT) is performed, and the response is OKAY while BUSY,
       SLVERR during ``rst_n``. A START performed before the register file
       sees ``rst_n`` is answered OKAY. Its group is lost with the reset, and
       BUSY clears.
   * - a W1C write to STATUS in the cycle in which the clock domain sets the
       same bit
     - the bit stays set
   * - writing PARITY_INVERT during a group
     - allowed; it takes effect in the lanes within 4 ``clk`` cycles

Group operation
---------------

Software loads MOD_Q and MOD_QINV for each limb, GALOIS for each rotation,
and GROUP, then writes START. BUSY is set from the cycle after the START
write. The group has R rotations and L limbs. For limb i (0 to L-1) the
expected limb tag is FIRST_LIMB_TAG + i modulo 256 and the modulus is entry
i. For each limb the key-switch side sends R passes of 1,024 beats. Pass r
uses the entry g = GALOIS[r].

The unit scatters: source position k goes to destination position

    dest(k) = (k * g + (g - 1) / 2) mod 8192

which applies the automorphism X to X^e with e = g^-1 mod 16384. For a
rotation with Galois element e, software writes g = e^-1 mod 16384. The
same permutation written as a gather is out[j] = in[(j * e + (e - 1) / 2)
mod 8192]. Example: for g = 5, source position 1 goes to destination 7.

The plaintext is multiplied before the rotation. For a hoisted sum
sum over r of d_r[j] * ct_r(rotated)[j], the residue sent as ``pt`` at source
position k must therefore be the diagonal value that belongs to destination
dest(k), in Montgomery form: pt[k] = d_r[dest(k)] * 2^28 mod q. Software
permutes each diagonal this way when it encodes it.

For each component c (0 and 1) and each position j the unit computes

    S[j] = sum over passes r of MontMul(ct_c[k], pt[k]) mod q, with j = dest_r(k)

where MontMul(a, b) = a * b * 2^-28 mod q, fully reduced. Pass 0 of a limb
writes the product, and later passes add to the stored sum with a modular
adder (result below q). After the last pass of a limb the unit drains it:
drain beat d carries positions 8d to 8d+7, for d = 0 to 1,023, and then the
next limb starts. DONE is set, and BUSY cleared, in the first ``cfg_clk``
cycle that starts at least one ``clk`` cycle after the ``clk`` edge at which
the last drain beat of the last limb is taken. Every error bit that a group
sets is set no later than its DONE.

The address tag of beat a must equal a (its count within the pass) and the
limb tag must equal the expected tag. The unit addresses by its own count.
A tag that differs sets ADDR_TAG_ERR or LIMB_TAG_ERR, and the beat is
processed as if its tags were right.

Operand and drain flow
~~~~~~~~~~~~~~~~~~~~~~

``op_ready`` is high only while a group is running and its current limb
still needs beats; the unit never accepts more than R * 1,024 beats for a
limb. It can be low in any cycle, including within a pass (the issue rules
below). While a limb drains, ``op_ready`` is low. The first beat of the
next limb can be accepted while that drain is still being delivered.
``op_valid`` may fall before its beat is accepted. A beat is taken only in
a cycle in which ``op_valid`` and ``op_ready`` are both high.

``dr_valid``, once high, stays high with ``dr_data`` unchanged until the
beat is taken, or until ``rst_n`` or an abort withdraws it. ``dr_ready``
may be low for any number of cycles. A stalled drain holds back only the
drain: beats of the next limb are still accepted
until the drain is needed again.

While ``dr_valid`` is low, ``dr_data`` shows the drain beat that was taken
before the last one taken, counting only beats taken since the last
``rst_n`` or abort, and 0 where there is no such beat. The port has two output
registers that are filled and shown in turn, and a register keeps its beat
after the beat is taken. For example, once beat 1,023 of the last limb of a
group is taken, ``dr_data`` shows beat 1,022 of that limb until the first
drain beat of the next group.

``rst_n`` clears both registers, so ``dr_data`` is 0 from the second ``clk``
edge after ``rst_n`` rises at the latest, and stays 0 until the first drain
beat. An abort clears them too, as the reset table gives.

Issue rules and bank schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition stores its sums in eight banks of 256 words. The bank of
lane address A (0 to 1,023) is {component, A[0], A[9]} and the word is
A[8:1]. The read-to-write-back interval of a bank is 3 cycles, and a bank
can either read or write in a cycle. With two multipliers per lane, beats
are issued to the lanes under two rules:

1. Consecutive beats are issued one cycle apart or at least three cycles
   apart, never exactly two.
2. A beat is not issued while its bank {A[0], A[9]} in any partition equals
   the bank, in that partition, of the beat issued three cycles earlier.

In a natural-order pass the beat three cycles back is an odd number of beats
earlier, so the two rules never stall it. After a change of g the first
three beats of the new pass can wait; a change costs at most four cycles.
Two beats that reach the adder within two cycles of each other on the same
address are forwarded, so the order of sums is kept. With
``MULTIPLIERS_PER_LANE`` = 1 a lane needs two cycles a beat: beats are
issued at least two cycles apart, and rule 2 still applies (beats three
cycles apart across a change of g can otherwise meet a write-back).

Before the first drain read of a limb, the unit waits 11 cycles after the
issue of the limb's last beat, so that every write-back has landed. Each
lane checks, by assertion, that no drain read meets a write in flight.

Throughput
~~~~~~~~~~

A pass with no gap on ``op_valid`` takes 1,024 cycles from its first to its
last accepted beat, and up to four more when it follows a change of g. A limb takes about (R + 1) * 1,024 cycles plus the
flush and at most four cycles for each change of g.

With ``MULTIPLIERS_PER_LANE`` = 1 and no gap on ``op_valid``, a beat is
issued every other cycle. No beat is then issued three cycles after another,
so rule 2 never holds one and a change of g costs nothing. Every pass of a
limb after the first takes exactly 2,048 cycles, from the last accepted beat
of the pass before to its own last accepted beat. The first pass of a group
takes at most 2,047 cycles from its first to its last accepted beat, and a
limb at most R * 2,048 - 1 cycles from its first to its last accepted beat.

Parity
~~~~~~

Every residue in a bank is stored with even parity in bit 28 (bit 28 is the
XOR of bits 27:0); bits 31:29 are 0. An accumulation read whose parity
fails sets PARITY_ERR of that partition, and its sum is written back with
bit 28 inverted, so that the error stays with the word until it is drained.
A value taken from the forwarding path counts as failed when the write it
forwards was itself written with inverted parity. The two causes of
inversion (a failed read and PARITY_INVERT) each invert bit 28, so a failed
word written back while PARITY_INVERT is 1 has good parity again, and only
PARITY_ERR records the failure. A drain read whose parity
fails also sets PARITY_ERR of that partition. Data bits are passed on
unchanged in both cases.

Reference cycle count
~~~~~~~~~~~~~~~~~~~~~

The reference model counts cycles for the former banking (four 256x64
banks a partition, c0 and c1 side by side in one word, the same
{A[0], A[9]} bank index and the same 3-cycle read-to-write-back interval)
under the rules above, with ``op_valid`` and ``dr_ready`` always high. The
count runs from the first accepted operand beat of the group to the last
drain beat taken, both included. The model takes the first beat of the
group as issued 2 cycles after it is accepted, issues the first drain read
of a limb 11 cycles after that limb's last beat, issues one drain read a
cycle, takes each drain beat 7 cycles after its read is issued, and issues
the next limb's first beat no earlier than the cycle after the last drain
read of the limb before. With ``MULTIPLIERS_PER_LANE`` = 1 the model counts
the same way, with beats issued at least two cycles apart. The measured count
must not exceed 1.01 times the model's.

Group cycle count
~~~~~~~~~~~~~~~~~

CYCLES counts ``clk`` cycles over the interval of the reference cycle
count, from the cycle in which the first operand beat of the group is
accepted to the cycle in which its last drain beat is taken, both included.
Every cycle in between counts, including cycles with ``op_valid`` or
``dr_ready`` low, the flush and drain of each limb and the wait between
limbs. After a group CYCLES therefore holds the count that the testbench
measures, which must not exceed 1.01 times the reference. For the workload
case, whose reference is 9,249 cycles, that is at most 9,341 (0x0000_247D).

The count is 32 bits wide and stops at 0xFFFF_FFFF (about 4.0 s at
1.063 GHz). A write to CYCLES is answered OKAY and changes nothing, as for
ID.

.. list-table::
   :header-rows: 1

   * - event
     - CYCLES
   * - START taken up by the ``clk`` domain
     - cleared to 0, and stays 0 until the first operand beat is accepted
   * - first operand beat of the group accepted
     - counts from 1 in that cycle
   * - last drain beat of the group taken
     - that cycle is the last one counted, and the value holds until the
       next START is taken up
   * - ``rst_n``, alone or with ``cfg_rst_n``
     - cleared to 0
   * - ``cfg_rst_n`` alone during a group
     - the count stops when the abort reaches the ``clk`` domain and keeps
       its value until the next START is taken up
   * - ``cfg_rst_n`` alone between groups
     - unchanged
   * - START refused (while BUSY or during ``rst_n``)
     - unchanged

The ``clk`` domain takes up an accepted START in the ``clk`` cycle after
the write is performed, or a few cycles later when the START is written
just as ``rst_n`` ends and the ports are not yet open. A read performed in
the same ``cfg_clk`` cycle as the START write therefore returns the
previous value, as for any register written in that cycle.

The register file copies CYCLES straight from the ``clk`` counter into its
read data, as an ordinary synchronous path. Unlike the other signals that
cross to ``cfg_clk``, the count is not held for two ``clk`` cycles, because
it steps at every ``clk`` edge while a group runs. A read performed while a
group runs returns the count through the last ``clk`` cycle before the
``cfg_clk`` cycle in which the read is performed, or through the first
``clk`` cycle of it. The netlist with its delays returns the former. A
simulation without delays returns the former when the ``cfg_clk`` edge
falls at the same time as the ``clk`` edge, and the latter when it falls
later in its 0 to 20 ps window. Reads that follow each other never return
a smaller value. A read performed in any ``cfg_clk`` cycle after the one in
which DONE is set returns the final count of the group exactly.

Partition ports (``racc_lane``)
-------------------------------

Each lane holds, for 1,024 of the 8,192 positions, the sums of both
components. Every input is registered at the lane's pins and every output
comes from a register. The lane is tested where it stands, inside ``racc``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk``
     - 1
     - in
     -
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, already synchronized by the top and
       low for at least 7 cycles
   * - ``beat_valid``
     - 1
     - in
     - a beat for this partition
   * - ``beat_init``
     - 1
     - in
     - first pass of the limb: write the product, read nothing
   * - ``beat_addr``
     - 10
     - in
     - lane address A
   * - ``beat_ct0``, ``beat_ct1``, ``beat_pt``
     - 28 each
     - in
     - residues
   * - ``mod_q``, ``mod_qinv``
     - 28 each
     - in
     - modulus of the current limb; held stable while beats are in flight
   * - ``parity_invert``
     - 1
     - in
     - CTRL.PARITY_INVERT
   * - ``drain_valid``
     - 1
     - in
     - drain read request
   * - ``drain_addr``
     - 10
     - in
     - lane address to drain
   * - ``drain_out_valid``
     - 1
     - out
     - drain data valid, registered 4 edges after the request is captured
   * - ``drain_out_c0``, ``drain_out_c1``
     - 28 each
     - out
     - drained sums
   * - ``drain_out_parity_error``
     - 1
     - out
     - the drained word of either component failed its parity check
   * - ``acc_parity_error``
     - 1
     - out
     - one-cycle pulse: an accumulation read failed its parity check
   * - ``scan_en``
     - 1
     - in
     -
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - four scan chains; ``scan_out`` is 0 in the RTL

Latencies inside a lane, counted in ``clk`` edges from the edge at which a
beat is captured at the lane's pins (edge 0): the Montgomery product is
registered at edge 7, the bank read address is captured by the SRAM at edge
6 (E0), the read data passes the bank mux and is registered at edge 7 (E1),
the sum is registered at edge 8 (E2), and the SRAM writes it at edge 9
(E3). A drain request captured at edge 0 is read by the SRAM at edge 2 and
its result is registered at the lane outputs at edge 4. The top issues the
beat one edge before edge 0, so issue to E3 is 10 cycles, and the flush is
11.
