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

Release 2.0
-----------

Release 2.0 is the block's second base revision, commit ``d530470``. It
builds CYCLES from ``rtl/`` instead of adding it as an ECO, and puts
clusters of spare cells at both levels (Spare cells and metal-only fixes,
below). Ports, pins and their order, the outline, the lane array, the SRAM
places, clocks, modes, constraints, the supply grid and the register map
(with CYCLES at 0x014) are those of release 1.1, and the register's
behaviour is as the section CYCLES below gives it. The layout is new: both
levels were placed and routed again. The figures of this section come from
runs lane-b2 and top-b5 (the run records of release 2.0), whose sign-off
with ``--record`` gives SIGNOFF PASS at both levels. Where this section
gives no figure, the rest of these notes describe release 1.0's layout and
hold for release 2.0 only in kind.

Layout and timing
~~~~~~~~~~~~~~~~~

The top was synthesized again with CYCLES in the RTL: 29,876 cells
against release 1.0's 28,930. The counter and its four clock gates of
eight flops stand with the sequencer, and the read data registers of
``rdata`` bits 29 to 31 with the register file's other read data
registers, where the placer put them. Three placement steps are new (the
run records of release 2.0): the scan hops start at the band corners, the
repeaters of the ``clk`` reset tree keep off the lane columns, and the
reset register ``u_reset/clk_reset`` stands beside the tree's inverter in
the south band (x = 263.8 um), not at the southwest corner. The patch
session of the routed ECO also puts a repeater on any cell input over its
slew limit and sizes up gates on paths under 10 ps of setup before its
reroute.

The figures below are those of the first layout of release 2.0, whose
clock figures were read without the derate. The second layout, with the
drain cleared by an abort and the tree built with the derate, is not yet
signed off.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - figure
     - limit
     - run top-b5
     - release 1.0, run c2
   * - setup slack at SS (sign-off)
     - at least 0 ps
     - +5.8 ps, lane 1's scan hop from ``lane_scan_in[5]`` (+15.1 ps on
       the worst functional path, a modulus setting of the sequencer)
     - +16.5 ps
   * - hold slack at SS and FF (sign-off)
     - at least 0 ps
     - +17.6 ps and +7.4 ps, at operand port registers
     - +21.5 ps and +14.1 ps
   * - flat timing, setup at SS; hold at FF, functional and shift
     - at least 0 ps
     - +15.1 ps; +6.0 ps and +6.0 ps, at the scan input of
       ``u_lane6/ct_q[0]``
     - +16.5 ps; +10.3 ps and +5.3 ps
   * - ``clk`` insertion over all sinks, flat, SS
     - at most 595 ps
     - 509.9 to 573.0 ps over 19,699 sinks, skew 63.1 ps
     - 510.4 to 576.2 ps over 19,666, skew 65.8 ps
   * - ``cfg_clk`` insertion, flat, SS
     - at most 595 ps
     - 513.4 to 561.2 ps over 2,145 sinks, skew 47.7 ps
     - 502.1 to 571.7 ps, skew 69.6 ps
   * - top registers, flat, SS
     - 495 to 590 ps
     - ``clk`` 517.6 to 573.0 ps (7,443), the 33 counter flops 547.0 to
       558.5 ps; ``cfg_clk`` 513.4 to 561.2 ps (2,145), the read data
       registers of bits 29 to 31 525.9 to 528.5 ps
     - 510.4 to 576.2 ps, 502.1 to 571.7 ps
   * - top tree to the lane pins; lane tree, flat, SS
     - at most 380 ps; at most 210 ps
     - 346.5 to 355.4 ps; 163.3 to 215.8 ps, over its limit in every lane
       (212.5 to 215.8 ps)
     - 349.5 to 357.6 ps; 164.2 to 207.1 ps
   * - pins over their slew limit
     - 0
     - 0; every lane input at least 10 ps under 150 ps
     - 0; worst lane input 143.2 ps
   * - static IR drop at the top
     - at most 2.5%
     - 1.96% VDD, 2.02% VSS
     - 1.96%, 2.02%
   * - power, sustained workload at TT (an estimate)
     -
     - 448 mW
     - 447.8 mW

