Verification
============

The design is checked by one self-checking testbench of ``racc``
(``tb/racc_tb.sv``), written from the interface specification, and by the Python
reference model in ``model/``. The model computes the exact sums of every
case and the cycle count of the former banking, and writes the case files
that the testbench reads. Every lane is tested where it stands, inside
``racc``.

Case files
----------

Each bench case is a folder ``tests/cases/NAME/`` written by
``model/gen_cases.py`` (the files say so in their first line). The folder
``tests/cases/vt_mostly_slvt/`` is different: it holds a small netlist,
written by hand, on which the threshold-share check must fail. All files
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
       beats (L * 1024); 7 reference cycle count with one multiplier;
       8 to 39 q of limbs 0 to 31 (0 past L);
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
a beat that is offered must keep ``dr_data`` until it is taken. In every
cycle in which ``dr_valid`` is low, ``dr_data`` must show the beat taken
before the last one since ``rst_n`` or an abort, or 0 where there is none,
as the interface specification states. This is judged from the second
``clk`` edge after ``rst_n`` rises, so after the power-on reset and after
every later ``rst_n``. After an abort the bench finds the ``clk`` edge at
which the drain is cleared (the first ``clk`` edge after the abort reaches
the ``clk`` logic), and from that edge ``dr_valid`` and ``dr_data`` must be
0 until the next group has sent its first limb. Register
reads are compared with a copy of the register file kept by the bench.
In every run the read channel is also judged cycle by cycle, on the values
that each ``cfg_clk`` edge samples: ARREADY is high exactly in the cycles
that follow one with ARVALID high, ARREADY low and no read data left
waiting, RVALID rises in the cycle after a read is accepted and stays until
taken, and RDATA and RRESP do not change while the data waits. The cycles
from a reset until 4 ``cfg_clk`` cycles after both resets are high again
are not judged there, because ready may be low for a few cycles after a
reset. Nothing is judged before the first reset has been released. A run prints
``BENCH PASS`` last, or stops at its tenth error, or stops at its watchdog
of 60,000 ``clk`` cycles.

Each run is one ``+test`` with a fixed ``+seed``. The sign-off command adds
``+period_ns`` last. The twelve runs simulate about 142,000 ``clk`` cycles
together (the workload run alone about 9,500, the galois run about 26,000),
which takes 10 to 15 s of CPU time on the RTL.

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
       every lane forwards from its sum register) with both handshakes
       always high. Every beat, and the same cycle bounds as ``workload``
       against the case's own reference, printed as ``galois_cycles`` and
       ``galois_ref_cycles``. Then the forwarding group below, with the
       same handshakes and the same bound on each limb.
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
       read-only registers, SLVERR and zero data on unmapped addresses.
       Every table word is written in rising and then in falling address
       order, and all registers are read back after each order, so a write
       that also lands in another word is seen. AW and W up to 3 cycles
       apart in either order, BVALID and RVALID in the cycle after the
       access, a read and a write of one address in the same cycle, no
       second access while a response waits. Eight reads follow each
       other with ARVALID held high: the first three with RREADY high,
       accepted every two cycles, then with the data held 1 to 8 cycles,
       where the next read must be accepted in the cycle after the data
       is taken. One of them is unmapped. While the first half of a
       write is held, the same half of a second write is offered and must
       wait until the first response is taken. A short group covers table
       and GROUP writes while BUSY (SLVERR, values and data unchanged),
       START while BUSY (OKAY, START_ERR, PARITY_INVERT taken), W1C with
       strobes, and the cycle in which ``cfg_irq`` changes after a write.
       A write to IRQ_ENABLE with W two cycles ahead of AW leaves CTRL as
       it was, and every unmapped word one index bit away from a register
       answers SLVERR.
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
     - First two aborts with the drain full. A group of one limb and one
       rotation stops taking drain beats after beat 500, and 30 cycles
       later ``cfg_rst_n`` is held low for 4 ``cfg_clk`` cycles. ModDown
       then keeps ``dr_ready`` low until the next group's operands are all
       in, or raises it before the next START. Either way the first beat
       taken must be beat 0 of the new group, which must deliver 1,024
       correct beats and end with DONE alone. Then ``cfg_rst_n`` alone in
       mid-pass and in mid-drain, while the operand and drain drivers and
       a STATUS poller keep going. No beat is accepted afterwards, every
       AXI ready and valid and ``cfg_irq`` stay low while the reset lasts,
       and every register reads its reset value. ID is read in the first
       cycle after. Drain beats may still be taken, in order, up to the
       edge at which the drain is cleared, and none after it. The bench
       then flushes its streams and runs a new group to the end.
     - R5
   * - reset_both
     - ``+test=reset_both +seed=9``
     - Both resets together for exactly 4 ``cfg_clk`` cycles: at power-on,
       in each of the 8 ``clk`` cycles after a START write, each of the 10
       after a beat with a wrong tag, and each of the 4 after the last
       drain beat of a checked group. After each, ID is read in the first
       ``cfg_clk`` cycle, no group starts, both data ports stay idle, and
       the registers and ``cfg_irq`` are at reset. A short group closes the
       run.
     - R5
   * - parity
     - ``+test=parity +seed=10``
     - Case ``basic`` with PARITY_INVERT during the first pass of the first
       limb. The second pass sets all eight PARITY_ERR bits and
       ``cfg_irq`` while its last beat is held back, so before any drain
       read. They are cleared, set again by that last beat and the drain
       reads that fill the drain buffer, and cleared again while the drain
       is held. The drain reads then set them once more. Every drain beat
       is correct and the second limb sets nothing. Then the forwarded
       parity group below, and a last group whose second pass reads every
       word with PARITY_INVERT still set, so that each word is written
       back inverted twice.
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

Groups made by the bench
~~~~~~~~~~~~~~~~~~~~~~~~

Two runs add groups that the bench makes itself, with random residues from
``+seed`` and no case file. Both use the table entries 5309, 3987, 10077,
1789, 13917, 6525, 2803, 503 and 4375. At each of their eight changes of
g, the last beat of the old pass and beats 0 and 1 of the new pass issue
back to back, and beat 1 takes its addend from the write register (the
beat two ahead) in exactly one partition. The changes reach partitions 5,
4, 1, 2, 7, 0, 6 and 3 in that order. No case file does this. We searched
every odd second entry after a few first entries, with the issue rules of
the reference model and no gap on ``op_valid``, and no change made more
than one partition forward this way.

The forwarding group of the galois run has two limbs on these entries.
On the last beat of every pass but the last, pt is the Montgomery form of
1 and ct is chosen so that the sum left there is 0x5555555 or 0xAAAAAAA,
alternating with pass and limb, and c1 gets the other one. Every
partition therefore forwards both values in both components, and a wrong
bit anywhere in the forwarded word changes a drained sum. Beats 16 to 79
of every pass carry operands whose product ct * pt has its low 28 bits
within 64 of 0 or of 2^28. Only such products carry an error in the low
half of the m * q tree of a multiplier into its result, and random
operands give one about once in two million products. The second limb's
modulus is the first limb's prime with bits 25:1 inverted, printed by the
run (Known survivors). An NTT-friendly prime has q = 1 mod 2^14, so bits 13:1 of q
are zero and the tree columns that they feed never see a one. The case
files use only such primes. The interface specification asks only that every
residue is below q and that q' = -q^-1 mod 2^28, so we take it to cover
any odd q.

The forwarded parity group of the parity run has one limb of ten passes,
the last on 4375 again. At each change the stream pauses before the last
beat of the old pass, and PARITY_INVERT is set for exactly that beat and
beats 0 and 1 of the new pass. Because nothing was issued in the cycles
before, the three issue back to back. Beat 1 then fails its check through
the write register in one partition, and STATUS must show that
partition's PARITY_ERR alone. The failed read and PARITY_INVERT each invert
the parity that beat 1 writes, so that word has good parity again, and
the beat of the next pass that reads it is issued alone and must leave
that PARITY_ERR clear. The entries were chosen so that no beat inside a
window reads a word inverted in an earlier window. Words inverted in the
windows are read by later passes and by the drain, so all eight
PARITY_ERR bits are set when the group ends. These checks rely on the
unit issuing each beat as soon as the issue rules of the interface specification
allow it.

Known survivors
~~~~~~~~~~~~~~~

