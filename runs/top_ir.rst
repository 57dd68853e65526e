Top static IR drop, runs top-g0 to top-g3
=========================================

The top grid feeds the eight lanes and the band cells from M9. The
sign-off configuration models the chip's bumps as a 16 x 16 um pad on M9
for each rail every 50 um, the VSS pads 25 um off the VDD pads, each given
as three points on every M9 strap of its net under the pad. Each lane
counts at the top with the power of its own run, 53.2 mW (0.0532036 W in
the check's script, run lane-r5), in which every SRAM has its Liberty power
plus the locked 1.8 mW. That is 76 mA a rail for each lane and 447 mW for
the block. We left that figure as it is and gave the lanes no other power
at the top.

Run top-r3 failed the 2.5% share of the top::

    FAIL  ir   drop/VDD: 4.0636 % (at most 2.5), 28.4 mV at u_lane0 (76.398, 67.233)
               drop/VSS: 4.0534 % (at most 2.5), 28.4 mV at u_lane7 (451.086, 174.849)

The plan (Power grid and IR drop) expected about 2.3 mV from the M8/M9 mesh
over the lanes, for a uniform 215 mW.

Where the drop is lost
----------------------

``make ir-layers`` splits the check's own result. The check writes the
current of every resistor it solved (``ir/NET.current.csv``) and the
voltage at every terminal (``ir/NET.voltage.csv``). ``scripts/ir_network.tcl``
has OpenROAD write the resistors of the same network, with the layer
resistances and feeds that the check's script of the net sets, and
``scripts/ir_layers.py`` matches every segment to its resistor. Since
current only flows towards a larger drop, the drop of each node is its
shortest distance from the feeds with I*R as the length of a segment. On
run top-r3 that gives all 219,336 terminal voltages of the check within
0.008 mV. Each lane's drop is then split by level along the path of the
largest current, from the lane's terminal back to a feed.

The check draws a hardened block's whole current at one node, tied to the
middle of each of its supply pins: u_lane0 sits at (76.398, 67.233), the
centre of its seventeen M6 pins of each rail. The top's M7 straps, a pair
every 10.8 um, stood 7.2 um west and 3.6 um east of that point in lane 0::

    from                  to                    current mA     ohm  drop mV
    M6 (76.398, 88.833)   M6 (79.984, 88.833)       2.9640  4.7315   14.024
    M6 (79.984, 88.833)   M7 (79.984, 88.580)       2.5050  0.2929    0.734

The 0.288 um pins (1.32 ohm/um) lost 14 mV there, half the total. Most of
the rest is the mesh: the lane's 76 mA rose through the two M7 straps of
each rail beside that point, and M8 had to carry it sideways from the pad
columns, 20 to 28 um away, at 1.6 um every 8 um. M8 and M9 together took 8
to 13 mV on each lane's path, mostly M8 in the worst lanes. The plan's mesh
estimate assumed the current spread evenly and half the power. No via level
took more than 1.1 mV on any lane's path, so more cuts would not have
helped. The lane's own grid is not the cause: the lane's run fed its M6
pins everywhere and measured 0.29% (run lane-r3).

Fix
---

Commit 7ddb405 changes two things in the top grid (``flow/racc/pdn.tcl``,
strap parameters in ``flow/racc/floorplan.tcl``):

* Each lane gets M7 straps of its own, at the lane's 5.4 um strap pitch
  counted from the lane's origin, with a VSS and VDD pair straddling the
  middle of its supply pins (offset 1.886 um). They replace the core grid's
  M7 over the lane and meet every M6 pin of the lane with a V6 array every
  5.4 um per rail. The core grid's M7 stays at 10.8 um in the bands and
  channels.
* M8 takes 2 um straps, a pair every 6 um (was 1.6 um every 8 um), so each
  rail has a third of the layer instead of a fifth.

M9, its strap positions and the feeds stay as they were, so every source
point of the configuration still lies on a strap of its own net.

Runs
----

Each grid run read run top-r3's final database, removed the supply wires,
ran the grid script and went through ``signoff run --only ir -j 2`` with a
scratch copy of the configuration pointing at that database. The ir check
reruns the workload on the final netlist for its power, and the bench from
commit 8b0caaf on fails on top-r3's register file, so these runs used the
sources as of commit c8c347d.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
     - M7 tracks taken across a lane
   * - top-r3
     - as routed
     - 4.06%, 28.4 mV, u_lane0
     - 4.05%, 28.4 mV, u_lane7
     - 224 to 246 of 1,764
   * - top-g0
     - top-r3's grid script, rebuilt
     - 4.06%, 28.4 mV, u_lane0
     - 4.05%, 28.4 mV, u_lane7
     - 224 to 246
   * - top-g1
     - lane M7 at 5.4 um
     - 2.75%, 19.2 mV, u_lane0
     - 2.62%, 18.3 mV, u_lane5
     - 472
   * - top-g2
     - lane M7 at 5.4 um, M8 2 um every 6 um (commit 7ddb405)
     - 1.96%, 13.7 mV, u_lane0
     - 2.02%, 14.1 mV, u_lane6
     - 472
   * - top-g3
     - as top-g2 with the lane M7 at 10.8 um
     - 2.06%, 14.4 mV, u_lane0
     - 2.11%, 14.7 mV, u_lane4
     - 246 to 248

Top-g0 gave the same grid and the same figures as top-r3, which shows that
rebuilding the grid on the routed database stands for the flow's grid.
Top-g2 was run twice, from a working copy and from the committed scripts,
with the same grid and figures::

    PASS  ir   drop/VDD: 1.958 % (at most 2.5), 13.7 mV at u_lane0 (76.398, 67.233)
               drop/VSS: 2.0167 % (at most 2.5), 14.1 mV at u_lane6 (451.086, 66.849)

Drop by level in mV, along the path of the largest current, for the worst
lane of each rail before and after (``make ir-layers``):

.. list-table::
   :header-rows: 1

   * - level
     - VDD u_lane0, top-r3
     - VDD u_lane0, top-g2
     - VSS u_lane7, top-r3
     - VSS u_lane6, top-g2
   * - M9
     - 1.10
     - 0.30
     - 0.00
     - 0.59
   * - M9 to M8 (V8)
     - 0.01
     - 0.16
     - 0.26
     - 0.20
   * - M8
     - 12.19
     - 8.71
     - 10.91
     - 5.55
   * - M8 to M7 (V7)
     - 0.38
     - 0.32
     - 0.21
     - 0.23
   * - M7 straps
     - 0.00
     - 1.34
     - 1.27
     - 4.90
   * - M7 to the lane's M6 pins (V6)
     - 0.73
     - 0.73
     - 0.52
     - 0.66
   * - inside the lane (its M6 pins)
     - 14.02
     - 2.15
     - 15.20
     - 1.99
   * - total
     - 28.44
     - 13.70
     - 28.37
     - 14.11

The split follows one path, so it moves between levels from lane to lane
(u_lane6's VSS path runs 4.9 mV along an M7 strap to a distant M8 crossing,
where other lanes' paths take M8). The totals are exact.

Routing and DRC
---------------

M7 is the top's signal layer over the lanes. Across each lane's centre
line a 32 nm wire needs its centre 88 nm clear of a strap, so a strap pair
blocks about 22 tracks. The grid took 224 to 246 of a lane's 1,764 M7
tracks before and takes 472 (26.8%) now, so 1,292 stay free. In run top-r3
no M7 wire crossed the middle of a lane (two ran along lane 5's east edge,
clear of the new straps). Its 18.7 mm of M7 ran in the west band, the
vertical channels and the east band, where the grid is unchanged. The
plan's heaviest crossing, the operands of row 0 over row 1, is about 300
wires a column (152 input pins for each of two lanes). Top-g3 shows the
other choice: the same straddle at 10.8 um keeps the M7 cost as it was, for
0.1% more drop on each rail.

The grid's cuts keep the deck's spacing: every V6 and V7 array is at a
78 nm cut pitch (46 nm between cuts against 45) and every V8 array at
114 nm (74 nm against 57). M8 at 2 um is the deck's maximum width (M8.W.5),
and the 1 um between M8 straps is its minimum for wide wires (M8.S.8),
both at the limit rather than over it.

Not run
-------

No routed run has used the new grid yet. The figures above are the ir
check on top-r3's routed cells with the grid rebuilt around its signal
wires, and routing, DRC, LVS and timing were not run on that database. The
next routed top gives those, and its own ir figure.
Every grid run had the same power as top-r3 (447 mW). The lane power comes
from the fakeram view and the locked 1.8 mW, so these drops are estimates.
The midpoint straddle is set for the way the check feeds a hardened block.
A lane draws its current along the whole of each pin, which the 5.4 um
strap pitch serves better than the midpoint alone.
