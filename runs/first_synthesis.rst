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
synthesized to 12,489 cells (a trial with the stock adder map), further
from the estimate.

The top is 48% over its planned 17,000 cells and the requirement's 13,000.
The operand distribution is the largest excess: the eight 84-bit 8:1
crossbar outputs cost about 4 to 5 cells a bit, because the library has no
two-input multiplexer, and the input skid buffer about 2 cells a bit. The
register file and drain are near their review-corrected budgets (review
finding R11). We record the figures here so that the planned size can be
corrected. Both levels are within the sign-off bar of 1.5 times the
locked cell counts (26,000 for the top, 50,000 for the lane).