Run c2 left two control-logic mutants alive at each level. With the
testbench that judges ``dr_data`` while ``dr_valid`` is low, the default
draws leave only 109 of ``racc`` and 96 of ``racc_lane``, both argued below.
We also drew more mutants with
``--seed 1`` and ``--seed 2`` on the released design with that testbench.
A mutant's number belongs to its draw, so 104 of run c2 and 104 of the lane
draw with seed 1 are different mutants. Each survivor now either fails a
run of the testbench or is shown below to change no output in any state
that the interface specification allows.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 46 28

   * - level
     - draw
     - mutant
     - change
     - now
   * - ``racc``
     - run c2
     - 99
     - ``rtl/lane/racc_bank_steer.sv:109``: the reset term of ``u_lane3``
       inverted in the enable of the c1 read register gate
     - caught by ``reset_clk``
   * - ``racc``
     - run c2
     - 109
     - ``rtl/lane/racc_lane.sv:211``: the reset of the drain stage valids of
       ``u_lane5`` stuck at 0
     - equivalent under the interface, below
   * - ``racc_lane``
     - run c2
     - 96
     - ``rtl/lane/racc_lane.sv:235``: ``^read_word[1]`` stuck at 0 in
       ``drain_out_parity_error``
     - equivalent under the interface, below
   * - ``racc_lane``
     - run c2
     - 104
     - ``rtl/lane/racc_lane.sv:218``: the reset term stuck at 0 in the enable
       of the drain output gate
     - caught by every run
   * - ``racc_lane``
     - seed 1
     - 26
     - ``rtl/lane/racc_mod_add.sv:43``: the bank read term stuck at 0 in
       ``read_failed`` of c1
     - caught by ``parity``
   * - ``racc_lane``
     - seed 1
     - 93
     - ``rtl/lane/racc_lane.sv:52``: the reset value of ``beat_valid_q``
       inverted (1 during reset)
     - equivalent under the interface, below
   * - ``racc_lane``
     - seed 1
     - 104
     - ``rtl/lane/racc_hazard.sv:44``: the reset of the beat valid shift
       register lost
     - equivalent under the interface, below
   * - ``racc_lane``
     - seed 2
     - 15
     - ``rtl/lane/racc_mont_mul.sv:139``: bit 28 of m * q row 20 of c0
       (``q[8] & m[20]``) stuck at 0
     - caught by ``galois``
   * - ``racc_lane``
     - seed 2
     - 17
     - ``rtl/lane/racc_mont_mul.sv:125``: ``t_low_nonzero_4`` of c1 stuck at 1
     - caught by ``galois``
   * - ``racc_lane``
     - seed 2
     - 105
     - ``rtl/lane/racc_lane.sv:235``: ``^read_word[0]`` stuck at 0 in
       ``drain_out_parity_error``
     - equivalent under the interface, as 96
   * - ``racc_lane``
     - seed 2
     - 107
     - ``rtl/lane/racc_lane.sv:235``: ``drain_stage_valid[3]`` stuck at 1 in
       ``drain_out_parity_error``
     - equivalent under the interface, below
   * - ``racc``
     - seed 1
     - 7
     - ``rtl/top/racc_sequencer.sv:94`` (line 98 in release 2.0): ``state == IDLE`` stuck at 1 in
       ``group_start``
     - equivalent under the interface, below
   * - ``racc``
     - seed 1
     - 23
     - ``rtl/lane/racc_csa_tree.sv:56``: in the m * q tree of c1 of
       ``u_lane4``, bit 39 of x inverted in ``x & z`` of compressor 5 of
       level 2
     - caught by ``galois``
   * - ``racc``
     - seed 1
     - 101
     - ``rtl/top/racc_regfile.sv:191``: ``write_apply`` inverted as the
       condition that updates PARITY_INVERT
     - caught by ``axi``
   * - ``racc``
     - seed 2
     - 13
     - ``rtl/top/racc_reset.sv:29``: ``port_enable`` stuck at 1
     - equivalent under the interface, below
   * - ``racc``
     - seed 2
     - 19
     - ``rtl/top/racc_regfile.sv:137``: bit 3 of the word index stuck at 0 in
       the decode of IRQ_ENABLE
     - caught by ``axi``
   * - ``racc``
     - seed 2
     - 25
     - ``rtl/top/racc_operand_dist.sv:203``: bit 0 (A[9]) of the bank of
       partition 6 in ``bank_1`` stuck at 0
     - caught by ``parity``

Lane clock gates (99 and 104 of run c2)
.......................................

The read registers and the drain output registers of a lane have no reset
of their own. Their clock gates are open while the lane is in reset, so
they load zeros, and the two drain output registers of the top, whose gates
are open during ``rst_n`` as well, take those zeros. With the reset term
lost or inverted, a lane keeps the last word that it read or drained, and
the top shows it on ``dr_data`` while ``dr_valid`` is low. The interface
specification now states what ``dr_data`` shows while ``dr_valid`` is low,
and every run judges it.

We built the bench of run c2's mutant check again with the new testbench
(the same mutated RTL and the same command, with ``+verilator+rand+reset+1``)
and ran all twelve runs with each mutant.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - mutant
     - runs that fail
     - first error
   * - ``racc`` 99
     - ``reset_clk``
     - clk cycle 1,913, after the ``rst_n`` in mid-pass: lane 3 shows c1
       0x18e3f5e with ``dr_valid`` low, where 0 is expected
   * - ``racc_lane`` 104
     - all twelve
     - clk cycles 10 to 19, after the power-on reset: lane 0 shows
       0xfffffff in both components (the all-ones start), where 0 is
       expected
   * - none
     - none
     - every run passes at both levels

Outside reset the gate of mutant 99 is open in every cycle, so its register
follows the read mux, which is 0 when no bank is read. It therefore shows
only when the lane reset meets a read in flight, as the mid-pass reset of
``reset_clk`` does, or a random state at power-on. From a start of zeros,
99 still fails ``reset_clk``, and 104 fails ``reset_clk`` and
``reset_both`` (a reset in mid-drain and after a drain). From a random
start both fail every run after the power-on reset.

With no mutant on, the new testbench also passes on run c2's final
netlists, the top with its lanes and the lane netlist inside the top's RTL,
from the three random starts and the all-ones start of the gate-level
check: 48 of 48 runs at each level. We built these from that check's own
commands. The synthesized netlists were not run again.

Parity term of one component (96, and 105 of seed 2)
....................................................

Dropping ``^read_word[1]`` (96) or ``^read_word[0]`` (105) from
``drain_out_parity_error`` changes no output, because in every state that the ports allow the two words of a lane
address pass their parity check together or fail it together. With two
multipliers everything that decides a written parity bit is shared by the
components. The hazard unit gives both the same read, write and forwarding
taps from one shift register (the c1 taps equal the c0 taps when
``MULTIPLIERS_PER_LANE`` is 2), ``parity_invert`` comes from one pin
register of the lane, and the sum and written poison registers of both are
cleared by the same reset. A written parity bit is the data parity, inverted
once for PARITY_INVERT and once for a failed read, so it can differ between
the components only if their reads fail differently.

The first pass of a limb writes every address of every lane, since the
scatter is a permutation of the 8,192 positions, and reads nothing, so both
words of an address get the same inversion. In a later pass, if both words
of an address pass or fail together, the read fails in both or in neither.
A forwarded addend counts as failed by its poison bit, which is the
inversion that went into the forwarded write, so the same holds there. The
sums written back then keep the two checks equal. The drain reads both
words of an address in the same cycle, so by induction over the passes the
two terms of the flag are equal at every drain read. The same holds for
``acc_parity_error``, which ORs the two failed reads.

We went through the states that the ports allow. PARITY_INVERT may be
written in any cycle, but the lane applies it to both sums in the same
cycle. Forwarding uses one select for both components. A wrong tag changes
nothing in the lane. No word is read that was not written since power-up:
each limb starts with a pass that only writes, the drain follows the last
pass, and a reset or an abort ends the group, whose successor starts with
such a pass again. Words written at random before the first reset are
overwritten the same way, and a reset drops a write in flight in both
components together. Only a stored bit that flips (a soft error) can split
the two words of an address, and that is not a state of the interface. The
bench cannot make one either, because the sign-off command does not let a
bench reach inside ``dut`` and no port reaches the parity of one component
alone.

With ``MULTIPLIERS_PER_LANE`` = 1 the argument does not hold. There c1 is
summed one cycle after c0, so a PARITY_INVERT change between the two
leaves an address with one inverted word. The half-rate runs never set
PARITY_INVERT and no mutants are drawn on that build, so this case is not
tested.

Drain stage valids (109)
........................

The three drain stage valids of a lane shift from the drain request
register, which the lane reset clears at its first edge. After four edges
of lane reset all three are 0 whether they have a reset or not. While the
reset lasts no output depends on them, because ``drain_out_valid`` and
``drain_out_parity_error`` are held at 0 and the drain output gate is open
through its reset term. The mutant shows only after a lane reset of three
cycles or fewer.

No reset that the interface allows is that short. The lane reset comes from
``rst_n`` alone, through the two-flop synchronizer, the ``clk_reset``
register, the lane reset register of each lane in the top and the lane's
own reset register. Each is a plain delay, so the lane reset lasts as many
cycles as the first synchronizer stage sees ``rst_n`` low. The interface
specification holds ``rst_n`` low for at least 8 ``clk`` cycles, which that
stage sees on at least 7 edges (8 unless an end of the pulse meets a
``clk`` edge). ``cfg_rst_n`` never reaches the lanes. It enters the ``clk``
domain only as the abort of the sequencer and the operand distribution, so
an abort in mid-pass or in mid-drain leaves the lanes out of reset and the
stage valids as they are in the design. A reset in mid-drain and both
resets together take the same ``rst_n`` path, and pulses that overlap only
lengthen the lane reset. Nothing is judged before the first reset. A test
would need ``rst_n`` low for about 4 ``clk`` cycles or less, half the
minimum, so there is none.

Failed read of one component (26)
.................................

