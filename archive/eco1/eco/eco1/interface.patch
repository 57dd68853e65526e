--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -310,6 +310,12 @@
      - 0
      - bits 3:0 ROTATIONS_M1 (R - 1, R = 1 to 16); bits 12:8 LIMBS_M1
        (L - 1, L = 1 to 32); bits 23:16 FIRST_LIMB_TAG
+   * - 0x014
+     - CYCLES
+     - RO
+     - 0
+     - bits 31:0 the cycle count of the running or last group (see Group
+       cycle count)
    * - 0x100 + 8i
      - MOD_Q[i], i = 0 to 31
      - RW
@@ -547,6 +553,63 @@
 the same way, with beats issued at least two cycles apart. The measured count
 must not exceed 1.01 times the model's.
 
+Group cycle count
+~~~~~~~~~~~~~~~~~
+
+CYCLES counts ``clk`` cycles over the interval of the reference cycle
+count, from the cycle in which the first operand beat of the group is
+accepted to the cycle in which its last drain beat is taken, both included.
+Every cycle in between counts, including cycles with ``op_valid`` or
+``dr_ready`` low, the flush and drain of each limb and the wait between
+limbs. After a group CYCLES therefore holds the count that the testbench
+measures, which must not exceed 1.01 times the reference. For the workload
+case, whose reference is 9,249 cycles, that is at most 9,341 (0x0000_247D).
+
+The count is 32 bits wide and stops at 0xFFFF_FFFF (about 4.0 s at
+1.063 GHz). A write to CYCLES is answered OKAY and changes nothing, as for
+ID.
+
+.. list-table::
+   :header-rows: 1
+
+   * - event
+     - CYCLES
+   * - START taken up by the ``clk`` domain
+     - cleared to 0, and stays 0 until the first operand beat is accepted
+   * - first operand beat of the group accepted
+     - counts from 1 in that cycle
+   * - last drain beat of the group taken
+     - that cycle is the last one counted, and the value holds until the
+       next START is taken up
+   * - ``rst_n``, alone or with ``cfg_rst_n``
+     - cleared to 0
+   * - ``cfg_rst_n`` alone during a group
+     - the count stops when the abort reaches the ``clk`` domain and keeps
+       its value until the next START is taken up
+   * - ``cfg_rst_n`` alone between groups
+     - unchanged
+   * - START refused (while BUSY or during ``rst_n``)
+     - unchanged
+
+The ``clk`` domain takes up an accepted START in the ``clk`` cycle after
+the write is performed, or a few cycles later when the START is written
+just as ``rst_n`` ends and the ports are not yet open. A read performed in
+the same ``cfg_clk`` cycle as the START write therefore returns the
+previous value, as for any register written in that cycle.
+
+The register file copies CYCLES straight from the ``clk`` counter into its
+read data, as an ordinary synchronous path. Unlike the other signals that
+cross to ``cfg_clk``, the count is not held for two ``clk`` cycles, because
+it steps at every ``clk`` edge while a group runs. A read performed while a
+group runs returns the count through the last ``clk`` cycle before the
+``cfg_clk`` cycle in which the read is performed, or through the first
+``clk`` cycle of it. The netlist with its delays returns the former. A
+simulation without delays returns the former when the ``cfg_clk`` edge
+falls at the same time as the ``clk`` edge, and the latter when it falls
+later in its 0 to 20 ps window. Reads that follow each other never return
+a smaller value. A read performed in any ``cfg_clk`` cycle after the one in
+which DONE is set returns the final count of the group exactly.
+
 Partition ports (``racc_lane``)
 -------------------------------
 
