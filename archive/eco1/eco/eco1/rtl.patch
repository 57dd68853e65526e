--- a/rtl/top/racc.sv
+++ b/rtl/top/racc.sv
@@ -80,6 +80,7 @@
   logic                       addr_tag_event;
   logic                       limb_tag_event;
   logic [LANES-1:0]           parity_event;
+  logic [31:0]                cycle_count;
 
   racc_regfile u_regfile (
     .cfg_clk         (cfg_clk),
@@ -119,7 +120,8 @@
     .done_event      (done_event),
     .addr_tag_event  (addr_tag_event),
     .limb_tag_event  (limb_tag_event),
-    .parity_event    (parity_event)
+    .parity_event    (parity_event),
+    .cycle_count     (cycle_count)
   );
 
   // Sequencer
@@ -130,6 +132,7 @@
   logic                                 first_pass;
   logic                                 last_beat;
   logic                                 issue;
+  logic                                 beat_accepted;
   logic [LANE_ADDR_BITS-1:0]            head_address_tag;
   logic [LIMB_TAG_BITS-1:0]             head_limb_tag;
   logic                                 drain_enable;
@@ -170,6 +173,8 @@
     .drain_read_done       (drain_read_done),
     .drain_taken           (drain_taken),
     .drain_outstanding_one (drain_outstanding_one),
+    .beat_accepted         (beat_accepted),
+    .cycle_count           (cycle_count),
     .done_event            (done_event),
     .addr_tag_event        (addr_tag_event),
     .limb_tag_event        (limb_tag_event)
@@ -219,6 +224,7 @@
     .source_select    (source_select),
     .lane_addr        (lane_addr),
     .issue            (issue),
+    .accepted         (beat_accepted),
     .head_address_tag (head_address_tag),
     .head_limb_tag    (head_limb_tag),
     .beat_valid       (beat_valid),
--- a/rtl/top/racc_operand_dist.sv
+++ b/rtl/top/racc_operand_dist.sv
@@ -29,6 +29,7 @@
   input  logic [LANES-1:0][LANES-1:0]            source_select,
   input  logic [LANES-1:0][LANE_ADDR_BITS-1:0]   lane_addr,
   output logic                                   issue,
+  output logic                                   accepted,
   output logic [LANE_ADDR_BITS-1:0]              head_address_tag,
   output logic [LIMB_TAG_BITS-1:0]               head_limb_tag,
 
@@ -51,7 +52,6 @@
   // port register will be free at the next edge or will move on at that edge, because the
   // head or the skid has room whatever the issue does.
   logic                   port_valid;
-  logic                   accepted;
   logic                   head_valid;
   logic                   skid_valid;
   logic                   push;
--- a/rtl/top/racc_regfile.sv
+++ b/rtl/top/racc_regfile.sv
@@ -58,7 +58,8 @@
   input  logic                                     done_event,
   input  logic                                     addr_tag_event,
   input  logic                                     limb_tag_event,
-  input  logic [LANES-1:0]                         parity_event
+  input  logic [LANES-1:0]                         parity_event,
+  input  logic [31:0]                              cycle_count
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5241_4343;
@@ -72,6 +73,7 @@
   localparam logic [9:0] STATUS_INDEX = 10'h002;
   localparam logic [9:0] IRQ_INDEX = 10'h003;
   localparam logic [9:0] GROUP_INDEX = 10'h004;
+  localparam logic [9:0] CYCLES_INDEX = 10'h005;
   localparam logic [3:0] MODULUS_PAGE = 4'b0001;
   localparam logic [5:0] GALOIS_PAGE = 6'b001000;
 
@@ -139,7 +141,8 @@
   assign write_modulus = write_index[9:6] == MODULUS_PAGE;
   assign write_galois = write_index[9:4] == GALOIS_PAGE;
   assign write_mapped = (write_index == ID_INDEX) | write_ctrl | write_status | write_irq
-                        | write_group | write_modulus | write_galois;
+                        | write_group | (write_index == CYCLES_INDEX) | write_modulus
+                        | write_galois;
   assign write_frozen = busy & (write_group | write_modulus | write_galois);
   assign write_apply = write_go & write_mapped & ~write_frozen;
   assign start_written = write_apply & write_ctrl & write_strobe[0] & write_data[0];