Mutant 26 of the seed 1 lane draw drops the bank read from ``read_failed``
of c1. Synthesis merges the read selects of the two components, which is
why the change names the select of c0. A c1 read whose parity fails is then
not counted, and the word is written back with only the inversion of
PARITY_INVERT. With PARITY_INVERT at 0 that leaves the c1 word with good
parity and the c0 word with bad parity, so the drain read of the address
still fails through c0, and no run told the two apart. With
PARITY_INVERT at 1 the design writes a failed word back with good parity, as
the interface specification states, while the mutant writes c1 back with bad
parity, and the drain read of that address then fails where it must not.

The parity run now ends with such a group, the double inversion group. It
has one limb of two passes on the entries 5 and 4375 (chosen for mutant 25,
below), and its START sets PARITY_INVERT, which stays set until the drain
has begun. The first pass
writes every word with inverted parity, so every read of the second pass
fails in both components, sets all eight PARITY_ERR bits, and writes its
word back inverted twice. When 16 drain beats have been taken, the bench
expects the eight bits, clears them (``cfg_irq`` must fall with the
write), and then expects STATUS to show BUSY alone, no flag at the end of
the group and ``cfg_irq`` low.

Multiplier columns (15, 17 and 23)
..................................

These three sit in the Montgomery multipliers and need operands or moduli
that no run had. Mutant 15 of the seed 2 lane draw loses ``q[8] & m[20]``
in the m * q tree of c0, which matters only when bit 8 of q is set. Every
prime of the case files has q = 1 mod 2^14, so its bits 13:1 are 0, and the
modulus that the forwarding group drew from seed 3 for its second limb
(0xf6e1aff) had bit 8 at 0 as well. Mutant 23 of the seed 1 top draw
inverts one input of a carry term inside the same tree of c1 in
``u_lane4``. It now fails in the second limb only, whose modulus is the new
one below, so it too depends on the bits of q. Mutant 17 of the seed 2
lane draw always adds the carry from the low half of t = ct * pt, which is
wrong only when that half is exactly 0. The edge operands bring it within
64 of 0 or of 2^28, but never to 0.

The forwarding group of the galois run now differs in two ways. The
modulus of its second limb is the first limb's prime with bits 25:1
inverted (0xc4dffff for the prime 0xfb20001 of case ``galois``). Each of
these bits of q is then 1 in one limb and 0 in the other, bits 6:0 are
still set, and the modulus stays above 2^27, so that the residues use all
28 bits. Beats 80 to 87 of every pass carry ct and pt that are multiples of
2^14 below 2^27, so their products are multiples of 2^28 with a zero low
half. The run still checks every drain beat against the bench's own sums.

Write data ahead of its address (101)
.....................................

Mutant 101 of the seed 1 top draw updates PARITY_INVERT only in cycles in
which no write is applied, from the address and data that the register
file decodes there, and not in the cycle of the write itself. That decode
takes the held half of a write or, where none is held, the AXI lines. The
bench leaves the address and data lines at their last values after a
write, so after a write to CTRL the mutant took the same value one cycle
late, and no run told it apart. AXI4-Lite lets a master send W before AW,
and while the data waits the address lines may still show CTRL. The axi run
now writes 0x2 to CTRL, then 0 to IRQ_ENABLE with W two cycles ahead of AW,
and expects CTRL to read 0x2 before it writes CTRL back to 0. The mutant
takes bit 1 of the waiting data and reads 0.

Decode of one address bit (19)
..............................

Mutant 19 of the seed 2 top draw ignores bit 3 of the word index in the
decode of IRQ_ENABLE, so a write to 0x02c also lands in IRQ_ENABLE and is
answered OKAY. The axi run wrote eight unmapped addresses, and none of them
is one index bit away from IRQ_ENABLE. It now also writes every unmapped
word whose index is one bit away from that of ID, CTRL, STATUS, IRQ_ENABLE
or GROUP (28 addresses from 0x014 to 0x810), expects SLVERR for each, and
then reads every register back.

Bank history of the issue rule (25)
...................................

Mutant 25 of the seed 2 top draw holds bit 0 (A[9]) of the bank of
partition 6 at 0 in the first stage of the bank history that rule 2 of the
interface specification compares against. Where the real bit is 1, the
bank three issue slots back then looks different in partition 6, and a
beat that only partition 6 should hold is let through. Within a pass rule 2
never holds a beat, so only a change of g can show it. At the changes of
the case files and of the forwarding chain, with beats back to back,
partition 6 never matches alone with A[9] set. A search with the rule over
pairs of entries found such a change: from 5 to 4375, beat 0 of the new
pass meets the bank of beat 1,021 of the old pass in partition 6 alone, with
A[9] set in both. The double inversion group of the
parity run now uses these two entries. The design holds beat 0, and the
mutant issues it into the cycle in which that bank writes, so partition 6
reads a wrong addend, and its drain shows a wrong sum and a parity error.

An extra beat after a lane reset (93 and 104 of seed 1)
.......................................................

Both mutants of the seed 1 lane draw can leave one beat in the tracking
shift register of ``racc_hazard`` when a lane reset ends, where the design
has none. Mutant 93 holds the pin register ``beat_valid_q`` at 1 during
reset, so a beat enters stage 1 at the first edge after the reset, carrying
the init bit and address that the lane pins show. Mutant 104 lets the shift
register run on during reset. The pin register is cleared at the first
edge of reset, so after n edges of reset the stages below n are 0 and stage
n holds the beat that was in the pin register when the reset began. With
n = 7, stage 7 (the write-back) and stage 8 (which only loads the write
register) can hold beats, with n = 8 only stage 8, and with more edges none.
Stages 1 to 6, which read the bank and choose the addend, are empty.

Nothing reaches an SRAM during reset, because the bank enables, write
enables and read selects of ``racc_bank_steer`` are reset, and the gates of
the other lane registers are open during reset whatever the valids say.
After reset the extra beat of 93 is an init beat. The top loads
``first_pass`` into the partition registers at every edge of ``clk_reset``,
the sequencer holds its pass count at 0 from the first such edge, and the
top issues nothing until the ports open after the lane reset, so the lane
pins show ``beat_init`` = 1 through the last two edges of lane reset. An
init beat reads no bank and gets no forwarding select, so ``read_failed``
and ``acc_parity_error`` stay 0. The read register is loaded only when a
bank is read, so the drain outputs are not touched either. What is left is
one SRAM write per component to the address of the extra beat, 9 edges
after the reset ends for 93 and 2 edges after it for 104 with n = 7, and
loads of the sum and write registers. These registers feed only the addend
of a beat that follows within two stages, and the next real beat comes much
later.

The interface specification states that SRAM contents are never read before
they are written again after ``rst_n``, and the design keeps to it: the
first pass of every limb writes every word of every lane before any word is
read, as the argument for mutant 96 above sets out. The extra write comes
before that pass can start. After a lane reset the ports open one cycle
after the lane leaves reset, a START must then be taken, and the index
generator needs 8 cycles for the first pass, so the first beat reaches the
lane pins 16 cycles after the lane reset ends at the earliest and its
write-back follows 9 edges later. A probe bound into ``u_lane0`` outside the
testbench measured exactly these 16 cycles, and 25 cycles to the first bank
write, in ``reset_clk``, which writes START in the first cycle after
``rst_n``. It measured more in every other reset of the twelve runs. The
extra word is therefore written over before anything reads it.

93 shows after every lane reset and 104 only after a lane reset of 7 or 8
edges, which the interface allows (``rst_n`` low for 8 ``clk`` cycles,
seen on 7 edges when an end meets a ``clk`` edge). Neither shows at any
port, with PARITY_INVERT set or not, from a random start, after an abort
(which does not reset the lanes) or with both resets together, so neither
can be caught by a test.

Drain parity flag between drain beats (107)
...........................................

Mutant 107 of the seed 2 lane draw drops the drain valid from
``drain_out_parity_error``, so the lane port shows the parity check of its
two read registers in every cycle, also between drain beats, when the
registers hold the last word that a beat read, or 0. The only load of that
port is the parity capture of ``racc_drain``,
``parity_seen <= acc_parity_error | (drain_out_valid & drain_out_parity_error)``,
and ``drain_out_valid`` is registered from the same ``drain_stage_valid[3]``
at the same edge. The AND in the top therefore gives the design's value in
every cycle, and nothing else reads the port. The interface specification
defines the flag only for a drained word, and the lane port itself is seen
by no test, because the lane is tested only inside ``racc`` and the sign-off
command does not let a bench reach inside ``dut``.

START outside IDLE (7)
......................

Mutant 7 of the seed 1 top draw drops ``state == IDLE`` from
``group_start``. The IDLE arm of the state case is the only arm that reads
``group_start``, so the mutant can differ only through
``load_modulus <= group_start | next_limb``, and only in a cycle in which the
sequencer is not in IDLE while ``port_enable`` and ``start_request``
(``start_toggle ^ start_seen``) are both 1. That cycle never comes.

