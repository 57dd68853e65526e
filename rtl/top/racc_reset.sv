// Reset synchronizers, domain crossings and the lane reset pipeline
module racc_reset
  import racc_pkg::*;
(
  input  logic             clk,
  input  logic             cfg_clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  output logic             clk_reset,
  output logic             cfg_reset_clk,
  output logic [LANES-1:0] lane_rst_n,
  output logic             port_enable,
  output logic             cfg_reset,
  output logic             cfg_reset_next,
  output logic             clk_reset_cfg
);

  logic clk_sync_n;
  logic cfg_sync_n;

  // clk domain
  racc_sync u_clk_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (clk_sync_n)
  );

  // The ports open one cycle after the lanes leave reset
  always_ff @(posedge clk) begin
    clk_reset <= ~clk_sync_n;
    port_enable <= ~clk_reset & lane_rst_n[0];
    cfg_reset_clk <= ~cfg_sync_n;
  end

  // One lane reset register per lane, so each can be placed by its lane. The keep attribute
  // lands on each register and stops synthesis from merging the eight into one.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n[l] <= ~clk_reset;
    end
  end

  // cfg_clk domain
  racc_sync u_cfg_sync (
    .clk      (cfg_clk),
    .async_in (cfg_rst_n),
    .sync_out (cfg_sync_n)
  );

  assign cfg_reset_next = ~cfg_sync_n;

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= ~cfg_sync_n;
    clk_reset_cfg <= clk_reset;
  end

endmodule