@@ -422,8 +425,10 @@
     read_table[0] = read_table[0] | read_galois;
   end
 
-  assign read_mapped = read_modulus | read_galois | (read_index <= GROUP_INDEX);
+  assign read_mapped = read_modulus | read_galois | (read_index <= CYCLES_INDEX);
 
+  // CYCLES comes straight from the clk-domain counter on an ordinary timed path from clk. The
+  // count steps at every clk edge during a group, so a read returns it as of one edge of the read.
   always_comb begin
     read_register = '0;
     case (read_index)
@@ -432,6 +437,7 @@
       STATUS_INDEX: read_register[15:0] = status_word;
       IRQ_INDEX: read_register[15:1] = irq_enable;
       GROUP_INDEX: read_register = {8'b0, first_limb_tag, 3'b0, limbs_m1, 4'b0, rotations_m1};
+      CYCLES_INDEX: read_register = cycle_count;
       default: read_register = '0;
     endcase
   end
--- a/rtl/top/racc_sequencer.sv
+++ b/rtl/top/racc_sequencer.sv
@@ -4,13 +4,15 @@
 // take each limb through flush and drain before the next one starts. START comes in as a
 // toggle from cfg_clk, and DONE and the tag errors go back as events held for two clk cycles,
 // so exactly one cfg_clk edge samples each. A cfg_clk reset seen here aborts the group, while
-// drain data already read keeps flowing out.
+// drain data already read keeps flowing out. The group's cycle count for CYCLES is kept here
+// too, and the register file reads it directly.
 module racc_sequencer
   import racc_pkg::*;
 #(
   localparam int ROTATION_BITS = $clog2(GALOIS_ENTRIES),
   localparam int LIMB_INDEX_BITS = $clog2(MODULUS_ENTRIES),
-  localparam int COLUMNS = LANES / 2
+  localparam int COLUMNS = LANES / 2,
+  localparam int CYCLE_COUNT_BITS = 32
 ) (
   input  logic                                 clk,
   input  logic                                 clk_reset,
@@ -46,7 +48,9 @@
   input  logic                                 drain_read_done,
   input  logic                                 drain_taken,
   input  logic                                 drain_outstanding_one,
+  input  logic                                 beat_accepted,
 
+  output wire  [CYCLE_COUNT_BITS-1:0]          cycle_count,
   output logic                                 done_event,
   output logic                                 addr_tag_event,
   output logic                                 limb_tag_event
@@ -206,6 +210,57 @@
     );
   end
 
+  // Group cycle count
+  //
+  // beat_accepted and drain_taken are both registered one edge after their handshakes at the
+  // ports, so we count from the edge that sees the first beat_accepted through the edge of
+  // group_end. That is the same number of edges as from the first accepted beat through the last
+  // drain beat taken. The count stops at all ones, and an abort stops it where it is.
+  localparam int COUNT_BYTES = CYCLE_COUNT_BITS / 8;
+
+  logic                        start_taken;
+  logic                        counting;
+  logic                        count_step;
+  logic                        count_enable;
+  logic [CYCLE_COUNT_BITS-1:0] count_next;
+
+  assign start_taken = group_start & ~abort;
+  assign count_step = (counting | beat_accepted) & ~abort & ~(&cycle_count);
+  assign count_enable = count_step | start_taken | clk_reset;
+  assign count_next = cycle_count + 1'b1;
+
+  always_ff @(posedge clk) begin
+    if (clk_reset | abort | group_end) begin
+      counting <= 1'b0;
+    end else if (beat_accepted) begin
+      counting <= 1'b1;
+    end
+  end
+
+  // One gate a byte, all with the same enable. A single gate on all 32 flops would land them
+  // late in the clock window.
+  for (genvar b = 0; b < COUNT_BYTES; b++) begin : g_cycle_count
+    logic       count_clk;
+    logic [7:0] count_byte;
+
+    racc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (count_enable),
+      .test_enable (scan_en),
+      .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      if (clk_reset | start_taken) begin
+        count_byte <= '0;
+      end else begin
+        count_byte <= count_next[8*b +: 8];
+      end
+    end
+
+    assign cycle_count[8*b +: 8] = count_byte;
+  end
+
   // Events for cfg_clk
   logic addr_tag_seen;
   logic addr_tag_held;
