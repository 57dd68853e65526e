Design review
=============

Before any design work the architecture plan was read against the
statement of work by reviewers who had no part in writing it. They worked
concrete cases through it and reported only faults that they could show.
Each row below gives such a case and the fix that went into
the plan and the interface specification. Entries marked open stay open
until the named run has been made and recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix (or reason for none)
     - covered by
   * - R1
     - After a change of g a plain one-cycle hold can leave two beats
       exactly two cycles apart. From then on every beat meets the
       write-back of the beat two places before it in the same pass (same
       parity). With entries 625 then 3125 the second pass issues every
       other cycle and takes 2,048 cycles, and rotations 5^1 to 5^8 take
       about 9,227 cycles a limb instead of about 8,200.
     - high
     - Beats are issued one cycle apart or at least three apart, never
       two, and a beat waits while its bank in any partition equals that
       of the beat issued three cycles earlier. A natural-order pass then
       never stalls, and a change of g costs at most four cycles. The
       model applies the same rules.
     - testbench runs ``workload`` and ``galois`` (cycles within 1.01 of
       the model's, with 5^4 then 5^5), model self-test
   * - R2
     - The scatter dest = (k * g + (g - 1) / 2) mod 8192 applies X to
       X^(g^-1). With g = 5 position 1 goes to 7, while X to X^5 needs
       output 7 to take input 37. A model built on the same formula agrees
       with the RTL and hides the error, and elements that are their own
       inverse (g^2 = 1 mod 16384, such as conjugation) pass either way.
     - high
     - The Galois table holds e^-1 mod 16384 for a rotation with Galois
       element e. The model computes X to X^e as a gather and checks it
       against the scatter.
     - model self-test (small negacyclic NTT, scatter against gather),
       elements that are not their own inverse in cases ``basic`` and
       ``galois``
   * - R3
     - The drain could start while the last pass's write-backs are in
       flight. With a last pass of g = 16383, beats 1,021 to 1,023 write
       lane addresses 2, 1 and 0, which the drain reads first, so drain
       beat 0 misses the last product, and a drain read can meet a
       write-back in a single-port bank.
     - high
     - The sequencer waits a fixed flush (issue to E3 plus one, 11
       cycles) after the last beat before the first drain read. Each lane
       asserts that no drain read meets a write in flight. The model
       counts the flush.
     - testbench run ``drain_hazard``, lane assertion that no drain read
       meets a write in flight
   * - R4
     - The parity schedule needs the address tag to step by one from beat
       to beat. A stream in bit-reversed order takes 1,633 cycles a pass
       for g = 5 and 1,668 for g = 125.
     - medium
     - The address tag must equal the beat's count in the pass. The unit
       addresses by its beat count, checks the address and limb tags and
       sets ADDR_TAG_ERR or LIMB_TAG_ERR on a mismatch.
     - testbench run ``tags``
   * - R5
     - Neither domain sees the other's reset. A START written while only
       ``rst_n`` is low is lost, or fires as the ``clk`` domain leaves
       reset with the lanes still in reset. ``cfg_rst_n`` alone in mid-pass
       sets g to 0 and sends all eight lanes to partition 7. A register
       behind a closed clock gate never sees its synchronous reset and
       leaves reset unknown.
     - medium
     - Each synchronized reset crosses to the other domain on a timed
       path. ``cfg_rst_n`` aborts a running group, START during ``rst_n``
       is refused with START_ERR, and GALOIS entries reset to 1 with bit 0
       fixed at 1. No port accepts while the logic behind it is in reset,
       and the lanes leave reset before the ports accept. Each clock gate
       enable is ORed with its domain's reset. Each reset must last at
       least 4 ``cfg_clk`` cycles.
     - testbench runs ``reset_clk``, ``reset_cfg`` and ``reset_both``,
       four-state simulation (``make check-xprop``), which passes
   * - R6
     - Declared as a generated clock on its own port, ``cfg_clk`` has no
       netlist path from ``clk``, so the timer takes it as ideal at the pin
       and never models the generator's offset. Without an insertion
       target, a ``cfg_clk`` tree of about 100 ps against about 500 ps at
       ``clk``'s top registers leaves every ``cfg_clk`` to ``clk`` path
       about 400 ps short of hold.
     - medium
     - ``cfg_clk`` is a clock of 1,882 ps on its own port with the 0 to
       20 ps pin offset as early and late source latency, ``clk`` and
       ``cfg_clk`` are related clocks in the sign-off configuration, and
       the ``cfg_clk`` tree gets the insertion target of ``clk``'s top
       registers.
     - sign-off runs top-r3, top-r6, top-r7, top-r8 and top-r9: crossings
       pass in both modes. Run top-r7 missed the window on ``cfg_clk`` (429 to
       561 ps, 132 ps of skew). In run top-r8 the routed ECO measures
       ``cfg_clk`` on the routed extraction, gives its far registers a near
       leaf and delays its early branch, and the flat clock script puts the
       ``cfg_clk`` registers at 502.1 to 571.7 ps at SS (skew 69.6 ps,
       mean 542.3 ps) against 510.1 to 575.2 ps for the ``clk`` top
       registers; setup and hold pass at every corner in both modes, in
       sign-off and in flat timing. Run top-r9 (the same clock nets, after
       the routed ECO's patch session) gives SIGNOFF PASS, with the
       ``cfg_clk`` registers at 502.1 to 571.7 ps and the ``clk`` top
       registers at 510.4 to 576.2 ps by the flat clock script. Closed
   * - R7
     - A parity error on an accumulation read is lost. The adder uses the
       bad value and the write-back stores it with fresh parity, so later
       passes and the drain see clean parity and ModDown gets a wrong
       residue that nothing flags.
     - medium
     - After a failed read check the sum is written back with bit 28
       inverted, and every parity error sets the partition's sticky
       PARITY_ERR bit, which can raise ``cfg_irq``. CTRL.PARITY_INVERT
       inverts the written parity so that the checker can be exercised.
     - testbench run ``parity``
   * - R8
     - No locked port budget matched ``scan_in`` and ``scan_out`` in func
       mode, where the SI setup arc of SDFHx1 and the chain ends make them
       timed ports, so the sdc check would fail on them.
     - low
     - The locked top limits give ``scan_*`` 40% of the period in both
       modes.
     - sign-off sdc check in func mode: passes in the early run of the top
       in CI, and the sdc check passes in the whole run top-r3. Once each
       lane chain starts and ends on a port register of the top beside the
       east edge, no ``scan_*`` path is among that run's worst setup paths,
       which end at the AXI read data and at the modulus inputs of lanes
       2, 6 and 7
   * - R9
     - With the crossbar selecting above each destination column, all 672
       operand bits and the 56-bit modulus broadcast cross the middle of a
       13 um north band, about 116% of its usable tracks. With partitions
       in natural column order, g = 25 sends every lane across the middle
       whichever side selects.
     - high
     - Columns hold partitions {0, 1}, {4, 5}, {2, 3}, {6, 7} while operand
       lanes enter in natural order, so no column boundary carries more
       than four lanes for any odd g. The crossbar selects on the input
       side, and the north band grows to about 20 um, which makes the
       outline about 476 x 238 um.
     - top global route of runs top-p1 and top-p2 (the run record Top placement):
       no overflow, 877 of 1,214 M2 tracks across the centre of the north
       band. Partly open: the column assignment is built, but the crossbar
       is a full selection for each partition placed near the middle of
       the band, so about 1,430 wires cross its centre. That fits the
       44 um band that the 2:1 outline leaves with the 112.9 um lane, and
       would not fit 20 um. The routed top (runs top-r3, top-r6, top-r7
       and top-r8) had no global-route overflow with the band at 38.8 um,
       and detailed routing ended clean; in run top-r8 the routed ECO's
       two new routes of the whole top ended clean too, and the sign-off
       routing check passes, as it does on run top-r9 (SIGNOFF PASS), whose
       patch session routed the whole top a third time. Closed as far as
       routing goes; the band stays twice the planned depth, which the 2:1
       outline sets.
   * - R10
     - At about 1.9 W/mm2 (the 64 SRAMs alone give 1.1) the top grid needs
       about 3.2% with one feed point per bump, or about 1.55% with
       pad-sized feeds, against a 2.0% share, while a lane needs about 0.3%
       of its 1.0%.
     - medium
     - The split becomes 0.5% in a lane and 2.5% in the top, and the plan
       states the feed model, pad-sized feeds on M9 at 50 um for each
       rail.
     - sign-off ir at both levels: the lane drops 0.29% of its 0.5% (run
       lane-r3). The top, fed at the 270 pad points that the plan states,
       drops 4.06% on VDD against its 2.5% (run top-r3), with the peak
       inside the lanes. Each lane draws 53.2 mW in its own run, about
       twice the estimate behind the split. Split by layer (the run record
       of the top's IR drop), half of it was lost along the lanes' M6 pins
       to the nearest M7 strap and most of the rest in M8. With M7 straps
       over each lane at its own pitch and a wider M8, run top-r6 drops
       1.96% on VDD and 2.02% on VSS, as do runs top-r7, top-r8 and top-r9
       (SIGNOFF PASS), so the finding is closed for the grid; the lane
       power rests on the fakeram view
   * - R11
     - The drain round trip is about six cycles, so a full-rate skid FIFO
       needs about 2,700 flops, and the tables and read-back bring the
       register file to about 5,000 cells. Held to 2,800 cells the drain
       runs at half rate, and an R = 4 limb takes 6,144 cycles instead of
       5,120.
     - medium
     - The drain is planned at about 5,000 cells and the register file at
       about 5,500, so the top at about 17,000. The planned size is
       corrected if the first synthesis confirms it.
     - first synthesis (run top-s1, the run record First synthesis): drain
       6,522 cells, register file 7,603, top 25,098, so the planned size
       is to be corrected; testbench run ``stress`` (operand gaps and drain
       backpressure)
   * - R12
     - A lane tree through a clock gate and three or four buffer levels
       over 100 um comes to 210 to 250 ps, over its 200 ps share, while
       the top needs about 300 ps to reach the lane pins.
     - low
     - The split is 300 ps in the top and 250 ps in the lane, within the
       595 ps cap, and the top tree is estimated with M6 and M7 wire.
     - flat insertion delay and skew script (``make clock-flat``): on run
       top-r3 the top tree reached the lane pins in 364 to 389 ps at SS and
       the insertion spread 452 to 769 ps. The split was revised to 380 ps
       for the top tree and the signed-off lane tree (at most 210 ps), and
       the tree rebuilt. On run top-r7 the top tree takes 318 to 332 ps,
       the lane tree 161 to 206 ps, and all 19,666 ``clk`` sinks lie in
       455 to 548 ps with 93 ps of skew, within the cap and the skew, but
       the top registers fell below the 495 ps window of the revised plan.
       On run top-r8, after the routed ECO's clock edits (a 50 ps chain at
       the ``clk`` port among them), the top tree takes 349.5 to 357.6 ps,
       the lane tree 164.2 to 207.1 ps, all 19,666 ``clk`` sinks lie in
       510.1 to 575.2 ps with 65.1 ps of skew, and the top registers sit
       inside the window. Run top-r9 (SIGNOFF PASS, the same clock nets)
       reads 349.5 to 357.6 ps to the lane pins, 164.2 to 207.1 ps in the
       lane trees, and 510.4 to 576.2 ps with 65.8 ps of skew over all
       19,666 ``clk`` sinks. Closed

Later reading
-------------

A second reading of the revised plan raised four more cases. Each was
resolved in the specification without a change to the architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - id
     - case
     - resolution
     - covered by
   * - S1
     - Behind a balanced tree of about 550 ps, ``dr_valid``, ``dr_data``
       and ``op_ready`` seemed unable to meet their output delays, and the
       operand inputs seemed to need 550 ps of hold delay.
     - The port budgets count from the mean clock arrival at the port
       registers, not from the clock pin. The SDC uses
       ``at_mean_arrival``, sign-off judges against the same point, and
       the integration notes tell the chip team so. The case does not
       arise as stated.
     - sign-off run top-r3: the sdc check passes. The slack check fails on
       hold at the operand inputs, because after routing the north band's
       port registers are clocked 110 to 170 ps after the mean arrival
       that the budgets count from. The case as stated does not arise, but
       the port skew it depends on is open
   * - S2
     - The plaintext is multiplied before the rotation, so a ``pt``
       stream in source order pairs each ciphertext residue with the wrong
       diagonal value.
     - the interface specification now states that ``pt`` at source position k
       carries the diagonal value of dest(k) in Montgomery form, permuted
       by software when it encodes the diagonal. The model computes the
       hoisted sum from unpermuted diagonals and rotated ciphertexts, and
       builds the operand stream from them.
     - model self-test, every testbench case
   * - S3
     - A ``cfg_clk`` reset alone during a group leaves the key-switch
       stream and ModDown misaligned, and the drain carries no tag that
       would show it.
     - The specification requires both neighbours to be flushed or reset
       before the next START. The abort stops accepting beats and issuing
       drain reads, while drain beats already read are still delivered
       under the normal handshake.
     - testbench run ``reset_cfg``, with drivers that keep running
   * - S4
     - ``rst_n`` alone would withdraw a BVALID or RVALID that the master
       has not yet taken.
     - With ``rst_n`` alone only the AXI ready outputs drop. Pending
       responses stay until taken, and a write whose address or data alone
       was accepted still completes.
     - testbench run ``reset_clk``

Release 1.1 plan
----------------

The plan for release 1.1, which adds the group cycle counter CYCLES as a
functional ECO on the routed top of release 1.0, was read against the
statement of work and the released design before any ECO work. Each case
below changed the plan. A row stays open until its run is recorded in
``runs/``. Run eco1-c3 is the ECO'd top's part of release run c3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Run c2 took 5 h 46 min with its stages in series. A second
       synthesis, an ECO session with a route, a final stage, a sign-off
       run and the own checks add about 2 h 20 min, past the end of a
       working session.
     - high
     - The patched top's synthesis runs beside the lane, the sign-off of
       ``racc`` beside the ECO stage, and each level's own checks beside
       its sign-off, so that ``make signoff`` stays near seven hours on
       eight threads. It is started at the beginning of a session.
     - run c4 (``runs/release.rst``): ``make signoff RELEASE=1`` on a
       clean checkout with an empty build folder built and signed off
       ``racc_lane``, ``racc`` and ``racc_eco1`` in 5 h 40 min on eight
       threads, with SIGNOFF PASS and the release bars at each level and
       every own check passing. Run c3 timed the part that release 1.1
       adds on its own
   * - E2
     - Routing only the changed nets leaves spacing and end-of-line
       violations between new and held nets (568 in run top-e1). Routing
       every signal wire again moved a lane scan input from 114 to 190 ps
       of slew against 150 ps, and a scan hop from +37.1 to -3.7 ps, in
       run top-r9's first patch try, against a flat shift hold margin of
       +5.3 ps.
     - high
     - The whole top is routed again as release 1.0's patch session does,
       then every endpoint and pin is judged at SS and FF in both modes
       and repaired where the reroute moved it. The goal on rerouted nets
       allows a whole reroute.
     - run eco1-c3: sign-off routing, slack and electrical on
       ``racc_eco1`` pass, and ``make flat-timing`` passes at SS and FF in
       both modes (setup +0.8 ps, hold +2.4 ps at FF). No endpoint or pin
       was over after the reroute, so no repair ran, and the margins are
       thin (listed in the README)
   * - E3
     - One clock gate of the smallest size driving all 32 counter flops
       gives 112 to 173 ps of output slew at TT and 93 to 134 ps of delay
       at SS. Hung on a leaf near 542 ps, the flops would arrive at 620 to
       680 ps, past the 590 ps window, the 595 ps limit and the 100 ps
       skew.
     - high
     - Four gates of eight flops each, clocked from a point early enough
       that the flops land in the 495 to 590 ps window.
     - run eco1-c3: ``make clock-flat`` passes (``clk`` 510.3 to 574.8
       ps, skew 64.5 ps, the 32 counter flops at about 570 ps) and sign-off
       clocks passes on ``racc_eco1``
   * - E4
     - A count from START to DONE also counts the wait for the first
       operand beat. With that beat 100 cycles after START the workload
       reads above 9,350, past the bound of 9,341, and the bench has no
       fixed offset to check against.
     - medium
     - CYCLES counts exactly the interval of the reference cycle count,
       and the bench checks that it equals its own measured count after
       every group.
     - the patched testbench, twelve runs, on the patched RTL and on the
       ECO's reference and final netlists in sign-off (run eco1-c3, and on
       run eco1-a's database before it); a copy of the RTL that counts
       from START failed all twelve runs of the testbench before its last
       rebase
   * - E5
     - Release 1.0 has no read data registers for ``rdata`` bits 29 and
       31 (constant outputs) and one register for bits 28 and 30, which
       only ID sets. A select into the existing registers reads CYCLES
       bits 29 and 31 as 0 and bit 30 as a copy of bit 28 (0x1000_0000
       reads 0x5000_0000), and equivalence with the resynthesized netlist
       fails.
     - medium
     - The ECO adds the read data registers that bits 28 to 31 need, on a
       ``cfg_clk`` chain and clocked inside the window, and
       ``racc_eco1.toml`` drops the two constant-output rows.
     - ``make check-cycles-top`` on the patched RTL (values with bits 28
       to 31 set read back exactly; its fault target sees 0x1000_0000
       read as 0x5000_0000), and sign-off equiv on ``racc_eco1`` in run
       eco1-c3 (9,588 of 9,588 registers, 492 of 492 outputs)

Release 2.0 plan
----------------

The plan for release 2.0, which takes the CYCLES register of release 1.1
into the RTL and adds spare cells at both levels, was read against the
statement of work and release 1.1 before any work on it. Each case below
changed the plan. Runs lane-b2 and top-b5 are the first build of release
2.0 (``runs/release2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Taking ``eco/eco1`` into ``rtl/`` changes four files that the RTL
       lock held for the ECO, so the lock check would fail in CI and in
       every sign-off. The release run's record check would fail too,
       since ``runs/signoff.csv`` held 28,930 synthesized cells for
       ``racc`` and the new top gives about 29,870 (3.2% against a 2%
       tolerance).
     - high
     - The lock no longer holds ``rtl/``. One build of release 2.0 is
       signed off with ``--record`` and its figures land before the
       release run, which starts a later session from an empty build
       folder.
     - ``signoff lock`` passes in CI on the new RTL; the ``--record``
       sign-offs of runs lane-b2 and top-b5 (29,868 synthesized cells
       recorded at the top), and lane-b2's ``--release`` sign-off with
       the record check 23 of 23; in the release run (run c5, from an
       empty build folder) the record check passes at both levels, 23 of
       23 and 25 of 25, while the top's sign-off fails on setup; run
       top-b9 (commit ``d090cac``) then signs off the top with
       ``--record``, and its figures stand in ``runs/signoff.csv`` for the
       next release run's record check
   * - S2
     - The sign-off testbench already has the twelve runs that the
       sign-off command allows. The extra testbench's scan cases hold only
       on the RTL, where ``scan_out`` is tied, so at gate level they would
       fail every run, and its 32-limb groups would add about 133,000
       cycles to the 142,000 of the testbench, doubling gate-level and
       mutant time.
     - high
     - The extra testbench stays a check of our own on the RTL, in CI and
       in ``make signoff``. The sign-off testbench takes only release
       1.1's CYCLES checks, and scan on the netlist stays with the scan
       check.
     - ``make check-extra-bench`` and its fault target on the release 2.0
       RTL (all four faulty copies caught), ``make check-cycles-top`` and
       its fault target on ``rtl/``; the sign-off testbench (twelve runs,
       9,249 cycles) and its mutants (30 of 30, 19 of 20) in CI, and at
       gate level in run top-b5
   * - S3
     - A spare scan flop with clock, scan enable and scan input tied and
       on no chain fails ``check_scan.py`` (flops on no chain, an SE not
       from ``scan_en``), ``check_floorplan.py`` on the placed lane in
       CI, ``check_floorplan_top.py``, and ``clock_tree_flat.tcl``, which
       counts every register clock pin without a rising edge as a
       failure. CI's constraint gate and layout check failed on the
       spares too.
     - high
     - Spares carry the instance prefix ``spare_``. The checks that judge
       flops exempt exactly the spares that the spare check lists and
       require their pins tied, and each change has a fault case.
     - ``make spares-exempt-fault`` and the unlisted case of ``make
       lane-ci`` in CI; the scan, floorplan and flat clock checks on runs
       lane-b2 and top-b5
   * - S4
     - With top clusters only in the bands and units, the cells in the
       channels (column clock buffers near y = 123 um, lane reset stages,
       scan repeaters, hold buffers) lie 48 to about 100 um from any
       cluster, beyond the 40 um rule, so the spare check would fail on
       the first final top.
     - medium
     - Clusters also every about 40 um along the middle channel (12) and
       in each vertical channel at each lane row's mid-height (6).
     - the spare check on the final top of run top-b5
   * - S5
     - A metal-only fix that routes only its changed nets among ordinary
       held wires leaves spacing violations (568 in run top-e1, finding
       E2), and a reroute can move a scan hop by tens of ps (+37.1 to
       -3.7 ps in release 1.0's patch session, a setup figure in that run
       record), which frozen base layers cannot repair with a new buffer.
       A cluster with one small buffer and no hold cell leaves such a fix
       no means to repair its own timing.
     - medium
     - Clusters get two BUF and two hold buffers. The integration notes
       give the held-wire method (held nets as special wires in a scratch
       session from the DEF, changed nets routed alone, wiring spliced
       back) and say that it is untried on this block.
     - the spare check (cluster contents) on runs lane-b2 and top-b5; the
       method itself waits for the first metal-only fix
