Top clock tree, runs top-r5 and top-r6
======================================

Run top-r3 balanced its band trees to within 10 ps on placement
estimates, and routing then moved them 40 to 170 ps apart. Most of what
was open at the top followed from that: hold at the operand inputs, port
skew, the 595 ps cap and the 100 ps skew. This record covers the rebuilt
tree (commits 4b018bb to c3ea209) and what it gave on runs top-r5 and
top-r6.

Cause
-----

We traced the latest register of run top-r3 (807 ps routed against
597 ps estimated) back stage by stage, on the tree's database with
placement estimates and on the final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - stage
     - after the tree
     - routed
   * - ``clk_tap_north``, 108 um from the middle channel to the north band
     - 63.8 ps, 17 fF
     - 109.6 ps, 42 fF, 208 um of wire
   * - ``clk_band_north``, the band's root
     - 57.2 ps
     - 129.2 ps
   * - last leaf, 10 registers up to 150 um away
     - 60.5 ps, 185 ps slew
     - 154.7 ps, 465 ps slew

The tap net was drawn straight over lane 5 on M7, but the global router
kept every clock wire off M7 over the lanes, where the operand and drain
wires cross, and took it 50 um east to the channel between columns 1
and 2, up the channel and back. The trunk's riser did the same. The band
root then sat up to 260 um from its registers, and the clock gates of the
row-0 lanes' operand registers had registers spread over 200 um.

Fix
---

* The trunk rises in the channel between columns 1 and 2, where the router
  took it anyway, and its nets are routed at double spacing on M6 and
  M7. Runs top-r6 and top-r7 also doubled the width, which the deck
  rejects on wrong-way jogs (M6.W.3, M7.W.3); the flow no longer does.
* The north and south bands each get a spine: a three-level binary tree
  along the band's middle from its centre, with eight leaf taps 65.6 um
  apart, so every tap sees the same wire and buffers and every register is
  within half a tap pitch of its tap. The tree builder builds only below
  the taps.
* A clock gate whose registers spread over more than one tap pitch gets a
  copy beside each further group (84 copies in run top-r5, 76 in top-r6).
* Each tap, each spine root, each half of the H-tree and the ``cfg_clk``
  root has a chain of ``BUFx4`` that brings its registers to one target,
  542 ps at SS.
* At the end of the tree stage a trial global route measures every group
  on its parasitics and the chains are changed again, all at once in each
  round. The global-route stage then repairs setup and hold, which the
  tree stage no longer does.

Two attempts failed on the way. A balance inside the stock global-route
stage's post hook crashed (ORD-2018, a stale reference pin of a port
delay), and a repair after the balance in one session stopped on
EST-0104. The balance is now a session of its own that writes the tree's
database back. In run top-r6 the first global-route balance dropped the
east lanes' chain buffer because their registers were 0.9 ps past the
target, which brought them 30 ps early. The lane chains now stay unless
they are more than a third of a buffer past it, and the balance was run
again before the global-route stage.

Results
-------

Mean arrival at each group's registers at SS, without derates, in ps.
Spine taps are grouped by band (least and greatest tap mean).

.. list-table::
   :header-rows: 1

   * - group
     - top-r3 tree
     - top-r3 routed
     - top-r5 tree
     - top-r5 global route
     - top-r6 tree
     - top-r6 global route, balanced
   * - north band taps
     - 598 (one tree)
     - 718
     - 544 to 556
     - 555 to 569
     - 529 to 556
     - 539 to 554
   * - south band taps
     - 567 (one tree)
     - 518
     - 534 to 546
     - 547 to 559
     - 537 to 552
     - 527 to 555
   * - ``cfg_clk`` registers
     - 588
     - 621
     - 540
     - 552
     - 541
     - 550
   * - lane clock pins
     - 390
     - 397
     - 359
     - 365
     - 359
     - 365 (361 to 367)
   * - earliest and latest top register
     - 518 to 663
     - 452 to 769 (flat)
     - 520 to 570
     - 531 to 589
     - 513 to 564
     - 512 to 571

