// Drain read request to the two lanes of one column
module racc_drain_request
  import racc_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_reset,
  input  logic                      scan_en,
  input  logic                      group_idle,
  input  logic                      read_issue,
  output logic                      drain_valid,
  output logic [LANE_ADDR_BITS-1:0] drain_addr
);

  // Read valid
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= read_issue;
    end
  end

  // drain_addr holds the last address read and wraps back to all ones after address 1023, so
  // the next limb starts again at 0
  logic address_clk;

  racc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_issue | group_idle | clk_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (clk_reset | group_idle) begin
      drain_addr <= '1;
    end else begin
      drain_addr <= drain_addr + 1'b1;
    end
  end

endmodule
