Verification
============

The design is checked by one self-checking testbench of ``racc``
(``tb/racc_tb.sv``), written from ``doc/interface.rst``, and by the Python
reference model in ``model/``. The model computes the exact sums of every
case and the cycle count of the former banking, and writes the case files
that the testbench reads. Every lane is tested where it stands, inside
``racc``.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` written by
``model/gen_cases.py`` (the files say so in their first line). All files
are read with ``$readmemh``, one value per line, and lines starting with
``//`` are comments.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``config.hex``
     - 88 words of 32 bits
     - word 0 0x52414343; 1 rotations R; 2 limbs L; 3 first limb tag;
       4 reference cycle count; 5 operand beats (L * R * 1024); 6 drain
       beats (L * 1024); 7 zero; 8 to 39 q of limbs 0 to 31 (0 past L);
       40 to 71 q' of limbs 0 to 31; 72 to 87 GALOIS entries g of
       rotations 0 to 15 (1 past R)
   * - ``operands.hex``
     - one 690-bit ``op_data`` value a line (173 hex digits)
     - in the order limb, pass, beat, with correct tags
   * - ``drain.hex``
     - one 448-bit ``dr_data`` value a line (112 hex digits)
     - in the order limb, drain beat

The cases:

.. list-table::
   :header-rows: 1

   * - case
     - R
     - L
     - rotations
   * - ``workload``
     - 8
     - 1
     - Galois elements 5^1 to 5^8, the sustained workload
   * - ``basic``
     - 2
     - 2
     - two random elements that are not their own inverse
   * - ``galois``
     - 4
     - 1
     - table entries g = 625 then 3125 (the entries themselves, not the
       elements, are 5^4 and 5^5), then entries 8505 and 7879 (elements
       5^6 and -5^6), across whose change every lane forwards
   * - ``drain_hazard``
     - 2
     - 1
     - a random element, then 16383, whose last beats write lane
       addresses 2, 1 and 0, the first drained

Testbench runs
--------------

The bench drives ``clk`` from ``+period_ns`` and makes ``cfg_clk`` itself
at half that rate. Each ``cfg_clk`` edge rises 0 to 20 ps after a ``clk``
edge, and the offset and the divider phase are drawn from ``+seed`` (the
offset is 0 for seeds that are multiples of 3). Inputs change a fraction of
a cycle after the clock edge, and every handshake is decided from the
values that the next edge will sample.

For every group that it runs, the bench computes the sums itself from the
operands that it sends. Where a case file covers the same group, the run
stops at once if the two disagree, so ``drain.hex`` checks the bench as
well as the design. Every drain beat taken is compared with these sums, and
a beat that is offered must keep ``dr_data`` until it is taken. Register
reads are compared with a copy of the register file kept by the bench.
Nothing is judged before the first reset has been released. A run prints
``BENCH PASS`` last, or stops at its tenth error, or stops at its watchdog
of 60,000 ``clk`` cycles.

Each run is one ``+test`` with a fixed ``+seed``. The sign-off command adds
``+period_ns`` last.

.. list-table::
   :header-rows: 1
   :widths: 14 24 52 10

   * - run
     - plusargs
     - what it checks
     - finding
   * - workload
     - ``+test=workload +seed=1``
     - Case ``workload`` with ``op_valid`` and ``dr_ready`` always high.
       It prints ``FIGURE cycles`` (first accepted operand beat to last
       drain beat taken, both included), ``FIGURE ref_cycles`` (word 4 of
       ``config.hex``) and ``FIGURE pass_cycles`` (the first pass). It
       fails when cycles exceed 1.01 times ref_cycles, when the first pass
       takes more than 1,024 cycles, or when a limb takes more than
       R * 1,024 cycles plus 4 for each change of g. No beat may be
       accepted after the last one while ``op_valid`` stays high.
     - R1
   * - stress
     - ``+test=stress +case=basic +seed=2``
     - Case ``basic`` with random gaps and bursts of idle cycles on
       ``op_valid``, random backpressure on ``dr_ready``, and a first limb
       tag of 255, so that the second limb's tag wraps to 0. STATUS is
       read while the group runs and must show BUSY alone.
     - R2, R11
   * - galois
     - ``+test=galois +seed=3``
     - Case ``galois`` (entries 625 then 3125, then a change across which
       every lane forwards) with both handshakes always high. Every beat,
       and the same cycle bounds as ``workload`` against the case's own
       reference, printed as ``galois_cycles`` and ``galois_ref_cycles``.
     - R1, R2
   * - drain_hazard
     - ``+test=drain_hazard +seed=4``
     - Case ``drain_hazard``, whose last pass (g = 16383) writes the first
       drained addresses last, with both handshakes always high. Every
       beat and the cycle bounds.
     - R3
   * - tags
     - ``+test=tags +seed=5``
     - Case ``basic`` with a wrong address tag in mid-pass and on the first
       beat of a pass, a wrong limb tag, and a beat with both wrong. The
       matching STATUS bit rises and no other, ``cfg_irq`` follows
       IRQ_ENABLE and W1C, and every drain beat is still correct.
     - R4
   * - axi
     - ``+test=axi +seed=6``
     - Reset value of every register, address bits 1:0 ignored, random
       data and byte strobes on every writable register, reserved bits,
       read-only registers, SLVERR and zero data on unmapped addresses,
       AW and W up to 3 cycles apart in either order, BVALID and RVALID in
       the cycle after the access, a read and a write of one address in
       the same cycle, no second access while a response waits. A short
       group covers table and GROUP writes while BUSY (SLVERR, values and
       data unchanged), START while BUSY (OKAY, START_ERR, PARITY_INVERT
       taken), W1C with strobes, and the cycle in which ``cfg_irq``
       changes after a write.
     -
   * - reset_clk
     - ``+test=reset_clk +seed=7``
     - ``rst_n`` alone in mid-pass and in mid-drain. A waiting RVALID or
       BVALID stays until taken, the data half of a started write is
       taken (a START that way is refused with SLVERR and START_ERR), no
       new read is accepted, ``op_ready`` and ``dr_valid`` stay low, BUSY
       clears and the registers keep their values. In the first cycle
       after, operands are offered, a read waits to be answered, and
       START is written (refused or taken, with ``op_ready`` low for 4
       cycles). A new group then runs to the end.
     - R5
   * - reset_cfg
     - ``+test=reset_cfg +seed=8``
     - ``cfg_rst_n`` alone in mid-pass and in mid-drain, while the operand
       and drain drivers and a STATUS poller keep going. No beat is
       accepted afterwards, every AXI ready and valid and ``cfg_irq`` stay
       low while the reset lasts, drain beats already read arrive in order
       and then ``dr_valid`` stays low, and every register reads its reset
       value. ID is read in the first cycle after. The bench then flushes
       its streams and runs a new group to the end.
     - R5
   * - reset_both
     - ``+test=reset_both +seed=9``
     - Both resets together for exactly 4 ``cfg_clk`` cycles: at power-on,
       in each of the 8 ``clk`` cycles after a START write, each of the 10
       after a beat with a wrong tag, and each of the 4 after the last
       drain beat of a checked group. After each, no group starts, both
       data ports stay idle, and the registers and ``cfg_irq`` are at
       reset. A short group closes the run.
     - R5
   * - parity
     - ``+test=parity +seed=10``
     - Case ``basic`` with PARITY_INVERT during the first pass of the first
       limb. The second pass sets all eight PARITY_ERR bits and
       ``cfg_irq``. They are cleared while the drain is held, and the
       drain reads set them again. Every drain beat is correct and the
       second limb sets nothing.
     - R7
   * - stall
     - ``+test=stall +seed=11``
     - Case ``basic`` with the last drain beat of the first limb held back
       while every beat of the second limb is accepted, and with operands
       held off before START and once in the second limb.
     - R11
   * - stress
     - ``+test=stress +case=galois +seed=12``
     - As the first ``stress`` run, on case ``galois``, so that gaps fall
       around the changes of g.
     - R1, R2

Some rules in ``doc/interface.rst`` are not checked by these runs. A W1C
write that meets a set of the same bit cannot be placed in a chosen cycle
from the ports, so "the bit stays set" is not tested. The forwarding path
is not given inverted parity, the 4-cycle limit for PARITY_INVERT to take
effect is only covered by waiting longer, and ``MULTIPLIERS_PER_LANE`` = 1
is not run because the bench does not override parameters. The scan ports
are held at 0.
