Top placement, run top-p1
=========================

The top was placed with the eight lanes as abstracts written from the
placed lane (one corner per session, from an SDC without a driving cell).
The outline is derived from the lane: west band 20 um, 12 um channels,
south band 13 um, and the 2:1 ratio. With the 111.6 um lane of that day
the die came to 522.18 x 261.09 um, which leaves a north band of 44 um
instead of the planned 20 um.

Setup missed by 99 ps at SS with ideal clocks, on 15 endpoints, all from
the input ``dr_ready``::

    clk    WNS -99.4 ps  TNS -516.6 ps  (15 endpoints)
    start  dr_ready (input, 375 ps budget)
    end    drain outstanding counter, drain address, sequencer state

``dr_ready`` fanned out through the drain's credit logic to the read issue
and the sequencer, about 400 um across the south band. Every other path had
at least +20 ps, cfg_clk +153 ps, the reset bounds +898 ps, and shift mode
+5,220 ps. The fix belongs in the RTL: the drain output keeps ``dr_ready``
local to the output registers and drives everything else from the take one
cycle later.

Global route of the placed top had no overflow. The north band carries
the crossbar, which is a full 8:1 selection for each partition placed near
the middle of the band, so the centre cut is the busiest:

.. list-table::
   :header-rows: 1

   * - cut
     - M2
     - M4
     - M6
   * - north band, centre (x = 261 um)
     - 867 / 1,144
     - 450 / 919
     - 113 / 690
   * - north band, x = 138 um
     - 221 / 1,144
     - 186 / 919
     - 22 / 690
   * - north band, x = 385 um
     - 283 / 1,144
     - 147 / 919
     - 16 / 690

No wire crosses a lane on M7. Review finding R9 asked for no more than four
operand lanes across a column boundary and a 20 um north band. The column
assignment is in place, but the crossbar as built gathers all eight input
lanes at the middle of the band, so about 1,430 wires cross the centre.
That fits the 44 um band that the 2:1 outline leaves, and would not fit
20 um (about 940 usable tracks). We list this as open under R9.


Run top-p2
----------

The drain output was reworked so that ``dr_ready`` reaches only a select
register and a take register beside the port, and everything else works
from the take one cycle later. The operand input stage was treated the same
way for ``op_valid``. The lane had grown to 112.9 um by then, so the die
came to 527.6 x 263.8 um. Placed again, the ``dr_ready`` paths are gone but
a new miss shows up in the drain::

    clk  WNS -207.0 ps  TNS -3,767 ps
    u_drain/read_slot[3] -> 6 buffers across the south band (670 ps)
      -> head select -> u_drain/g_lane[3].g_output[0].output_slice[44]

The drain's FIFO and output registers are sliced per lane column and placed
along the south band, but their control (head and tail pointers, push and
pop, and the valid of arrival, which gathered all eight lanes' valids into
one gate) was single, so every control bit crossed the band. The fix gives
each slice its own copy of the control, computed from its own lane's valid
(the lanes answer a drain read in lockstep) and a local copy of the
registered take.

Two scan paths in functional mode also miss: ``scan_in`` of lane 1's chains
0 and 1 (-30 ps) and ``scan_out[4]`` (-9 ps). The top's scan ports are on
the east edge and lane column 0 is about 450 um away, which does not fit in
the 60% of the period left inside the block. Global route again had no
overflow (M2 27.6%, M7 1.0%), with 877 of 1,214 M2 tracks used across the
centre of the north band.

Run top-p3
----------

With the drain control copied into every slice, the drain miss falls from
-207 ps to -69 ps. What is left lies inside one slice, where the placer
spread a 56-bit slice with its six entries and two output registers and
the head select still crosses about 100 um through BUFx2 cells at 205 ps
of slew; repair after the tree is expected to take it, and the next run
will show it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-p2
     - top-p3
   * - setup WNS, func
     - -207.0 ps
     - -89.7 ps
   * - setup TNS, func
     - -3,767 ps
     - -687 ps
   * - worst drain endpoint
     - -207.0 ps
     - -68.7 ps
   * - worst scan endpoint (``u_lane1/scan_in``)
     - -30.5 ps
     - -89.7 ps
   * - hold WNS, func (ideal clocks)
     - +5.9 ps
     - +6.3 ps
   * - global-route overflow
     - 0
     - 0
   * - M2 tracks across the north band centre
     - 877 / 1,214
     - 913 / 1,214

The worst endpoints are now the scan inputs of lane 1's chains in
functional mode. Those chains run straight from the east edge to lane
column 0, about 450 um, and cannot meet the 60% of the period left after
the 40% scan budget. The fix we plan is one retiming flop for each lane
chain beside the east-edge ports, at both ends of the chain, which the
scan-shift simulation then counts as one more bit of chain length.

Not run: clock tree, routing, the fast corner and IR drop.