Scan chains
~~~~~~~~~~~

The stitch runs again from placement, so every chain changes. Chains 0 to
31 hold 613 or 614 flops (381 in the lane and 230 or 231 top flops with
the port registers), and chains 32 to 35 hold 536 or 537 ``cfg_clk``
flops. A pattern takes 614 shift cycles (613 in release 1.0, 646 in
release 1.1). The 57 spare flops of the top and the 16 of each lane are
on no chain, so the scan check counts 21,780 flops on 36 chains and
exempts 185. Pattern tools must take the chains and their inversions
from release 2.0's final netlist; ``check_scan`` shifted all 36 in run
top-b5 and passed.

Views
~~~~~

``make handoff`` writes both levels' views from run top-b5's and run
lane-b2's final databases, the same files as in release 1.0 (Hand-off
views). The view check passes at SS, TT and FF: all 1,326 signal pins on
their planned edge and layer, 65 VDD and 66 VSS straps on M9, and none of
the 1,324 timed ports more than 5 ps from the flat layout (the largest,
-2.2 ps at SS, at ``dr_valid``). The earliest clock-to-output lies
234.1 ps (SS), 183.2 ps (TT) and 160.1 ps (FF) below the view, at
``dr_data[400]`` (SS) and ``dr_data[219]``, so hold at the chip's
registers must still be checked flat.

Spare cells and metal-only fixes
--------------------------------

From release 2.0 on, both levels carry clusters of spare cells, so that a
later functional fix can be made in the metal layers alone. Every cell of
the release then stays where it is, and the base layers of the mask set
are reused. A cluster holds fifteen cells of the kit's LVT flavour
(``_ASAP7_75t_L``), named after the cluster number NNN:

.. list-table::
   :header-rows: 1

   * - instances
     - cell
   * - ``spare_NNN_nand2_0``, ``spare_NNN_nand2_1``
     - ``NAND2x1``
   * - ``spare_NNN_nor2_0``, ``spare_NNN_nor2_1``
     - ``NOR2x1``
   * - ``spare_NNN_inv_0``, ``spare_NNN_inv_1``
     - ``INVx1``
   * - ``spare_NNN_buf_0``, ``spare_NNN_buf_1``
     - ``BUFx2``
   * - ``spare_NNN_hb_0``, ``spare_NNN_hb_1``
     - ``HB4xp67``, hold buffer
   * - ``spare_NNN_aoi22``, ``spare_NNN_oai22``, ``spare_NNN_xor2``
     - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
   * - ``spare_NNN_sdff``
     - ``SDFHx1``, the scan flop that the rest of the design uses
   * - ``spare_NNN_tie``
     - ``TIELOx1``, driving the tie net ``spare_NNN_lo``

All 28 inputs of a cluster, among them the flop's clock, data, scan input
and scan enable, are tied low through ``spare_NNN_lo``, and every output
is left open. The flop has no reset pin. No spare is on a scan chain or a
clock net, and none counts in the scan balance. The gates, the tie cell
and the tie net are dont_touch, so that no repair removes, resizes or
reuses them. The flops are not dont_touch, because the clock tree builder
stops on a dont_touch flop. With its clock and data pins tied, no timing
path reaches a spare flop, and no stage removes it.

A metal-only fix can add no cell, so it has to repair whatever its new
wires do to timing with the spares near them. Hold is the risk, because
its margins are thin. Flat shift hold at FF was +5.3 ps in release 1.0 and
+2.4 ps in release 1.1. A reroute moves paths by far more. The route
session of the release 1.1 ECO took the worst setup slack from +16.8 ps to
+1.3 ps, and other path groups moved by 3 to 32 ps (Release 1.1 ECO, run
eco1-a). In the first try of release 1.0's patch session a repeater and
the reroute around it took a scan hop from +37.1 ps to -3.7 ps (Top routed
ECO, run top-r9). A cluster with one small buffer and no hold cell would
leave a fix no means to repair its own hold (Design review, finding S5).
That is why each cluster has two buffers and two hold buffers. A fix can
rebuffer one changed net and delay another, or put both hold buffers in
series on one path.