On run top-r5 every group moved 10 to 25 ps later between the tree's
estimate and the global route, all the same way, against 40 to 170 ps
apart in run top-r3.

Routed, by the flat clock script (``make clock-flat``, both levels'
netlists and SPEF, SS, without the SDC's derates):

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - top-r3
     - top-r6
     - top-r7
   * - ``clk`` insertion, all 19,500 sinks
     - at most 595 ps
     - 452 to 769 ps
     - 454 to 545 ps
     - 455 to 548 ps
   * - ``clk`` skew
     - 100 ps
     - 316 ps
     - 91 ps
     - 93 ps
   * - ``clk`` pin to the lane clock pins
     - 380 ps
     - 364 to 389 ps
     - 321 to 325 ps
     - 318 to 332 ps
   * - lane tree
     - 210 ps
     - 162 to 207 ps
     - 163 to 205 ps
     - 161 to 206 ps
   * - ``cfg_clk`` registers
     - 495 to 590 ps, skew 100 ps
     - 508 to 586 ps
     - 480 to 547 ps
     - 429 to 561 ps
   * - hold buffers after global route
     -
     - 6,380
     - 1,217
     - 1,499

Port skew and pulse width, which failed in run top-r3, pass in the
sign-off runs of top-r6 and top-r7. Two things stay open. First, the flow
balances on arrivals with the SDC's OCV derates and the tool's estimates,
and the window of 495 to 590 ps is read without derates, where the top
registers come out about 40 ps earlier: 1,880 of them arrive before
495 ps in run top-r7. Since commit 0df67c0 the tree step and the global-route
balance measure arrivals without the derates and the ``cfg_clk``
generator offset, as the flat check does; no run has used that yet.
Second, the ``cfg_clk`` tree of run top-r7 spreads 132 ps, and 39 of its
clock pins slew over 60 ps at TT; it is still one tree from the tree
builder, fed from the port through a chain.

Run top-r8: the estimate, not the derates
-----------------------------------------

Run top-r8 (commit cd3b2e9) balanced the taps without derates, as
commit 0df67c0 set out, on placement estimates after the tree and again
on its global route. At global route its taps stood where the flow aimed
them (the tap table below, arrivals without derates at SS), and its
global-route timing in the sign-off modes was -5.4 ps of setup at one
endpoint, hold met at both corners (+17.0 ps at SS, +4.4 ps at FF) with
1,867 hold buffers, and no overflow::

    group                    registers     mean      min      max
    cfg_clk                       2142    556.2    498.5    649.1
    lane_pins                        8    361.6    360.3    362.9
    north_3                       1030    572.5    553.4    586.9
    north_4                        745    584.6    567.5    596.7
    south_0                        514    538.2    526.5    548.9
    south_7                        316    553.4    538.5    564.2

Extracted after the detailed route, the same tree reached the top clk
registers in 462.1 to 541.7 ps (median 490.9 ps) and the lane pins in
294.4 to 306.4 ps, about 60 ps earlier everywhere, while ``cfg_clk``,
whose port chain is all cells, came to 482.5 to 617.6 ps. The gap that
run top-r7 put down to the SDC's derates is mostly the global-route
estimate of the trunk and spine wires, which the router lays on M6 and
M7 at double spacing. The flow still balances on that estimate; the
routed ECO stage (``runs/top_eco.rst``) now measures both clocks on the
routed extraction and brings them into the window there, with a 50 ps
chain at the ``clk`` port, five branches below the north taps moved one
buffer up, the far ``cfg_clk`` registers given near leaves, and one early
``cfg_clk`` branch delayed. Estimating the clock wires with their real
spacing, so that the tree step aims at the routed figure, was not tried.


What was not checked
--------------------

Run top-r5 stopped in the global-route stage (the two failures above)
and was not routed. The north taps with 1,100 registers take about 230 ps
below the tap, 8 buffer levels with the clock gates, against about 120 ps
for the spine above them, and the tap with the most registers sets the
target. Splitting the densest taps was not tried.