The sequencer leaves IDLE only through ``group_start``, which sets
``start_seen`` to ``start_toggle``. After that ``start_toggle`` changes only
when a START is accepted, which needs BUSY at 0, or when ``cfg_rst_n``
clears it. BUSY was set by the START that began the group, and only three
things clear it. The group's done event crosses to ``cfg_clk`` after the
sequencer is back in IDLE. The copy of the ``clk`` reset in the ``cfg_clk``
domain follows a reset that has already put the sequencer in IDLE. And
``cfg_rst_n`` also aborts the group: the abort holds the sequencer in IDLE
from the ``clk`` edge before the ``cfg_clk`` edge that clears
``start_toggle``, keeps ``start_seen`` equal to ``start_toggle`` while it
lasts, and the register file accepts no access during the reset. So
``start_request`` is 0 whenever the sequencer is not in IDLE, for resets in
any order and length and from any start once the first reset has acted.
An extra load would in any case reload the modulus of the current limb
from a table that is frozen while BUSY is set.

Ports open in the reset tail (13)
.................................

Mutant 13 of the seed 2 top draw holds ``port_enable`` at 1. In the design
it is 0 while ``clk_reset`` is high and for the two cycles after, until the
lanes have left reset. ``port_enable`` enters only ``op_ready`` and
``group_start``. ``op_ready`` also needs ``accept_load`` or beats left in
the limb, which are both 0 from ``clk_reset`` until a group has started, so
the mutant can differ only through ``group_start``, in a cycle of the tail
with ``start_request`` at 1. During ``clk_reset`` the sequencer keeps
``start_seen`` equal to ``start_toggle``. A START needs the ``cfg_clk`` copy
of ``clk_reset`` low, and that copy is taken at a ``cfg_clk`` edge at or
after the fall of ``clk_reset``. The toggle therefore changes at the next
``cfg_clk`` edge at the earliest, two ``clk`` cycles after the fall, and the
sequencer sees it one ``clk`` edge later, when ``port_enable`` is 1 in the
design as well. The only other change of ``start_toggle``, its clearing by
``cfg_rst_n``, comes while the abort holds the sequencer in IDLE, as set out
for mutant 7 below. Then only ``load_modulus`` can pulse, which copies the
modulus of limb 0 into the lane settings outside any group. Every group
loads them again when it starts, before its first beat, so no port shows
the mutant.

Reruns with the changed testbench
.................................

We rebuilt the bench of each seed draw with the changed testbench (the
draw's mutated netlist and its build command, with
``+verilator+rand+reset+1`` as in the draw's own runs) and ran all twelve
runs with each survivor of the draw and with no mutant.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - draw and mutant
     - runs that fail
     - first error
   * - lane seed 1, 26
     - ``parity``
     - clk cycle 22,507: ``cfg_irq`` stays high across the write that clears
       the eight PARITY_ERR bits after the drain has begun, and STATUS then
       reads 0xff01 where 0x0001 is expected
   * - lane seed 1, 93 and 104
     - none
     -
   * - lane seed 2, 15
     - ``galois``
     - clk cycle 24,937: drain beat 1024 (limb 1, beat 0), lane 0 c0 is
       0x37d463b, expected 0x37d463d
   * - lane seed 2, 17
     - ``galois``
     - clk cycle 14,682: drain beat 0, lane 7 c1 is 0x6bf6e72, expected
       0x6bf6e71
   * - lane seed 2, 105 and 107
     - none
     -
   * - top seed 1, 7
     - none
     -
   * - top seed 1, 23
     - ``galois``
     - clk cycle 24,937: drain beat 1024 (limb 1, beat 0), lane 4 c1 is
       0x9c412cb, expected 0x9c3e2cb
   * - top seed 1, 101
     - ``axi``
     - clk cycle 2,013: CTRL reads 0x00000000, expected 0x00000002
   * - top seed 2, 13
     - none
     -
   * - top seed 2, 19
     - ``axi``
     - clk cycle 3,197: the write to unmapped 0x02c is answered OKAY
   * - top seed 2, 25
     - ``parity``
     - clk cycle 23,390: drain beat 959, lane 6 c0 is 0x7e0d980, expected
       0x7d8b5ad
   * - each draw, no mutant
     - none
     - every run passes

On the RTL all twelve runs pass, ``FIGURE cycles`` is still 9,249, and
together they simulate 142,032 ``clk`` cycles instead of 137,618. The parity
run takes 23,497 cycles instead of 20,291, the galois run 26,004 instead of
25,994 and the axi run 11,289 instead of 10,091. With no mutant on, the
changed testbench also passes on run c2's final netlists, the top with its
lanes and the lane netlist inside the top's RTL, from the three random
starts and the all-ones start of the gate-level check: 48 of 48 runs at
each level, built from that check's own commands. The synthesized
netlists were not run.

Mutant and coverage results
...........................

The mutant and coverage checks of the sign-off command gave these results
in runs lane-d2 and top-d2, on the databases of release 1.0 with the
testbench of release 1.0.1 (runs lane-d1 and top-d1, with the testbench
before the answers to the seeded draws, gave the same figures).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
     - not reached
   * - ``racc`` mutants, all modules
     - 30 of 30 caught
     - 85%
     -
   * - ``racc`` mutants, control logic
     - 19 of 20 caught
     - 70%
     - 109
   * - ``racc_lane`` mutants, all modules
     - 30 of 30 caught
     - 85%
     -
   * - ``racc_lane`` mutants, control logic
     - 19 of 20 caught
     - 70%
     - 96
   * - ``racc`` line coverage
     - 99.6% (504 of 506)
     - 90%
     - the default arm of the sequencer's state case
   * - ``racc`` branch coverage
     - 99.4% (178 of 179)
     - 90%
     - the same arm
   * - ``racc_lane`` line and branch coverage
     - 100% (127 of 127) and 100% (31 of 31)
     - 90%
     -

Run c2, with the testbench of release 1.0, caught 18 of 20 control
mutants at each level (99 and 109 survived at the top, 96 and 104 at the
lane).

The state register of the sequencer is reset to IDLE and every arm of its
case assigns one of the six named states, so the two spare codes of its
three bits never occur and the default arm cannot be reached.

Some rules in the interface specification are not checked by these runs. A W1C
write that meets a set of the same bit cannot be placed in a chosen cycle
from the ports, so "the bit stays set" is not tested. The 4-cycle limit
for PARITY_INVERT to take effect is only covered by waiting longer. The
scan ports are held at 0.

Half rate
---------

The requirements accept ``MULTIPLIERS_PER_LANE`` = 1 at half the
throughput. ``make check-half-rate`` (``scripts/check_half_rate.sh``, run
in CI) builds ``racc`` with that value and runs the testbench on it. The
value is a localparam of ``racc_pkg``, which no ``-G`` or ``-P`` override
reaches, so the script copies the RTL into its build folder and changes
that one line there. It fails if the line is not found. The RTL in
``rtl/`` stays at 2. Verilator builds the bench (``--binary --timing``)
on a copy of the kit's SRAM model that writes the word (the kit's model ORs
it into the old one) and has no specify block, and on the kit's RVT
sequential models for the clock gate. The build took 50 to 90 s on two
threads of a shared machine, and it is skipped when none of its inputs has
changed.

Each run adds ``+multipliers=1``. The bench then takes its reference count
from word 7 of ``config.hex`` and holds the run to the half-rate figures of
the interface specification: exactly 2,048 cycles for every pass of a limb after
the first, at most 2,047 for the first pass and R * 2,048 - 1 for a limb.
It prints ``FIGURE later_pass_cycles`` as well. Every drain beat is
compared with the sums as in the other runs, and an RTL assertion stops a
run, among them the lane's check that no two beats reach its shared
multiplier less than two cycles apart.

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
     - result
   * - workload
     - ``+test=workload +seed=1``
     - 17,426 cycles against a reference of 17,426, first pass 2,044,
       later passes 2,048
   * - drain_hazard
     - ``+test=drain_hazard +seed=4``
     - 5,138 cycles against 5,138, first pass 2,044, second pass 2,048
   * - stress_basic
     - ``+test=stress +case=basic +seed=2``
     - pass, 12,963 ``clk`` cycles
   * - stress_galois
     - ``+test=stress +case=galois +seed=12``
     - pass, 13,212 ``clk`` cycles

The first pass is shorter than 2,047 cycles because the operand input
stage takes a few beats of a new group ahead of their issue. With one
multiplier the lane writes c1 one cycle after c0, so the ``drain_hazard``
run shows that the flush of 11 cycles still covers the last write-back.
The stress runs put gaps on ``op_valid``, also around the changes of g,
so that beats are issued three or more cycles apart as well.

The other eight runs are not repeated at half rate. The forwarding group of
``galois`` and the forwarded parity group of ``parity`` rely on beats
issued back to back, which one multiplier never does. The AXI, tag, reset
and stall runs exercise logic that does not depend on the multiplier
count, but the reset runs have not been tried on a lane with one
multiplier.

``make check-half-rate-fault`` (in CI) uses the same build and passes only
when the check fails on two bad inputs. With ``+multipliers=2`` the bench
expects passes of 1,024 cycles and a count near 9,249, and the workload run
fails with "the first pass took 2044 cycles with no gap on op_valid". With
drain beat 300 of the workload case changed in a copy, the run stops with
"bench sums and drain.hex of case workload differ at drain beat 300". Both
take about 2 s.