Cluster places
~~~~~~~~~~~~~~

``flow/common/spares.tcl`` creates the clusters after global placement and
the scan stitch. Each cluster starts as a block of cells around its point,
four to a row, and detailed placement legalizes it with the rest. Clusters
are numbered from south to north by the y of their points. A logic cell
here is any placed standard cell other than taps, fill and spares.

.. list-table::
   :header-rows: 1

   * - rule
     - ``racc_lane``
     - ``racc``
   * - regular points
     - The core is cut into tiles of about 30 um (4 x 4 tiles of
       27.6 x 23.0 um). A tile with at least 40 logic cells gets a
       cluster at the logic cell nearest their centroid.
     - Points about every 40 um along the middle of each band, kept
       where at least 20 logic cells lie within 20 um. Points about every
       40 um along the middle channel, and one in each vertical channel
       at each lane row's mid-height, always kept.
   * - named units
     - none
     - A cluster at the cell of ``u_regfile``, ``u_sequencer``,
       ``u_drain``, ``u_operand_dist`` and ``u_index_gen`` nearest the
       unit's centroid, unless one stands within 15 um.
   * - coverage at creation
     - Every logic cell within 22 um of a cluster.
     - Every logic cell within 30 um of a cluster.
   * - spacing on the final layout (spare check)
     - 30 um
     - 40 um

Where the coverage rule finds logic cells farther than its reach, it adds
a cluster at the logic cell nearest the centroid of the uncovered cells
around them, until none is left. The reach is kept below the spacing that
the spare check judges, to leave room for the cells that later stages add
and for the legalizer's moves. The channel points are kept even where no
logic stands at global placement, because the column clock buffers, reset
stages, scan repeaters and hold buffers that later stages add stand there
(Design review, finding S4).

