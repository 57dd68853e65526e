Release 2.0 runs
================

Release 2.0 is the block's second base revision: the CYCLES register
(0x014) in ``rtl/`` instead of an ECO on a routed top, and clusters of
spare cells at both levels for later metal-only fixes (Integration notes,
Spare cells and metal-only fixes). Ports, clocks, modes, constraints,
outlines, pins, the lane array, the SRAM places, the supply grid and the
flow's stages are those of release 1.1. Times are UTC on 2026-12-28, from
the logs and the stage stamps; every tool ran with 8 threads
(``NUM_CORES=8``), one run at a time at each level.

The reference figures are release 1.0's (run c2): setup +26.4 ps in the
lane and +16.5 ps at the top at SS, hold +14.2 ps (lane) and +14.1 ps
(top) at FF, flat shift hold +5.3 ps at FF, worst lane input slew 143.2 ps
against 150 ps.

Stages are stamped by the content of their inputs. Runs lane-b1 and top-b1
reused release 1.0's lane synthesis and floorplan, whose inputs had not
changed, and each later run reused the stages of the one before it whose
inputs it had not changed, as the table of each run says.


The lane: run lane-b1
---------------------

Commit ``bd41b81`` (spare cells at both levels), build folder holding
release 1.0's lane stages. Synthesis and floorplan were reused by their
stamps (the lane's RTL did not change); placement onward ran, 07:21 to
07:42.

- Scan: 1,524 flops on four chains of 381.
- Spares: 16 clusters, 240 cells, 1.02% of the 23,432 logic cells at
  global placement, 26.6 um2 of cell area, utilization +0.36% of the core
  outside the macros, every logic cell within 19.8 um of a cluster.
- Timing by the flow: setup +37.1 ps at SS, hold +11.0 ps at FF.
- ``signoff run signoff/racc_lane.toml --record``: **SIGNOFF FAIL**. One
  item failed: the static drop on VSS was 0.52% against 0.5%
  (0.29% in release 1.0), at ``clkbuf_2_2_0_clk_regs`` (46.44, 75.06 um).

The drop came from two ``BUFx12f`` clock buffers of the lane tree standing
in one row, 3 um apart, on one rail beside the SRAM at x = 48 um, where
the rail gets current from one side only. The spares had moved the
placement enough for the tree builder to put them there. Commit
``4e18575`` keeps the lane tree's ``BUFx12f`` buffers apart: after the
tree is built, one of two such buffers within one row and 3 um moves 5.4
um away from the nearer SRAM (messages FLW-0946 and FLW-0947 in the clock
tree log). Run lane-b1 recorded nothing, since its verdict failed.


The lane: run lane-b2
---------------------

Commit ``4e18575``, the build folder of run lane-b1 with every stage up
to placement reused by its stamps, so the lane ran again from the clock
tree, 08:35 to 09:01.

- The tree step moved 10 of the 52 ``BUFx12f`` buffers (FLW-0946).
- Timing by the flow: setup +38.0 ps at SS, hold +9.7 ps at FF and
  +18.4 ps at SS.
- ``signoff run signoff/racc_lane.toml --record -j 8``: **SIGNOFF PASS
  racc_lane: 28 passed**; the record check is not applicable in a run
  that records. IR drop 0.27% on VDD and 0.29% on VSS. The figures went to
  ``runs/signoff.csv``: 23,614 synthesized cells, 3,487.3 um2 of cell
  area, 113,610 um of wire, 53.2 mW, setup +38.0 ps, hold +9.7 ps. The
  excerpt is ``runs/release2_b2_lane.txt``.
- Our own checks on the final layout (``make lane-checks``), all PASS:
  scan shift through 4 chains of 381 flops with the 16 spare flops
  exempted (``check_scan``), SLVT 9.1% of cells (``check_vt``), the
  floorplan and scan targets (``check_floorplan``) and the spare check:
  16 clusters, 240 cells, 0.94% of 25,557 placed cells, every logic cell
  within 20.0 um of a full cluster against 30 um (the farthest is
  ``hold3292``).

Against release 1.0, setup gained 11.6 ps. Hold at FF lost 4.5 ps,
within the 5 ps that needs an explanation. The worst hold path is a scan
hop, ``gen_component[1].u_bank_steer.gen_bank[1].address[5]`` QN straight
into the scan input of ``ct_q[0]`` (4.5 ps of wire), with the capture
clock 31.7 ps later than the launch clock (135.3 against 103.6 ps at FF).
Run lane-b2 is the lane of release 2.0 in every top run below.

The layout picture with the spare clusters ringed is
``runs/release2_lane_spares.png`` (``make spare-pictures``, drawn from
run lane-b2's final DEF).


The top: runs top-b1 to top-b4
------------------------------

Each top run used the lane views of the lane run named, and stopped where
this section says. Figures are the flow's: setup at SS in the functional
mode and hold at FF, from ``build/racc/timing`` (sign-off constraints) and
``grt_timing.txt`` (the flow's constraints, both corners, after repair).
The hold buffers are the instances named ``hold*`` in the global-route
database, as ``grt_post.tcl`` counts them; release 1.0's 1,867 is the
same count in run c2's database.

.. list-table::
   :header-rows: 1

   * - run
     - commit, lane
     - after the tree
     - global route, after repair
     - hold buffers at global route
     - ended
   * - top-b1
     - ``bd41b81``, lane-b1
     - -213.3 ps
     - -41.7 ps (``u_lane1/scan_in[1]``); hold +0.24 ps
     - 1,366
     - stopped by hand in detailed route, since the lane had to run again
   * - top-b2
     - ``4e18575``, lane-b2
     - +4.9 ps
     - -137.2 ps (``u_operand_dist/g_partition[4].u_gate/u_icg/ENA``);
       hold +4.1 ps
     - 1,471
     - stopped by the flow's global-route gate (-80 ps)
   * - top-b3
     - ``708c752``, lane-b2
     - -11.3 ps
     - -178.5 ps (the same enable); hold +4.3 ps
     - 1,463
     - stopped by the gate
   * - top-b4
     - ``23ce9d9``, lane-b2
     - -45.7 ps
     - -77.6 ps (the same enable), -137.2 ps before repair; hold +4.9 ps
     - 1,668
     - stopped by hand after global route: setup too far from met to
       route

All four synthesized the same top: 29,876 cells against release 1.0's
28,930. The 946 more are the CYCLES counter (32 flops behind four clock
gates of eight), its increment and stop logic, the read data registers of
``rdata`` bits 29 to 31 and the wider read multiplexer. The scan stitch
put 230 or 231 top flops on each of the 32 ``clk`` chains (229 or 230 in
release 1.0) and 536 or 537 on each of the four ``cfg_clk`` chains (535
or 536), so no ``clk`` chain is more than one flop longer than another.
The spare step made 57 clusters of 855 cells (59 and 885 in run top-b2):
2.63% of the 32,524 logic cells at global placement, 94.7 um2, +0.19% of
the core outside the lanes, and every logic cell within 29.6 to 29.8 um of
a cluster.

**Run top-b1**: lane 1's scan hop. At global route the worst path was the
scan hop from the east band's port register into ``u_lane1/scan_in[1]``:
the placer had left the hop's inverter at the height of lane row 0, the
wire crossed the row over the lane, and the repair could put repeaters
only in the channels (release 1.0 put the same hop at the band corner).
Commit ``708c752`` starts each hop's repeaters at the corner of its lane
pin's column and the nearer band (FLW-0957, 61 repeaters in run top-b3).
In runs top-b2 to top-b4 no scan hop is among the worst paths.

**Runs top-b2 and top-b3**: the reset tree over lane 4. Every violating
endpoint was a clock gate enable that the ``clk`` reset opens
(``u_reset/clk_reset`` into an OR with the gate's enable): 166 endpoints
before repair in run top-b2. The tree's inverter ``u_reset/_17_`` stood
at (211, 16 um), in the south band over lane 4, and its branch to the
north band (``place11289``, at 210, 120 um) crossed the lane. The lanes
take no repeater, so the wire ran 100 um with a slew of 284 ps at the
next buffer, and the repair could not split it. Commit ``af61f8d``
(with the fix ``23ce9d9``) moves such a repeater of the reset tree to the
nearest channel or side band (FLW-0983 and FLW-0984; 6 of 53 in run
top-b4).

**Run top-b4**: the reset register at the corner. With the tree in the
channels the global-route figure came to -77.6 ps after repair, just
inside the flow's gate, but still -137.2 ps before repair, as in run
top-b2. The worst path then showed the rest of the cause: the register
``u_reset/clk_reset`` stood at (16, 27 um), at the southwest corner
beside the synchronizer, and reached the tree's inverter 259 um east
through four repeaters, about 200 ps on every path into a reset-opened
enable. The inverter drives 326 of the register's 336 loads (286 in the
drain, 36 in the north band's units), so the register's place at the
corner served only its scan input, the synchronizer and two lane reset
stages. The enables capture about 150 ps earlier than the register
launches (the clock gates stand upstream in the tree: 415 against 571
ps), so these paths have about 710 ps for about 550 um. Run top-b4 was
stopped after global route rather than routed with -77.6 ps, since the
routed ECO recovered 28 ps of setup on run top-r8 (-13.2 to +15.1 ps). Commit
``f98e0a7`` moves the register and the repeaters between it and the
inverter to the inverter (FLW-0986); its own loads at the corner take the
long wire, on paths of a whole cycle with no logic.

Release 1.0 met these paths with the same tree (-3.0 ps at its worst
drain enable after the tree, and +10.2 ps over all endpoints at global
route), with the register at the same corner. The margin there came from where the placer
happened to leave the tree's repeaters, and a lane view that changed the
placement was enough to lose it.