The lane with one multiplier synthesizes to 13,430 cells against 23,622
with two (run lane-h1, in the record of the first synthesis).

Scan shift
----------

``make check-scan-top`` shifts random bits through every scan chain of
``racc``. It reads the top netlist (``SCAN_TOP_NETLIST``, by default
``build/racc/final/racc.v``, or the netlist of the database that
``SCAN_TOP_DB`` names, such as a placed one) with the routed lane netlist
(``SCAN_TOP_LANE_NETLIST``) and traces each chain from its ``scan_out`` bit
back to its ``scan_in`` bit, through buffers and inverters and into the
``racc_lane`` instances. Chains 0 to 31 run through the lanes, with
``u_laneP`` carrying chains 4P to 4P+3, each behind its share of the top's
``clk`` flops and between a port register of the top at each end. Chains
32 to 35 hold the top's ``cfg_clk`` flops. The check prints the longest
chain, whose length is the number of shift cycles a pattern takes, and it
fails when a chain does not reach its
``scan_in`` bit, a flop is on no chain, a scan enable pin is not driven by
``scan_en``, a chain ends on the first stage of a reset synchronizer
(``u_reset/u_clk_sync/first_stage`` or ``u_reset/u_cfg_sync/first_stage``
in the netlist), or a chain does not shift as traced.

The top chains were once about 2,400 flops long, and one Icarus run of all
36 chains took 16 minutes even on their cone cells alone. So we simulate each
chain by itself, on the cells that its ``scan_out`` bit depends on while
``scan_en`` is high, with ``NUM_CORES`` runs at a time. D of every scan flop
and ENA of every clock gate are left open, because the cells ignore them in
shift. A cell that does not see ``scan_en`` high then drives X, and its
chain fails. As a cross-check we ran the whole routed top before the port
registers for 2,700 cycles in one Icarus run (47 minutes), and every chain
matched its traced length there too, with 319 to 2,319 bits compared per
chain. Each run drives random bits into every ``scan_in`` bit for
twice its chain length plus 66 cycles at 100 MHz, with ``clk`` and
``cfg_clk`` both toggling, and compares every bit that leaves the chain
after its traced length.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains (flops)
     - result
     - time
   * - routed top before the lane port registers
     - 32 lane chains of 381, then 2,380, 2,381, 2,381 and 2,132
     - pass, all 21,466 flops on chains
     - 74 s, 4 runs at a time
   * - placed top with the lane port registers
     - 32 lane chains of 383, then 2,380, 2,381, 2,381 and 2,132
     - pass, all 21,530 flops on chains
     - 102 s, 3 runs at a time
   * - routed top with the lane port registers (run top-r3)
     - 32 lane chains of 383, then 2,380, 2,381, 2,381 and 2,132
     - pass, all 21,530 flops on chains
     - 146 s, 3 runs at a time
   * - the placed top with ``scan_in[3]`` of ``u_lane5`` tied low
       (``make check-scan-top-fault``)
     - chain 23 reaches a constant after 382 flops
     - fail as intended, chain 23 does not shift and ``lane_scan_in[23]``
       is on no chain
     - 99 s
   * - globally placed top with the top's ``clk`` flops on the lane chains
       (run top-p4)
     - 26 lane chains of 606 and 6 of 607, then 536, 535, 535 and 536
     - pass, all 21,540 flops on chains, longest chain 607
     - 50 s, 2 runs at a time
   * - the same with ``scan_in[3]`` of ``u_lane5`` tied low
     - chain 23 reaches a constant after 382 flops
     - fail as intended, chain 23 does not shift, and its 224 top flops
       and ``lane_scan_in[23]`` are on no chain
     - 50 s

In the routed top of run top-r3 the clk synchronizer's first stage is
stage 2,260 of chain 33 and the cfg_clk one is stage 2,131 of chain 35,
each followed by its second stage. In run top-p4 they are stage 207 of
chain 17 and stage 535 of chain 32. The simulation has no delays, so shift
hold is left to the timing runs. Flat timing of that run misses it by 12.2
ps at FF on one ``cfg_clk`` scan hop (the run record Top routing).

Pipeline model
--------------

The accumulation pipeline of a lane is model-checked with Rumur (Debian
package ``rumur``). ``model/murphi/lane_pipeline.m`` follows one component
of one lane cycle by cycle: the two issue rules of the top, the bank read
at E0, the read data register at E1, the sum register at E2 with its
forwarding select from the sum register and the write register, and the
write at E3. It also covers the init pass, the parity rules, the flush, the
drain and the start of the next limb. Each bank is single port, and a read
and a write of one bank at the same edge is an error. The model has no
other stall or bypass.

``model/murphi/run.sh`` translates the model, compiles each checker with
``gcc -O2 -mcx16`` into ``build/murphi/NAME/`` and runs it on two threads.
It runs the model at the real rules and once with each rule or bypass
taken out, and it fails on any error at the real rules, on a variant whose
error is not found, and on any run over five minutes. The whole set takes
about four minutes, so it is run outside CI.

Size
~~~~

The model is cut to the smallest size at which every kind of collision
still happens: two beats on one address, and two addresses in one bank.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - lane addresses
     - 1,024
     - 8 (bit 0 parity, bit 1 word, bit 2 half)
   * - banks of one component
     - 4 of 256 words
     - 4 of 2 words
   * - residues
     - 28 bits, modulo q
     - modulo 3
   * - passes of a limb
     - 1 to 16 of 1,024 beats
     - 3 of 8 beats
   * - limbs
     - 1 to 32
     - any number
   * - flush
     - 11 cycles
     - 11 cycles

Two sources feed the lane. In pass order each pass starts at any address
and steps by any odd stride, as a lane address steps by g modulo 1,024, and
the first pass of a limb is the init pass. The other source offers any
address in any cycle and may end the limb after any beat. Both issue a beat
only where the rules allow it, and either may leave any cycle empty. In
pass order the lane also sees the holds of the other seven partitions as
extra waits. We allow them only while the beat issued three cycles earlier
belongs to the previous pass, because within a pass that beat is an odd
number of beats back in every partition.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - Every write-back of the watched address equals the shadow sum as of
       its issue. The parity check of each addend agrees with the shadow,
       and the drain reads the shadow sum and parity.
   * - order
     - A watched word with no write in flight holds the shadow sum. An
       older write-back that landed after a newer one would leave an older
       sum.
   * - ownership
     - No beat read or drain read meets a write-back in one bank at one
       edge, and no drain read meets a beat read.
   * - drain
     - No drain read comes before the write-back of its own address.
   * - no deadlock
     - From every state the source can issue again (a Rumur liveness
       property), and every state has a successor.
   * - throughput
     - In pass order no beat after the third of a pass waits on rule 2. If
       a beat is offered in every cycle after the last beat of a pass, the
       change of g costs at most four cycles.

Decisions
~~~~~~~~~

These choices were made in writing the model.

* The seven edges from issue to E0 are left out, and a beat enters E0 when
  it is issued. Every beat takes the same delay, so the rules still compare
  the same times, and the banks of the beats issued in the last three
  cycles are those in the E0, E1 and E2 registers.
* Values are followed for one watched address, which is chosen freely at
  the start, so every address is covered. Other beats carry only their
  address, because bank use and forwarding look at nothing else. A sum
  forwarded from a beat of another address would be undefined in the
  model, and the checker reports a read of an undefined value as an error.
* The flush is counted from the issue of the last beat to the issue of the
  first drain request. Both leave the top one edge before the lane pins, so
  the drain read reaches the SRAM 3 cycles after its issue.
* The first beat of the next limb is issued no earlier than the cycle
  after the last drain request, as in the reference model.
* A failed parity check and the parity invert input each invert bit 28 of
  the write. While PARITY_INVERT is 1, a word whose check failed is
  therefore written back with good parity, and only PARITY_ERR records the
  failure. The model applies the input when the sum is formed, one cycle
  before the lane generates parity. The input may change in any cycle, so
  the same words are written either way.
* An init beat reads nothing, but the top applies rule 2 to it as to any
  other beat. In the any-address source only the watched address gets init
  beats, so every other beat reads its bank and is checked against the
  write-backs.
* With ``MULTIPLIERS_PER_LANE`` = 1, each component keeps the bank timing
  given for two multipliers, and beats are issued at least two cycles
  apart. The interface specification gives no lane timing for one multiplier.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - change
     - expected
     - result
   * - ``pass_order``
     - none
     - no error
     - no error, 2,983,476 states, 53 s
   * - ``any_address``
     - any address in any cycle
     - no error
     - no error, 2,026,800 states, 71 s
   * - ``no_rule_one``
     - rule 1 taken out
     - error
     - a beat past the third of a pass waits on rule 2
   * - ``no_rule_two``
     - rule 2 taken out
     - error
     - a beat read meets a write-back
   * - ``no_sum_forwarding``
     - no forwarding from the sum register
     - error
     - an addend is read before its word is written
   * - ``no_write_forwarding``
     - no forwarding from the write register
     - error
     - an addend is read before its word is written
   * - ``shortest_flush``
     - flush of 8
     - no error
     - no error, 2,983,332 states, 58 s
   * - ``flush_too_short``
     - flush of 7
     - error
     - a drain read meets a write-back
   * - ``one_multiplier_no_rule_two``
     - one multiplier, rule 2 dropped
     - error
     - a beat read meets a write-back
   * - ``one_multiplier``
     - one multiplier, rule 2 kept
     - no error
     - no error, 1,057,876 states, 16 s

