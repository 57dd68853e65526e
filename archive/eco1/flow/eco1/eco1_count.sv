// Next state of the CYCLES counter, written against the release 1.0 nets that it joins
//
// The inputs are the registers and nets of the routed top as they are: scan flops give only QN, so
// those come in inverted (_n). The function is that of the group cycle count in the patched
// sequencer, with IDLE and FINISH read from their one-hot state registers.
module eco1_count (
  input  logic [31:0] count_n,
  input  logic        counting_n,
  input  logic        accepted_n,
  input  logic        idle_n,
  input  logic        finish_n,
  input  logic        start_seen_n,
  input  logic        start_toggle,
  input  logic        port_enable,
  input  logic        abort,
  input  logic        clk_reset,
  input  logic        drain_taken,
  input  logic        drain_outstanding_one,
  output logic [31:0] count_next,
  output logic        counting_next,
  output logic        count_enable
);

  logic [31:0] count;
  logic        counting;
  logic        accepted;
  logic        group_start;
  logic        start_taken;
  logic        group_end;
  logic        count_step;

  assign count = ~count_n;
  assign counting = ~counting_n;
  assign accepted = ~accepted_n;
  assign group_start = ~idle_n & (start_toggle ^ ~start_seen_n) & port_enable;
  assign start_taken = group_start & ~abort;
  assign group_end = ~finish_n & drain_taken & drain_outstanding_one;
  assign count_step = (counting | accepted) & ~abort & ~(&count);
  assign count_enable = count_step | start_taken | clk_reset;
  assign count_next = (clk_reset | start_taken) ? 32'd0 : count + 32'd1;
  assign counting_next = ~(clk_reset | abort | group_end) & (counting | accepted);

endmodule