At global placement in runs lane-b1 and top-b5 the clusters came out as
follows, by the log of ``spares.tcl`` (``runs/release2.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``racc_lane``
     - ``racc``
   * - clusters
     - 16
     - 57
   * - spare cells, share of the logic cells
     - 240, 1.02% of 23,432
     - 855, 2.63% of 32,524
   * - spare cell area, utilization added outside the macros
     - 26.6 um2, 0.36%
     - 94.7 um2, 0.19%
   * - farthest logic cell from a cluster
     - 19.8 um
     - 29.6 um

Spare map
~~~~~~~~~

The tables below list every cluster of each level's final layout, and
``make spare-pictures`` draws both layouts with each cluster ringed and
numbered as here (``build/racc_lane/final/racc_lane_spares.png`` and
``build/racc/final/racc_spares.png``; those of runs lane-b2 and top-b5 are
``runs/release2_lane_spares.png`` and ``runs/release2_top_spares.png``).
``scripts/spare_map.py`` writes
each table from the level's final DEF, with the lane's LEF for the top::

    scripts/spare_map.py build/racc_lane/final/racc_lane.def
    scripts/spare_map.py build/racc/final/racc.def --lef build/racc_lane/views/racc_lane.lef

A cluster's place is the centroid of its fifteen cells after legalization.
The nearest logic is found among the 24 nearest cells that carry a name
from the RTL, within 12 um in the lane and 25 um at the top, and every
unit that holds at least a quarter of them is named. In the lane those
cells are the registers and clock gates, since the gates of the flat lane
netlist are numbered. At the top the cells of the units count, by their
first level of hierarchy, and the top's own buffers do not count. Every
cluster of the lane holds the fifteen cells above, so its table has no
contents column. The script adds one when a cluster differs from the rest.

``racc_lane``, from the final DEF of run lane-b2:

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 18

   * - cluster
     - x, y (um)
     - nearest logic
     - tie net
   * - ``spare_000``
     - 21.7, 14.4
     - ``gen_component[0].u_multiplier``, ``gen_component[0].u_mod_add``
     - ``spare_000_lo``
   * - ``spare_001``
     - 90.3, 14.5
     - ``gen_component[1].u_multiplier``
     - ``spare_001_lo``
   * - ``spare_002``
     - 76.6, 14.6
     - ``gen_component[1].u_multiplier``, ``gen_component[1].u_mod_add``
     - ``spare_002_lo``
   * - ``spare_003``
     - 35.9, 14.8
     - ``gen_component[0].u_multiplier``
     - ``spare_003_lo``
   * - ``spare_004``
     - 35.9, 35.7
     - ``gen_component[0].u_multiplier``
     - ``spare_004_lo``
   * - ``spare_005``
     - 91.0, 36.5
     - ``gen_component[1].u_multiplier``
     - ``spare_005_lo``
   * - ``spare_006``
     - 76.7, 36.6
     - ``gen_component[1].u_multiplier``
     - ``spare_006_lo``
   * - ``spare_007``
     - 21.0, 36.7
     - ``gen_component[0].u_multiplier``
     - ``spare_007_lo``
   * - ``spare_008``
     - 90.6, 59.4
     - ``gen_component[1].u_multiplier``
     - ``spare_008_lo``
   * - ``spare_009``
     - 76.5, 59.4
     - ``gen_component[0].u_multiplier``, ``gen_component[1].u_multiplier``
     - ``spare_009_lo``
   * - ``spare_010``
     - 21.5, 59.5
     - ``gen_component[0].u_multiplier``
     - ``spare_010_lo``
   * - ``spare_011``
     - 35.4, 59.7
     - ``u_hazard``, ``gen_component[1].u_multiplier``
     - ``spare_011_lo``
   * - ``spare_012``
     - 73.8, 83.6
     - ``gen_component[1].u_multiplier``
     - ``spare_012_lo``
   * - ``spare_013``
     - 18.3, 83.8
     - ``gen_component[0].u_multiplier``
     - ``spare_013_lo``
   * - ``spare_014``
     - 93.9, 84.0
     - ``gen_component[1].u_multiplier``
     - ``spare_014_lo``
   * - ``spare_015``
     - 39.3, 83.9
     - ``gen_component[0].u_bank_steer``, ``gen_component[1].u_bank_steer``
     - ``spare_015_lo``

``racc``, from the final DEF of run top-b5, with the area of the top that
each cluster lies in:

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 34 18

   * - cluster
     - x, y (um)
     - area
     - nearest logic
     - tie net
   * - ``spare_000``
     - 504.7, 9.3
     - south band
     - ``u_drain``, ``clkbuf_2_0__f_u_drain``
     - ``spare_000_lo``
   * - ``spare_001``
     - 466.4, 10.8
     - south band
     - ``u_drain``
     - ``spare_001_lo``
   * - ``spare_002``
     - 222.6, 11.3
     - south band
     - ``u_drain``
     - ``spare_002_lo``
   * - ``spare_003``
     - 182.1, 11.4
     - south band
     - ``u_drain``
     - ``spare_003_lo``
   * - ``spare_004``
     - 61.7, 11.5
     - south band
     - ``u_drain``
     - ``spare_004_lo``
   * - ``spare_005``
     - 102.4, 11.4
     - south band
     - ``u_drain``
     - ``spare_005_lo``
   * - ``spare_006``
     - 17.8, 11.4
     - south band
     - ``u_drain``
     - ``spare_006_lo``
   * - ``spare_007``
     - 141.5, 11.6
     - south band
     - ``u_drain``
     - ``spare_007_lo``
   * - ``spare_008``
     - 383.9, 11.6
     - south band
     - ``u_drain``
     - ``spare_008_lo``
   * - ``spare_009``
     - 424.5, 11.5
     - south band
     - ``u_drain``
     - ``spare_009_lo``
   * - ``spare_010``
     - 344.9, 11.4
     - south band
     - ``u_drain``
     - ``spare_010_lo``
   * - ``spare_011``
     - 304.3, 11.7
     - south band
     - ``u_drain``
     - ``spare_011_lo``
   * - ``spare_012``
     - 262.3, 12.1
     - south band
     - ``u_drain``
     - ``spare_012_lo``
   * - ``spare_013``
     - 2.2, 41.8
     - west band
     - ``u_regfile``, ``u_reset``
     - ``spare_013_lo``
   * - ``spare_014``
     - 517.5, 41.7
     - east band
     - ``u_drain``, ``lane_scan_in``
     - ``spare_014_lo``
   * - ``spare_015``
     - 138.8, 68.8
     - channel between ``u_lane0`` and ``u_lane4``
     - ``u_drain``, ``u_sequencer``
     - ``spare_015_lo``
   * - ``spare_016``
     - 263.6, 68.8
     - channel between ``u_lane4`` and ``u_lane2``
     - ``u_drain``, ``u_regfile``
     - ``spare_016_lo``
   * - ``spare_017``
     - 388.6, 68.8
     - channel between ``u_lane2`` and ``u_lane6``
     - ``u_drain``
     - ``spare_017_lo``
   * - ``spare_018``
     - 517.5, 80.8
     - east band
     - ``lane_scan_in``, ``lane_scan_out_q``
     - ``spare_018_lo``
   * - ``spare_019``
     - 2.6, 84.4
     - west band
     - ``u_regfile``
     - ``spare_019_lo``
   * - ``spare_020``
     - 10.1, 122.8
     - west band
     - ``u_regfile``
     - ``spare_020_lo``
   * - ``spare_021``
     - 40.4, 122.8
     - middle channel, between ``u_lane0`` and ``u_lane1``
     - ``u_regfile``
     - ``spare_021_lo``
   * - ``spare_022``
     - 80.8, 122.7
     - middle channel, between ``u_lane0`` and ``u_lane1``
     - ``u_operand_dist``
     - ``spare_022_lo``
   * - ``spare_023``
     - 121.3, 122.7
     - middle channel, between ``u_lane0`` and ``u_lane1``
     - ``u_operand_dist``
     - ``spare_023_lo``
   * - ``spare_024``
     - 162.1, 122.7
     - middle channel, between ``u_lane4`` and ``u_lane5``
     - ``u_operand_dist``
     - ``spare_024_lo``
   * - ``spare_025``
     - 202.6, 122.8
     - middle channel, between ``u_lane4`` and ``u_lane5``
     - ``u_operand_dist``
     - ``spare_025_lo``
   * - ``spare_026``
     - 243.2, 122.9
     - middle channel, between ``u_lane4`` and ``u_lane5``
     - ``u_operand_dist``
     - ``spare_026_lo``
   * - ``spare_027``
     - 283.9, 122.9
     - middle channel, between ``u_lane2`` and ``u_lane3``
     - ``u_operand_dist``, ``u_sequencer``
     - ``spare_027_lo``
   * - ``spare_028``
     - 324.8, 122.8
     - middle channel, between ``u_lane2`` and ``u_lane3``
     - ``u_operand_dist``, ``u_sequencer``
     - ``spare_028_lo``
   * - ``spare_029``
     - 365.2, 122.8
     - middle channel, between ``u_lane2`` and ``u_lane3``
     - ``u_operand_dist``
     - ``spare_029_lo``
   * - ``spare_030``
     - 405.8, 122.9
     - middle channel, between ``u_lane6`` and ``u_lane7``
     - ``u_operand_dist``
     - ``spare_030_lo``
   * - ``spare_031``
     - 446.6, 122.8
     - middle channel, between ``u_lane6`` and ``u_lane7``
     - ``u_operand_dist``
     - ``spare_031_lo``
   * - ``spare_032``
     - 487.3, 122.8
     - middle channel, between ``u_lane6`` and ``u_lane7``
     - ``u_drain``
     - ``spare_032_lo``
   * - ``spare_033``
     - 517.7, 123.0
     - east band
     - ``lane_scan_out_q``, ``lane_scan_in``
     - ``spare_033_lo``
   * - ``spare_034``
     - 10.6, 163.8
     - west band
     - ``u_regfile``
     - ``spare_034_lo``
   * - ``spare_035``
     - 517.6, 164.9
     - east band
     - ``lane_scan_in``, ``lane_scan_out_q``
     - ``spare_035_lo``
   * - ``spare_036``
     - 138.7, 176.8
     - channel between ``u_lane1`` and ``u_lane5``
     - ``u_operand_dist``
     - ``spare_036_lo``
   * - ``spare_037``
     - 263.7, 176.8
     - channel between ``u_lane5`` and ``u_lane3``
     - ``u_operand_dist``
     - ``spare_037_lo``
   * - ``spare_038``
     - 388.6, 176.9
     - channel between ``u_lane3`` and ``u_lane7``
     - ``u_operand_dist``
     - ``spare_038_lo``
   * - ``spare_039``
     - 517.6, 201.1
     - east band
     - ``lane_scan_out_q``, ``lane_scan_in``
     - ``spare_039_lo``
   * - ``spare_040``
     - 10.1, 203.8
     - west band
     - ``u_regfile``
     - ``spare_040_lo``
   * - ``spare_041``
     - 168.9, 230.0
     - north band
     - ``u_sequencer``, ``u_operand_dist``
     - ``spare_041_lo``
   * - ``spare_042``
     - 104.5, 233.5
     - north band
     - ``u_operand_dist``
     - ``spare_042_lo``
   * - ``spare_043``
     - 432.1, 236.8
     - north band
     - ``u_sequencer``, ``u_operand_dist``
     - ``spare_043_lo``
   * - ``spare_044``
     - 463.9, 238.9
     - north band
     - ``u_operand_dist``, ``u_sequencer``
     - ``spare_044_lo``
   * - ``spare_045``
     - 182.9, 242.6
     - north band
     - ``u_operand_dist``
     - ``spare_045_lo``
   * - ``spare_046``
     - 304.2, 242.7
     - north band
     - ``u_operand_dist``
     - ``spare_046_lo``
   * - ``spare_047``
     - 61.7, 243.2
     - north band
     - ``u_regfile``
     - ``spare_047_lo``
   * - ``spare_048``
     - 141.9, 243.3
     - north band
     - ``u_index_gen``
     - ``spare_048_lo``
   * - ``spare_049``
     - 383.6, 243.4
     - north band
     - ``u_operand_dist``
     - ``spare_049_lo``
   * - ``spare_050``
     - 508.6, 243.3
     - north band
     - none within 25 um
     - ``spare_050_lo``
   * - ``spare_051``
     - 263.4, 243.5
     - north band
     - ``u_operand_dist``
     - ``spare_051_lo``
   * - ``spare_052``
     - 344.3, 243.5
     - north band
     - ``u_operand_dist``
     - ``spare_052_lo``
   * - ``spare_053``
     - 222.7, 243.5
     - north band
     - ``u_index_gen``
     - ``spare_053_lo``
   * - ``spare_054``
     - 21.4, 243.5
     - north band
     - ``u_regfile``
     - ``spare_054_lo``
   * - ``spare_055``
     - 88.0, 259.1
     - north band
     - ``u_index_gen``, ``u_regfile``
     - ``spare_055_lo``
   * - ``spare_056``
     - 409.3, 259.4
     - north band
     - ``u_operand_dist``
     - ``spare_056_lo``

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix changes connections and wires only. Every cell of the
release keeps its place and orientation, fill and tap cells included. The
method below has not been tried on ``racc`` or ``racc_lane``. The first
metal-only fix will try it, and its run record will say what held and what
had to change.

1. The fix is a script on the release's final database, as the release
   1.1 ECO was. It takes the spares that it needs from the nearest
   clusters in the map and clears dont_touch on exactly those cells and
   their tie nets, because a dont_touch net takes no new connection. It
   moves the inputs that it uses from the tie net to functional nets,
   connects the outputs, and reconnects existing cells where the change
   needs it. It adds, removes, moves and resizes no cell. Every net that
   gains or loses a pin is a changed net, and every other net is held.
2. The changed nets are routed in a scratch session that reads the final
   DEF. There every held net is made a special net, with its shapes as
   special wires, which the router takes as fixed. The changed nets lose
   their old wires and are routed alone, by global and detailed route.
3. The wiring of the changed nets is spliced back into the fix's DEF,
   beside the held nets' wiring as released, and the fix's database is
   read from that DEF.
4. The fix is extracted and timed at SS and FF in both modes. Only paths
   through changed nets can move. Where hold fails on them, buffers and
   hold buffers of nearby clusters are connected in and routed the same
   way.

We hold the other wires because the alternative moves every path. Release
1.0's patch session and the release 1.1 ECO route every signal wire of the
top again, which needs no held wires but moves timing as above, and a fix
without new cells may have nothing left to repair such a loss with.
Routing only the changed nets was tried once, in run top-e1 on a copy of
run top-r3's routed top (Top routed ECO, run top-e1). There the held nets
were made special inside the database session, but their wires stayed
ordinary wiring, which the router neither sees nor keeps, so they waited
in a copy during the route. Sign-off then found 568 corner, end-of-line
and spacing violations between routed and held nets, none of which the
router had counted. In the method above the held shapes become special
wiring themselves. Whether the router then keeps clear of them on this
block is exactly what has not been tried.

A fix that uses a spare flop also puts it on a clock net and, if it is to
be tested, on a scan chain. Our checks that judge flops exempt the spare
flops that the spare check lists and require their pins tied, so such a
fix must take that flop off the list, and the scan and clock checks then
judge it as a design flop. No fix has done this yet.

Sign-off of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix gets a sign-off configuration of its own, with the locked
limits of its level, as ``racc_eco1`` had in release 1.1. Its
``files.synth`` is the synthesis of the patched RTL, which equivalence
compares with the fixed netlist. Its ``[frozen]`` table starts from the
release's final database and keeps the base layers with the ports, pins
and outline:

::

    [frozen]
    start = "build/racc/final/racc.odb"
    keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
    reason = "metal-only fix: every cell of release 2.0 in its place, fill included"

``base_layers`` requires the same cells in the same places, fill included,
so goals on cells added, removed or moved would add nothing. A goal of at
most the number of changed nets on ``nets_rerouted`` shows that no held
net lost its wiring in the splice. The rest of the sign-off is that of the
level (routing, timing at SS and FF in both modes, DRC, LVS and our own
checks on the fixed layout), with the spare check on the final database as
in the release.

Release 1.1
-----------

This section describes release 1.1 as it was released. Its ECO scripts
and the targets that it names (``make eco1-tree``, ``make handoff-eco1``
and the rest) left the main line with release 2.0 and are found at commit
``7b9a8c2``.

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
an abort do to the count. In release 1.1 those rows came with the ECO as a
patch; from release 2.0 on they are part of the specification.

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

The budget below holds at SS on routed parasitics with 5% OCV: each sink
is read at its late arrival, with the functional SDC's late derate of 1.05
on every cell and net of its clock path, and without the generator's
offset on ``cfg_clk``. The skew is the spread of those arrivals.

* ``clk`` insertion at most 595 ps from the pin to every sink, lanes
  included, with at most 100 ps of skew over all of them
* at most 370 ps from the ``clk`` pin to every lane clock pin
* the lane tree as signed off, at most 220 ps from the lane clock pin to
  its registers and SRAMs
* every top register of ``clk`` and every ``cfg_clk`` register inside
  the plan's window of 500 to 590 ps (Rotation accumulator plan, Clocks), which keeps
  every sink within both limits above

``make clock-flat`` gives these figures from the routed netlists and
SPEF of both levels, with the SDC's derates, and judges every budget at
SS. The check reads the late arrival at each sink, so its means lie 8 to
10 ps after the clock points above, which take each register midway
between its early and late arrival. The port register row comes from the
sign-off clocks check, which works with OCV and counts from the clock
point.

The figures below are those of the last finished layout of release 2.0
whose flat clock check ran, run top-f4 (commit ``5eb3c9d``). At SS one
top register, ``u_reset/lane_rst_n[5]``, lies 6.5 ps before the window,
so the check fails on that layout, though the insertion and skew limits
hold. The check's FF corner passed on that run, but its FF figures were
not kept; the FF figures of release 1.0 (run c2, read without the
derate: ``clk`` 318.4 to 380.3 ps, skew 61.9 ps, lane clock pins 235.4
to 242.4 ps; ``cfg_clk`` registers 294.8 to 349.0 ps) are the latest
recorded, for the chip's hold analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - budget at SS
     - SS, run top-f4
   * - ``clk`` insertion over all 19,702 sinks
     - at most 595 ps
     - 493.5 to 589.0 ps, mean 540.1 ps
   * - ``clk`` skew over all sinks
     - at most 100 ps
     - 95.6 ps
   * - ``clk`` pin to the lane clock pins
     - at most 370 ps
     - 338.5 to 354.6 ps
   * - lane tree, lane clock pin to its sinks (1,532 a lane)
     - at most 220 ps
     - 171.3 to 216.2 ps
   * - top ``clk`` registers (7,446)
     - 500 to 590 ps
     - 493.5 to 589.0 ps, mean 542.1 ps; ``u_reset/lane_rst_n[5]`` at
       493.5 ps, before the window
   * - ``cfg_clk`` registers (2,145)
     - 500 to 590 ps
     - 538.2 to 582.5 ps, mean 556.7 ps, skew 44.3 ps
   * - port registers, distance from the clock point
     - at most 47 ps (``clk``), 94 ps (``cfg_clk``)
     - 35.3 ps (``clk``) and 24.8 ps (``cfg_clk``) at most

``clk`` enters the block through a chain of buffers beside its pin, which
the routed ECO's clock step sizes to bring the earliest top register to
the window (Top routed ECO). The routed ECO's patch session puts a
repeater on any clock net whose slew is over its limit, and then as many
``BUFx4`` stages beside the repeater as bring the sinks below it back to
their earlier mean arrival and to at least 525 ps on the session's own
extraction. ``u_reset/lane_rst_n[5]`` is such a sink: on run top-f4,
where the stages aimed at 504 ps, the session read it at 513.4 ps and the
flat check at 493.5 ps.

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
       in the register map. A running group is aborted, and the drain drops
       every beat read for it and not yet taken.
     - the SRAM contents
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

After an abort (``cfg_rst_n`` alone during a group), or after ``rst_n``
alone during a group, the key-switch units and ModDown are part-way
through the old group. After an abort no further operand beat is
accepted and no further drain read is issued. ``dr_valid`` and
``dr_data`` are 0 from the first ``clk`` edge after the abort reaches the
``clk`` logic, at most 8 ``clk`` cycles after ``cfg_rst_n`` falls, until
the next group's first drain beat, and nothing read for the old group
leaves the port after that edge. Until then ModDown can still take beats
of the old group, one a cycle. Nothing on the data ports marks where the
old group ended, and both neighbours must be flushed or reset before the
next START, because the drain carries no tag and an unflushed stream stays
misaligned. A ModDown flushed or reset after ``dr_valid`` has fallen
receives the next group's beat 0 first.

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