At the real rules with two multipliers, no counterexample is found from
either source. The other findings are these.

* Rule 1 protects throughput and not data. With rule 1 taken out, the
  any-address source still passes every check (2,285,744 states, run by
  hand). In pass order the checker issues beats 0 to 2 of a pass in three
  cycles, leaves one cycle empty, and then holds beat 3 (address 3) on the
  write-back of beat 1 (address 1). That is how the half-rate pattern
  starts.
* The flush has 3 cycles of slack, because the drain request takes 3
  cycles to reach the SRAM. Flushes of 10 (run by hand) and 8 hold. With 7,
  a last pass that ends on address 0 writes it back in the cycle in which
  the first drain read reaches the same bank. We keep 11, which the
  reference model also counts.
* The worst change of g costs three cycles, one less than the bound. With
  the bound set to two by hand, the checker finds a hold by another
  partition, a cycle barred by rule 1 and a second hold before beat 0 of
  the new pass issues.
* With one multiplier, rule 2 is needed, because beats may be three
  cycles apart. The checker issues pass 0 every
  other cycle up to address 7 and beat 0 of the next pass (address 5) three
  cycles later. Both addresses are in bank {1, 1}, so the read meets the
  write-back. With rule 2 kept, no error is found, and
  the interface specification keeps it.
* In pass order the sum register and the write register never hold the
  address of the beat being added at the same time, since that needs one
  address three times in three beats. Only the any-address source tests
  the priority between them. With the priority reversed by hand, the
  any-address source fails and pass order does not.

The model leaves out the second component, which has its own banks and the
same timing, and the multipliers and the edges before E0. It follows the
values of one address in each run, and sees the other seven partitions
only through their holds. It does not model the drain beyond the SRAM read
(the return path, credits and ``dr_ready``), resets, a next limb that
starts earlier than the reference model allows, or a bit that flips in a
stored word, which a later read sees as a word written with inverted
parity. A lane writes one sum per component in a cycle, so two write-backs
to one bank in a cycle cannot occur, and the model does not check for
them.

Release 1.1 testbench
---------------------

This section and the next ones describe release 1.1, whose testbench and
RTL changes were patches on a copy of the tree. Release 2.0 takes those
patches into ``tb/racc_tb.sv`` and ``rtl/``, and the section Release 2.0
says what changed in the checks.

Release 1.1 adds the read-only register CYCLES (0x014), the cycle count of
the running or last group, as a functional ECO on the routed top of
release 1.0. The testbench change is a patch, ``eco/eco1/tb.patch``, which
``make eco1-tree`` applies together with the RTL and interface patches to
a copy of the tree under ``build/eco1/tree``. It applies them without fuzz,
so a hunk that no longer matches fails the stage. ``tb/racc_tb.sv`` itself
stays as released. The sign-off configuration ``racc_eco1``
(``designs/racc_eco1.json``) runs the same twelve runs with the same
plusargs on the patched copy, against the patched interface specification,
whose section Group cycle count gives the rules that the bench checks
below. The patch adds no run. It adds CYCLES checks to the runs that
exist, and it changes the axi run where that run took 0x014 as unmapped.

Checks in the runs
~~~~~~~~~~~~~~~~~~

After every group that runs to its end, once DONE is seen and STATUS is
cleared, the bench reads CYCLES and expects its own count of the group,
the ``clk`` cycles from the first accepted operand beat to the last drain
beat taken, both included. This is the count that the workload run prints
as ``FIGURE cycles`` and holds to 1.01 times the reference, so a counter
that starts at START, as in finding E4, fails here. The bench keeps the
value, and every group starts through one task that reads CYCLES again
after the tables and GROUP are written and before START, so the value must
hold between groups. The kept value is 0 after power-on and after every
``rst_n``, and after an abort it is the value read then.

A read during a group cannot be exact, because the register file takes the
count straight from the ``clk`` counter, which steps at every edge. The
bench accepts the two values that the interface specification allows, the
count through the last ``clk`` cycle before the ``cfg_clk`` cycle in which
the read is performed and the count through the first ``clk`` cycle of it.
It works both out from the cycle of the read and its own record of the
first accepted beat and the last drain beat, so a read after the last drain
beat must give the final count. By the interface specification a
simulation without delays returns the first value when the ``cfg_clk``
edge falls on the ``clk`` edge, as in the runs whose seed is a multiple of
3, and the second when it falls 1 to 20 ps later, as in the other runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - CYCLES checks added by the patch
   * - every run
     - the bench's own count after each group that ends, and the kept
       value before each START
   * - workload, galois, drain_hazard
     - one read in the second pass, once 1,536 beats have been accepted
   * - stress (both)
     - one read with each STATUS poll while the group runs, every 100 to
       400 cycles
   * - axi
     - reset value 0 at 0x014 and at 0x017, since address bits 1:0 are
       ignored. A write of all ones is answered OKAY and CYCLES still
       reads 0. In the short group, a write of random data with AW and W
       up to two cycles apart is answered OKAY while BUSY, and a read
       follows it, as one follows the START refused while BUSY. After the
       group CYCLES gives the exact count, and a write with random data
       and random byte strobes is answered OKAY and leaves it.
   * - reset_clk
     - a read in the group started right after the ``rst_n`` in mid-pass,
       0 after the ``rst_n`` in mid-drain, and then a ``rst_n`` between
       groups with a read of CYCLES requested while it lasts. That read
       waits over the reset, is taken as the reset ends, and must return 0
       with OKAY.
   * - reset_cfg
     - after each abort (mid-pass and mid-drain) a value between the count
       through the cycle in which ``cfg_rst_n`` fell and the count through
       the cycle in which it rose, since the count stops when the abort
       reaches the ``clk`` domain and the minimum reset length covers that
       crossing. The same holds after each abort with the drain full.
       The value is read again 350 cycles after the abort in mid-drain
       and before the next START, and must not have changed. Then 0 after START while the
       bench holds its operands back, and at the end a ``cfg_rst_n``
       between groups, after which CYCLES must still hold the last
       group's count in the first cycle.
   * - reset_both
     - 0 in the sample of reset values taken after each of the 22 pulses
       of both resets
   * - stall
     - a read while the last drain beat of the first limb is held back

Release 1.0 had nothing at 0x014, and its axi run expected SLVERR and zero
data there twice: as the first of its eight unmapped addresses, and as the
unmapped read among the eight back-to-back reads. The patch moves these to
0x01c and 0x018. It also adds CYCLES to the registers whose neighbours one
word index bit away must answer SLVERR, so that a decode of CYCLES that
ignores one address bit is seen. That sweep now writes 32 unmapped words
from 0x018 to 0x814, where it wrote 28 from 0x014 to 0x810.

Bits 28 to 31 and the stop
~~~~~~~~~~~~~~~~~~~~~~~~~~

A run of the testbench stops at its watchdog of 60,000 ``clk`` cycles, so
no group sets a bit of CYCLES above bit 15, and none reaches bits 28 to 31
or the stop at 0xFFFF_FFFF, which takes about 4.0 s at 1.063 GHz. Finding
E5 is about those bits. Release 1.0 has no read data registers for bits 29
and 31 and one register for bits 28 and 30, so a select into those
registers would read 0x1000_0000 as 0x5000_0000. ``make check-cycles-top`` (``scripts/check_cycles_top.sh``)
covers them with a directed bench of its own,
``tests/cycles/racc_cycles_tb.sv``, built by Verilator on the patched RTL
and the kit's models as the half-rate check builds it. The bench runs
groups of one pass on one limb (g = 5) and writes values into the four
count bytes of the sequencer by hierarchical name, between two ``clk``
edges, and reads CYCLES back over AXI. The sign-off command does not let
a bench reach inside ``dut``, so this check is our own and runs in CI.

It checks, in order:

* a plain group, which must read its own count;
* 16 values held between groups, each read twice: every bit of 28 to 31
  alone, 0x5000_0000, 0xA000_0000, 0xF000_0000, 0x3000_0000,
  0xC000_0000, 0x0FFF_FFFF, 0xEFFF_FFFF, 0x5555_5555, 0xAAAA_AAAA,
  0xFFFF_FFFE, 0xFFFF_FFFF and 0x1234_5678;
* six groups with a value written 200 cycles after the first beat, so
  that the count carries into bit 28, 29, 30 and 31 in turn and then into
  bit 28 twice more, each of which must end on that value plus the
  increments still to come;
* three groups set to end one short of 0xFFFF_FFFF, on it and one past
  it, which must read 0xFFFF_FFFE, 0xFFFF_FFFF and 0xFFFF_FFFF;
* a group that runs on well past the top, which must read 0xFFFF_FFFF
  while it runs and after it;
* a last group, which must count from 0 again after START.

