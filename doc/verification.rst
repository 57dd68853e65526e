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
