--- a/tb/racc_tb.sv
+++ b/tb/racc_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] STATUS_ADDRESS = 12'h008;
   localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h00c;
   localparam logic [11:0] GROUP_ADDRESS = 12'h010;
+  localparam logic [11:0] CYCLES_ADDRESS = 12'h014;
   localparam logic [11:0] MOD_Q_BASE = 12'h100;
   localparam logic [11:0] MOD_QINV_BASE = 12'h104;
   localparam logic [11:0] GALOIS_BASE = 12'h200;
@@ -226,6 +227,9 @@
   logic [31:0] shadow_qinv [0:31];
   logic [31:0] shadow_galois [0:15];
 
+  // CYCLES between groups
+  logic [31:0] held_cycles;
+
   // resets
   longint reset_assert_cycle;
   longint reset_release_cycle;
@@ -679,6 +683,7 @@
     for (int pass = 0; pass < rotations; pass++)
       write_register(GALOIS_BASE + 12'(4 * pass), {18'd0, case_galois[pass]});
     write_register(GROUP_ADDRESS, {8'd0, 8'(first_tag), 3'd0, 5'(limbs - 1), 4'd0, 4'(rotations - 1)});
+    expect_cycles(held_cycles, "before START");
     compute_expected();
   endtask
 
@@ -715,6 +720,11 @@
       fail($sformatf("STATUS 0x%04h after the group, expected 0x%04h", status[15:0], flags[15:0] | 16'(1 << DONE)));
     write_register(STATUS_ADDRESS, status & 32'h0000_fffe);
     expect_register(STATUS_ADDRESS, 32'h0, 32'h0000_ffff);
+
+    // CYCLES against the bench's own count
+    held_cycles = 32'(drain_last - accept_first + 1);
+    expect_cycles(held_cycles, "after the group");
+    note($sformatf("CYCLES %0d after the group", held_cycles));
   endtask
 
   // ------------------------------------------------------------------
@@ -1206,6 +1216,70 @@
   endtask
 
   // ------------------------------------------------------------------
+  // group cycle count
+
+  // The count of the running group through the clk cycle that ends at clk edge number through,
+  // from the first accepted operand beat and the last drain beat taken as the bench saw them.
+  function automatic longint count_through(input longint through);
+    if (accept_first < 0 || through < accept_first)
+      return 0;
+    if (drain_count >= drain_total && drain_last >= 0 && through >= drain_last)
+      return drain_last - accept_first + 1;
+    return through - accept_first + 1;
+  endfunction
+
+  task automatic read_cycles(output logic [31:0] data, output longint performed);
+    logic [1:0] response;
+    while (read_lock)
+      @(posedge cfg_clk);
+    read_lock = 1;
+    post_read(FULL_ACCESS, CYCLES_ADDRESS, 1, data, response);
+    performed = read_done_cycle;
+    read_lock = 0;
+    if (response !== OKAY)
+      fail($sformatf("read of CYCLES answered %0d", response));
+  endtask
+
+  task automatic expect_cycles(input logic [31:0] expected, input string when);
+    logic [31:0] data;
+    longint performed;
+    read_cycles(data, performed);
+    if (data !== expected)
+      fail($sformatf("CYCLES reads %0d (0x%08h) %s, expected %0d", data, data, when, expected));
+  endtask
+
+  // A read during a group returns the count through the last clk cycle before the cfg_clk cycle
+  // in which the read is performed, or through the first clk cycle of it. That cfg_clk cycle
+  // ends at clk edge performed.
+  task automatic expect_cycles_running(input string when);
+    logic [31:0] data;
+    longint performed;
+    longint low;
+    longint high;
+    read_cycles(data, performed);
+    low = count_through(performed - 2);
+    high = count_through(performed - 1);
+    if (data !== 32'(low) && data !== 32'(high))
+      fail($sformatf("CYCLES reads %0d %s, expected %0d or %0d", data, when, low, high));
+  endtask
+
+  // After an abort the count stops somewhere between the cycle in which cfg_rst_n fell and the
+  // one in which it rose again, because the minimum reset length covers the crossing.
+  task automatic expect_cycles_aborted(input string when);
+    logic [31:0] data;
+    longint performed;
+    longint low;
+    longint high;
+    read_cycles(data, performed);
+    low = count_through(reset_assert_cycle);
+    high = count_through(reset_release_cycle);
+    if (data < 32'(low) || data > 32'(high))
+      fail($sformatf("CYCLES reads %0d %s, expected %0d to %0d", data, when, low, high));
+    note($sformatf("CYCLES %0d %s, within %0d to %0d", data, when, low, high));
+    held_cycles = data;
+  endtask
+
+  // ------------------------------------------------------------------
   // register shadow
 
   function automatic logic [31:0] shadow_value(input logic [11:0] address);
@@ -1281,6 +1355,7 @@
     expect_register(GROUP_ADDRESS, 32'h0, '1);
     expect_register(MOD_Q_BASE, 32'h0, '1);
     expect_register(GALOIS_BASE, 32'h1, '1);
+    expect_register(CYCLES_ADDRESS, 32'h0, '1);
     expect_irq(0, "after both resets");
   endtask
 
@@ -1293,6 +1368,7 @@
     cfg_rst_n = 1;
     checking = 1;
     shadow_reset();
+    held_cycles = 0;
   endtask
 
   task automatic assert_resets(input bit clk_domain, input bit cfg_domain);
@@ -1300,6 +1376,7 @@
     if (clk_domain) begin
       rst_n = 0;
       drain_stable_check = 0;
+      held_cycles = 0;
     end
     if (cfg_domain) begin
       cfg_rst_n = 0;
@@ -1346,6 +1423,8 @@
     load_group(case_rotations, case_limbs, case_first_tag);
     begin_stream();
     start_group(0);
+    wait_until_accepted(PASS_BEATS + PASS_BEATS / 2, 4000);
+    expect_cycles_running("in the second pass");
     finish_group(0, 40000);
 
     cycles = drain_last - accept_first + 1;
@@ -1435,13 +1514,14 @@
     begin_stream();
     start_group(0);
 
-    // STATUS while the group runs
+    // STATUS and CYCLES while the group runs
     while (drain_count < drain_total) begin
       clk_wait(random_range(100, 400));
       if (drain_count < drain_total) begin
         read_register(STATUS_ADDRESS, status);
         if (drain_count < drain_total && status[15:0] !== 16'h0001)
           fail($sformatf("STATUS 0x%04h while the group runs", status[15:0]));
+        expect_cycles_running("while the group runs");
       end
       if (cycle > cycle_limit - 1000)
         break;
@@ -1553,7 +1633,7 @@
       stall[i] = i < 3 ? 0 : random_range(1, 3);
     end
     addresses[0] = ID_ADDRESS;
-    addresses[4] = 12'h014;
+    addresses[4] = 12'h018;
     stall[5] = 8;
 
     while (read_lock)
@@ -1574,7 +1654,7 @@
         fail("a new read was accepted while the last read data waits");
       if (data_fire) begin
         expected = shadow_value(addresses[taken]);
-        expected_response = addresses[taken] == 12'h014 ? SLVERR : OKAY;
+        expected_response = addresses[taken] == 12'h018 ? SLVERR : OKAY;
         if (s_axi_rdata !== expected || s_axi_rresp !== expected_response)
           fail($sformatf("back-to-back read %0d of 0x%03h returned 0x%08h with response %0d, expected 0x%08h and %0d",
                          taken, addresses[taken], s_axi_rdata, s_axi_rresp, expected, expected_response));
@@ -1645,6 +1725,8 @@
     expect_register(12'h001, ID_VALUE, '1);
     expect_register(12'h002, ID_VALUE, '1);
     expect_register(12'h003, ID_VALUE, '1);
+    expect_register(CYCLES_ADDRESS, 32'h0, '1);
+    expect_register(12'h017, 32'h0, '1);
 
     // fields and byte strobes of every writable kind
     for (int i = 0; i < 48; i++) begin
@@ -1686,9 +1768,13 @@
     expect_register(ID_ADDRESS, ID_VALUE, '1);
     axi_write(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, 0, response);
     expect_register(STATUS_ADDRESS, 32'h0, '1);
+    axi_write(CYCLES_ADDRESS, 32'hffff_ffff, 4'hf, 0, response);
+    if (response !== OKAY)
+      fail($sformatf("write to CYCLES answered %0d", response));
+    expect_register(CYCLES_ADDRESS, 32'h0, '1);
 
     // unmapped addresses answer SLVERR and change nothing
-    unmapped[0] = 12'h014;
+    unmapped[0] = 12'h01c;
     unmapped[1] = 12'h018;
     unmapped[2] = 12'h0fc;
     unmapped[3] = 12'h240;
@@ -1706,12 +1792,12 @@
     end
     check_registers();
 
-    // every unmapped word one index bit away from ID, CTRL, STATUS, IRQ_ENABLE or GROUP, so that
+    // every unmapped word one index bit away from ID, CTRL, STATUS, IRQ_ENABLE, GROUP or CYCLES, so that
     // a decode that ignores one address bit is seen
-    for (int index = 0; index < 5; index++) begin
+    for (int index = 0; index < 6; index++) begin
       for (int flip = 0; flip < 10; flip++) begin
         neighbour = index ^ (1 << flip);
-        if (neighbour < 5 || neighbour / 64 == 1 || neighbour / 16 == 8)
+        if (neighbour < 6 || neighbour / 64 == 1 || neighbour / 16 == 8)
           continue;
         address = 12'(neighbour << 2);
         axi_write(address, 32'hffff_ffff, 4'hf, 0, response);
@@ -1829,11 +1915,18 @@
       expect_register(address, shadow_value(address), '1);
     end
 
+    // CYCLES is not held while BUSY, and a write to it changes nothing
+    axi_write(CYCLES_ADDRESS, random_word(), 4'hf, random_range(-2, 2), response);
+    if (response !== OKAY)
+      fail($sformatf("write to CYCLES while BUSY answered %0d", response));
+    expect_cycles_running("after a write while BUSY");
+
     // START while BUSY
     axi_write(CTRL_ADDRESS, 32'h1, 4'hf, 0, response);
     if (response !== OKAY)
       fail($sformatf("START while BUSY answered %0d, expected OKAY", response));
     expect_register(STATUS_ADDRESS, 32'h1 | (1 << START_ERR), 32'h0000_ffff);
+    expect_cycles_running("after START while BUSY");
     write_checking_irq(IRQ_ENABLE_ADDRESS, 1 << START_ERR, 0, 1);
     write_checking_irq(IRQ_ENABLE_ADDRESS, 0, 1, 0);
     write_checking_irq(IRQ_ENABLE_ADDRESS, 1 << START_ERR, 0, 1);
@@ -1853,6 +1946,12 @@
     wait_idle(data);
     if (data[15:0] !== 16'((1 << DONE) | (1 << START_ERR)))
       fail($sformatf("STATUS 0x%04h after the group, expected DONE and START_ERR", data[15:0]));
+    held_cycles = 32'(drain_last - accept_first + 1);
+    expect_cycles(held_cycles, "after the group");
+    axi_write(CYCLES_ADDRESS, random_word(), 4'(random_range(1, 15)), random_range(-2, 2), response);
+    if (response !== OKAY)
+      fail($sformatf("write to CYCLES answered %0d", response));
+    expect_cycles(held_cycles, "after a write");
 
     // W1C honours strobes and ignores zeros
     write_checking_irq(STATUS_ADDRESS, 32'h0, 1, 1);
@@ -2056,8 +2155,9 @@
     end else
       fail($sformatf("START in the first cycle after rst_n answered %0d", start_response));
 
-    // registers kept their values
+    // registers kept their values, and the new group counts from its first beat
     check_registers();
+    expect_cycles_running("in the group started after rst_n");
 
     // second reset in the middle of the drain, with a write response waiting
     wait_until_drained(random_range(100, 700), 6000);
@@ -2102,6 +2202,7 @@
       end
     join
     check_registers();
+    expect_cycles(32'h0, "after rst_n in mid-drain");
 
     // a new group from start to end
     dr_valid_forbidden = 0;
@@ -2109,6 +2210,32 @@
     begin_stream();
     start_group(0);
     finish_group(0, 20000);
+
+    // rst_n between groups clears CYCLES, read by a request that waits over the reset
+    wait_edge_phase(cycle, random_range(150, period_ps - 150));
+    assert_resets(1, 0);
+    clk_wait(RESET_SETTLE);
+    op_ready_forbidden = 1;
+    dr_valid_forbidden = 1;
+    fork
+      begin
+        axi_read_request(CYCLES_ADDRESS);
+        axi_read_response(1, data, response);
+        if (read_done_cycle < reset_release_cycle)
+          fail("a read was accepted during rst_n");
+        if (data !== 32'h0 || response !== OKAY)
+          fail($sformatf("CYCLES read in the first cycle after rst_n returned %0d with response %0d", data, response));
+      end
+      begin
+        clk_wait(random_range(4, 20));
+        wait_edge_phase(cycle, random_range(150, period_ps - 150));
+        release_resets();
+        clk_wait(4);
+        op_ready_forbidden = 0;
+        dr_valid_forbidden = 0;
+        drain_stable_check = 1;
+      end
+    join
   endtask
 
   // Restarts the operand stream of the loaded group at beat 0 from the next clk cycle, as after a reset.
@@ -2161,6 +2288,7 @@
   endtask
 
   // cfg_rst_n alone, mid-pass and mid-drain, while the port drivers and a STATUS poller keep going.
+  // CYCLES keeps what an abort left until the next START, and a cfg_rst_n between groups leaves it.
   task automatic test_reset_cfg();
     logic [31:0] data;
     logic [1:0] response;
@@ -2187,6 +2315,7 @@
     read_register(ID_ADDRESS, data);
     if (data !== ID_VALUE)
       fail("ID read in the first cycle after cfg_rst_n is wrong");
+    expect_cycles_aborted("after cfg_rst_n in mid-pass");
     dr_valid_forbidden = 1;
     clk_wait(100);
     poller_on = 0;
@@ -2196,12 +2325,16 @@
     expect_register(STATUS_ADDRESS, 32'h0, '1);
     expect_irq(0, "after cfg_rst_n");
 
-    // the bench flushes its own streams, reloads and runs a group that it aborts mid-drain
+    // The bench flushes its own streams, reloads and runs a group that it aborts mid-drain.
+    // Its operands wait until CYCLES has been seen cleared by START.
     op_enable = 0;
     dr_valid_forbidden = 0;
     load_group(1, 2, case_first_tag);
     begin_stream();
+    op_enable = 0;
     start_group(0);
+    expect_cycles(32'h0, "after START, before the first operand beat");
+    op_enable = 1;
     poller_on = 1;
     fork
       run_poller();
@@ -2212,6 +2345,7 @@
     read_register(ID_ADDRESS, data);
     if (data !== ID_VALUE)
       fail("ID read in the first cycle after cfg_rst_n is wrong");
+    expect_cycles_aborted("after cfg_rst_n in mid-drain");
     clk_wait(150);
     note($sformatf("%0d drain beats delivered after cfg_rst_n", drain_count - drained_at_abort));
     if (drain_count - drained_at_abort > 64)
@@ -2223,6 +2357,7 @@
     shadow_reset();
     check_registers();
     expect_register(STATUS_ADDRESS, 32'h0, '1);
+    expect_cycles(held_cycles, "after the drain beats that followed the abort");
 
     op_enable = 0;
     dr_valid_forbidden = 0;
@@ -2231,6 +2366,11 @@
     begin_stream();
     start_group(0);
     finish_group(0, 20000);
+
+    // cfg_rst_n between groups, with CYCLES read in the first cycle after
+    abort_group(RESET_SETTLE + random_range(4, 30));
+    expect_cycles(held_cycles, "in the first cycle after cfg_rst_n between groups");
+    shadow_reset();
   endtask
 
   task automatic reload_short_group();
@@ -2491,6 +2631,7 @@
       fail("the held drain beat was taken");
     if (!dr_valid)
       fail("dr_valid is low while the last drain beat of the limb is held");
+    expect_cycles_running("while the last drain beat of a limb is held");
     dr_hold_at = -1;
     finish_group(0, 6000);
   endtask
@@ -2605,6 +2746,7 @@
     reset_assert_cycle = 0;
     reset_release_cycle = 0;
     rst_n_rise_time = 0;
+    held_cycles = 0;
     group_rotations = 1;
     group_limbs = 1;
     group_first_tag = 0;