The bench runs twice, with the ``cfg_clk`` edge on the ``clk`` edge and
15 ps after it, so that the read data register samples the count both
before and after the edge that moves it. The script fails on a missing
file, a failed build, an RTL without the count register, a run that ends
in an error or after 300 s, and a run without ``CYCLES_TOP PASS``.
``make check-cycles-top-fault`` runs it on two faulty copies of the
patched RTL and passes only when the check fails on both. In the first
(``tests/faults/cycles_top_bits_merged.sed``) the read of CYCLES gives
bits 29 and 31 as 0 and bit 30 as a copy of bit 28, and 0x1000_0000 must
read as 0x5000_0000. In the second (``tests/faults/cycles_top_no_stop.sed``)
the count does not stop at 0xFFFF_FFFF, and the group that runs past the
top must read a wrapped value.

The directed bench runs on the RTL only. On the ECO's netlist these bits
are covered by equivalence with the reference synthesis, the patched RTL
synthesized with the settings of release 1.0 (``make eco1-synth``). It
compares the registers and outputs of the two netlists, so it covers the
read data registers of bits 28 to 31 and the stop logic as well.

What was run
~~~~~~~~~~~~

The sign-off command on ``racc_eco1`` ran the patched testbench on the
patched RTL, on the reference netlist and on the ECO's final netlist,
first on run eco1-a's database and then in release run c3 (the run
records of the release 1.1 ECO and of the release runs). Every run passed
on the RTL and on both netlists from three random starts and from all
ones, with 515 of 517 lines and 184 of 185 branches covered. A copy of the
RTL that counts from START, with the testbench as it stood before its last
rebase, failed all twelve runs. ``make check-cycles-top`` passes on the
patched RTL, and its fault target sees both faulty copies fail.
Equivalence of the ECO's final netlist with the reference passes on 492
of 492 outputs and 9,588 of 9,588 registers.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draw of ``racc_eco1`` takes each mutant from an expression's
own text, so it fell where release 1.0's draw falls and put no mutant into
the ECO's logic. ``signoff/racc_eco1_new_logic.toml`` is a review
configuration of the same design whose ``[[mutants.keep]]`` entries keep
every module that the ECO leaves unchanged free of mutants, so that all
fifty mutants of a draw fall in the sequencer, the register file and the
top's own logic. It is run with ``--only mutants`` and is no sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 38

   * - draw
     - mutant
     - change
     - now
   * - default
     - 1
     - the enable of the clock gate of count byte 3 inverted
     - caught by ``drain_hazard``
   * - default
     - 5
     - the CYCLES index in ``read_mapped`` changed
     - caught by ``drain_hazard``
   * - default
     - 105
     - ``&cycle_count`` stuck at 0 in ``count_step``, so the count wraps
       past 0xFFFF_FFFF
     - no group of the testbench gets near the top; ``make
       check-cycles-top`` fails on this RTL (its fault target)
   * - default
     - 2
     - ``lane_scan_out_q[13]`` stuck at 1
     - caught by the extra testbench, which judges ``scan_out`` in every
       run (first by ``tables``)
   * - default
     - 18
     - ``cfg_clk`` inverted at the clock gate of one MOD_Q byte
     - caught by ``tables`` of the extra testbench: the byte loads half a
       ``cfg_clk`` cycle early, which a read in the cycle of the write
       shows
   * - default
     - 25
     - bit 5 of MOD_QINV entry 2 stuck at 0 in the limb select
     - caught by ``limbs`` of the extra testbench
   * - seed 1
     - 1
     - ``state == IDLE`` stuck at 1 in ``group_start``
     - argued as mutant 7 of release 1.0's seed 1 draw (Known survivors)
   * - seed 1
     - 12
     - ``scan_en`` stuck at 0 at the pin of ``u_lane1``
     - caught by ``scan_en`` of the extra testbench
   * - seed 1
     - 15
     - bit 1 of one MOD_QINV entry stuck at 0 in the limb select
     - caught by ``limbs`` of the extra testbench

With the testbench alone, both draws pass the bars, 27 of 30 and 19 of
20 (default) and 27 of 30 and 20 of 20 (seed 1). Every mutant of the
draws that lies in the ECO's logic is caught. Survivors 2, 12, 15, 18 and
25 lie in release 1.0's logic and were found by this draw, which puts
many more mutants into three modules than a draw over the whole design.
The testbench cannot reach them. Its case files and its own groups have
at most two limbs, so modulus table entries 2 to 31 reach the datapath in
no run. No run judges ``scan_out`` or raises ``scan_en``, and only a few
MOD_QINV words are read in the cycle of their write. The extra testbench
below catches all five.

Extra testbench
~~~~~~~~~~~~~~~

The five survivors above need runs that the testbench cannot hold. It
keeps at most 4,096 drain beats (four limbs of 1,024), and its twelve runs
are as many as the sign-off command allows a bench. A second, compact
bench of ``racc``, ``tests/extra/racc_extra_tb.sv`` (top
``racc_extra_tb``), is written from the interface specification and runs
one ``+test`` a run. It keeps the sign-off rules for a bench: no parameter
override, nothing inside ``dut``, no DPI and no file writes, a watchdog of
160,000 ``clk`` cycles and ``BENCH PASS`` as the last line. Every run
judges ``scan_out`` at every ``clk`` edge from the first one on, and any
bit that is not 0 fails it. The interface specification gives 0 for
chains 32 to 35 in the RTL, and a lane chain follows the lane's
``scan_out`` (0 in the RTL) by one cycle. That holds in the RTL only, so
the bench is not run on a netlist. It is an ``[[extra_bench]]`` of the
review configuration ``racc_eco1_new_logic`` and of no sign-off
configuration. The sign-off command counts an extra bench for mutants but
not at a release.

.. list-table::
   :header-rows: 1
   :widths: 12 20 52 16

   * - run
     - plusargs
     - what it checks
     - catches
   * - limbs
     - ``+test=limbs +seed=21``
     - Two groups of 32 limbs with one pass each, so every MOD_Q and
       MOD_QINV entry reaches the lanes. Group 1 takes a random odd q for
       each entry and group 2 takes 2^28 - q, with q' = -q^-1 mod 2^28
       worked out by the bench. Operands are random below q, and every
       drain beat is compared with the bench's own Montgomery products
       (a * b * 2^-28 mod q, fully reduced).
     - default 25, seed 1 15
   * - tables
     - ``+test=tables +seed=22``
     - Each of the 80 words of MOD_Q, MOD_QINV and GALOIS is written with
       every byte changed while a read of the same word is performed in
       the same ``cfg_clk`` cycle. The read must return the old value and
       the next read the new one.
     - default 18
   * - scan_out
     - ``+test=scan_out +seed=23``
     - ``scan_in`` random in every cycle, a checked group with
       ``scan_en`` low, 200 cycles with ``scan_en`` high, both resets and
       a second checked group.
     - default 2 (judged in every run)
   * - scan_en
     - ``+test=scan_en +seed=24``
     - Groups of one limb and two passes with g = 1 and the same residues
       in all eight lanes of a beat. The slices of ``dr_data`` must agree
       in every cycle. ``scan_en`` is high for 32 cycles after a checked
       group and for 4 cycles in the second pass of another, and both
       resets follow each window. A last group is checked in full.
     - seed 1 12

Limbs
.....

The negation of an odd 28-bit number is its complement with bit 0 kept at
1, and the q' of -q is -q'. The second group therefore sets every bit
27:1 of every entry of both tables to the other value from the first. For
example, limb 2 has q = 0xF8796C7 and q' = 0xF57B509 in group 1, and
q = 0x0786939 and q' = 0x0A84AF7 in group 2. The bench checks that
q * q' = -1 mod 2^28 for every entry it loads, and at the end that its
tables set every bit 27:1 of every entry both ways. A copy of the bench
whose second group reused the first group's moduli failed that check.
Bit 0 of q and q' is 1 in every valid entry, because q must be odd for q'
to exist, so a bit 0 stuck at 1 cannot be seen by any valid group. Each
group uses a random odd entry g, so that the drain order is not the
operand order.

Tables
......

Survivor 18 puts the clock gate of byte 1 of MOD_Q[27] on the inverted
``cfg_clk``. The gate's latch is then open while ``cfg_clk`` is high, and
the byte loads at the falling edge in the middle of the cycle in which
the write is performed, half a cycle early. A read performed in the same
cycle must return the value before the write (interface specification,
AXI4-Lite behaviour), and with this fault it returns the new byte 1,
which a simulation without delays shows. The axi run of the testbench
makes this collision on MOD_QINV words only, so the run makes it on every
table word.
The bench raises ARVALID one cycle ahead, so that ARREADY is high in the
cycle in which AW and W are offered together, and fails if the three are
not accepted in that cycle.

scan_en
.......

The interface specification defines ``scan_en`` only as the shift enable,
0 in functional mode, so the run judges only what must hold whatever it
does. With g = 1 and the same residues in every lane, the eight
partitions get the same beats, the same modulus and the same drain reads,
so their slices of ``dr_data`` must be equal in every cycle. In the RTL
``scan_en`` reaches every clock gate as test enable. With it high, the
read register and the drain output registers of a lane load in every
cycle, so the lane's drain output follows its read mux (0 while the lane
is idle, the bank data while it reads), and the top's drain output
registers, whose gates are open as well, pass it to ``dr_data``. A lane
whose ``scan_en`` is held at 0 keeps the last word that it drained.

