First synthesis, run top-s1
===========================

Both levels were synthesized at SS with LVT first. Counts include clock
gates and buffers; the lane count includes its eight SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - plan
   * - register file
     - 7,603
     - 2,128
     - 288
     - 5,500
   * - operand distribution
     - 9,326
     - 2,209
     - 27
     - 5,500
   * - drain
     - 6,522
     - 3,183
     - 56
     - 5,000
   * - index generator
     - 1,172
     - 334
     - 10
     - 600
   * - sequencer
     - 440
     - 102
     - 1
     - 600
   * - reset
     - 30
     - 10
     - 0
     -
   * - top, lanes excluded
     - 25,098
     - 7,966
     - 382
     - 17,000
   * - racc_lane (each)
     - 23,622
     - 1,524
     - 30
     - 22,000

The first top synthesis, on an earlier register file that read its tables
through a wide multiplexer, gave 28,866 cells; reading the tables as AND-OR
over one-hot selects brought the top to 25,098. The lane is within 6% of
the requirement's estimate of about 25,000 cells with
``MULTIPLIERS_PER_LANE`` = 2, so that value stays. With 1 the lane
synthesizes to 13,430 cells (run lane-h1 below), further from the estimate.

The top is 48% over its planned 17,000 cells and the requirement's 13,000.
The operand distribution is the largest excess: the eight 84-bit 8:1
crossbar outputs cost about 4 to 5 cells a bit, because the library has no
two-input multiplexer, and the input skid buffer about 2 cells a bit. The
register file and drain are near their review-corrected budgets (review
finding R11). We record the figures here so that the planned size can be
corrected. Both levels are within the sign-off bar of 1.5 times the
locked cell counts (26,000 for the top, 50,000 for the lane).

One multiplier, run lane-h1
---------------------------

We synthesized the lane again with ``MULTIPLIERS_PER_LANE`` = 1, using the
flow's own settings (``make lane-synth``: SS, LVT and SLVT, no adder map,
``-noabc``) on one thread in a build folder of its own. The value is a
localparam of the package, so the run read a copy of the RTL with that one
line changed, passed to the flow as ``LANE_VERILOG``. The RTL stays at 2.
An earlier trial with the stock adder map had given 12,489 cells.

::

    make BUILD=<folder> lane-synth NUM_CORES=1 LANE_VERILOG='<copy>/racc_pkg.sv
      <copy>/lib/racc_clock_gate.sv <copy>/lib/racc_sram_bank.sv <copy>/lane/*.sv'

.. list-table::
   :header-rows: 1

   * - racc_lane
     - 2 multipliers (table above)
     - 1 multiplier (lane-h1)
   * - cells, SRAMs included
     - 23,622
     - 13,430
   * - flops
     - 1,524
     - 1,127
   * - clock gates
     - 30
     - 24
   * - cell area without the SRAMs
     - 3,125.5 um2
     - 1,793.1 um2

Yosys reported 0 problems in its check. Sharing the multiplier removes
10,192 cells and 397 flops, more than one multiplier's planned 8,000 cells,
while the c1 operand hold registers and the extra c1 address stage add a
few. This netlist was neither placed nor timed, and the top was not
synthesized with one multiplier.