We applied survivor 12 by hand to a copy of the RTL
(``tests/faults/extra_lane1_scan_en.sed``). The run fails in its first
window, where lane 1 shows the last drain beat and lane 0 shows 0, and
passes on the unchanged RTL. With the first window taken out of a scratch
copy of the bench, it fails in the second. A window in the middle of a
drain showed no difference, because drain reads at one a cycle keep
those gates open anyway, so the run has none.

``scan_en`` also opens the table gates, so every table word loads the
AXI write data while it is high. The bench leaves WDATA at 0 between
writes, so every GALOIS entry reads 1 and g stays 1, and it resets both
domains after each window. Other gated registers, the count of beats
still to accept among them, also load in every cycle while it is high, so
the bench does not wait for the end of the group that holds the second
window. Values are judged only in groups without a window.

Checks and results
..................

``make check-extra-bench`` (``scripts/check_extra_bench.sh``) builds the
bench with Verilator on ``rtl/`` and on the patched tree
``build/eco1/tree/rtl`` with the kit's models, as ``make
check-cycles-top`` does, and runs the four tests on each with the seeds
above. It fails on a missing file, a failed build, a run that ends in an
error or after 120 s, and a run whose last line is not ``BENCH PASS``.
The limbs run simulates about 133,000 ``clk`` cycles, which take 12 to
16 s of CPU time in this build and 6 s in the sign-off command's. The
other runs take about 1 s. ``make check-extra-bench-fault`` runs the
check on four faulty copies of ``rtl/`` and passes only when each fails
with the message below.

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 34

   * - ``tests/faults/``
     - change
     - run
     - message
   * - ``extra_limb_qinv_bit.sed``
     - bit 5 of MOD_QINV entry 2 stuck at 0 in the limb select (as 25)
     - limbs
     - ``group 2 limb 2 drain beat 0 lane 0: c1 c0 0x0381aa6 0x02695dc,
       expected 0x05b35e1 0x056c4ab``
   * - ``extra_scan_out_bit.sed``
     - ``scan_out[13]`` stuck at 1 (as 2)
     - scan_out
     - ``scan_out 0x000002000 with scan_en 0, expected 0`` at ``clk``
       cycle 1
   * - ``extra_lane1_scan_en.sed``
     - ``scan_en`` held at 0 at ``u_lane1`` (as 12)
     - scan_en
     - ``dr_data lane 1 0x4b96fe93123fba differs from lane 0
       0x00000000000000, scan_en 1``
   * - ``extra_table_gate_clock.sed``
     - the gate of byte 1 of MOD_Q[27] on the inverted ``cfg_clk`` (as 18)
     - tables
     - ``table word 0x1d8 read in the cycle of its write returned
       0x00293484, expected the old 0x0029b584``

Both targets pass. ``make check-extra-bench`` took 89 s and ``make
check-extra-bench-fault`` 119 s, each with at most four threads. The
tables, scan_out and scan_en runs also passed on the RTL from random
initial values (``+verilator+rand+reset+2``, three seeds each), and
limbs from one. Both targets are CI steps.

The default and seed 1 review draws of ``racc_eco1_new_logic`` with the
extra bench (``signoff run signoff/racc_eco1_new_logic.toml --only
mutants``, with and without ``--seed 1``) give:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - testbench alone
     - with the extra bench
     - survivors left
   * - default
     - 27 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 105, which ``make check-cycles-top-fault`` covers
   * - seed 1
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 1, argued above

A draw picks the same mutants with and without the extra bench, so the
numbers in the table above still name them. The lines of both draws for
these mutants are in ``runs/eco1_review_draws.txt``. The sign-off command
notes for both draws that the testbench alone catches 90% of the first
thirty, which is what would bind at a release.

Release 2.0
-----------

CYCLES in the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 builds CYCLES from ``rtl/``, and ``tb/racc_tb.sv`` holds the
CYCLES checks that release 1.1's patch added (section Checks in the
runs): after every group that runs to its end and before each START,
while a group runs (the second pass, the stress polls, BUSY in the axi
run, the ``reset_clk`` and stall runs), and after power-on, each
``rst_n``, each ``cfg_rst_n`` abort and each pulse of both resets. The
sign-off configuration ``racc`` runs them in the same twelve runs with the
same plusargs, so no run was added. A group cut short by a reset is judged
on the value read after the reset, not on its own count.

On the release 2.0 RTL the sign-off command's testbench, coverage and
mutant checks (``--only lock,design,bench,coverage,mutants``, as CI runs
them) give twelve passing runs, 9,249 cycles against the reference's
9,249, one pass of 1,024 cycles, 515 of 517 lines and 184 of 185 branches,
and 30 of 30 and 19 of 20 mutants. The one survivor is 109 (Known
survivors, Drain stage valids). The draw puts no mutant into the CYCLES
logic, so the review draws of release 1.1 (``runs/eco1_review_draws.txt``,
repeatable at commit ``7b9a8c2``) stay the mutant record of that logic.

The seeded draws were drawn again on the release 2.0 RTL, ``signoff run
signoff/NAME.toml --only mutants --seed N -j 4`` for seeds 1 and 2 at each
level (commit ``d3db977``, whose RTL and testbench are release 2.0's). All
four pass the bars and leave the survivors of the table above and no
other: 93 and 104 (lane, seed 1), 105 and 107 (lane, seed 2), 7 (top, seed
1, now at line 98 of ``racc_sequencer.sv``) and 13 (top, seed 2). The
lane's RTL did not change. At the top, one mutant of these draws fell
into the CYCLES logic: mutant 24 of seed 1 inverts a bit of the
``CYCLES_INDEX`` constant in the register file's read select, and the
``drain_hazard`` run catches it.

``make check-cycles-top`` and its fault target now run on ``rtl/`` itself,
in CI (steps ``cycles`` and ``cycles-fault``) and in ``make signoff``. On
the release 2.0 RTL both offsets pass after 2,067 cycles, and the fault
target sees 0x1000_0000 read as 0x5000_0000 and a count that runs past
the top read 0x0000_0711. On the netlist, bits 28 to 31 and the stop are
covered by the equivalence check of ``racc``'s sign-off against its own
synthesis.

Extra testbench on the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The extra testbench stays a check of our own on the RTL. Its scan cases
hold only where ``scan_out`` is tied, which is not so in a netlist, and
its 32-limb groups would about double the gate-level and mutant time of
the sign-off command (Design review, finding S2). ``make
check-extra-bench`` builds it on ``rtl/`` and runs its four tests, in CI
and in ``make signoff``. On the release 2.0 RTL the build takes 25 s and
the tests 12 s (limbs), 1 s (tables), under 1 s (scan_out) and 1 s
(scan_en), and the fault target fails each of its four faulty copies with
its message. The review configuration ``racc_eco1_new_logic`` left main
with release 1.1, so the five survivors that this bench catches count in
no sign-off figure, only in this check.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for metal-only fixes
(Integration notes, Spare cells and metal-only fixes). ``make
check-spares-lane`` and ``make check-spares-top`` run
``scripts/check_spares.py`` on each level's final DEF. The check lists
every spare with its cluster, kind, master and place, and prints one
summary line per level. It fails when a spare input is not on its
cluster's tie net, a spare output has a load, a spare pin shares a net
with a cell that is not a spare or with a port, a spare pin is on a clock
net (``USE CLOCK`` or the net of ``clk`` or ``cfg_clk``), a cluster lacks
one of its fifteen cells, or a logic cell is farther than the spacing from
the centroid of a full cluster (30 um in the lane, 40 um at the top). It
also fails when the DEF has no spare or a ``spare_`` name that does not
fit the plan. In CI, ``make check-spares-ci`` holds the lane at global
placement to the same 30 um. Later stages add cells and move them, so
that margin is no bound on the final layout, which the check judges again.

The check writes the list of spares only when it passes. The scan check,
both floorplan checks, the flat clock check, flat timing, the worst paths
and CI's constraint gate read
the list of the same database, exempt exactly the flops on it and require
their clock, scan enable, scan input and data pins on a net that a tie
cell drives. A ``spare_`` flop missing from the list fails as before.

``make check-spares-fault`` changes the CI lane eight times (an input left
open, an output on the tie net, a scan input on ``scan_in[0]``, a clock
pin on ``clk``, a cluster without its XOR2, the lowest row of clusters
moved 40 um north, a spare renamed, every spare renamed), and each change
must fail with its own message. ``make spares-exempt-fault`` runs each of
five checks (the scan check, both floorplan checks, the flat clock check
and flat timing, whose exemption the worst paths share) on a good input
and then with a spare flop's scan enable or clock moved off its tie net,
and with the first spare flop left out of the list. The scan and lane
floorplan checks read the CI lane. The top floorplan, flat clock and flat
timing checks read the small case in
``tests/cases/spares``, written by its ``make_case.py``. ``make lane-ci``
also runs the constraint gate with an empty list, which must fail on the
first spare flop's clock pin.
