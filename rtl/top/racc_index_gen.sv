// Automorphism index generator
//
// For the next pass we compute c_l = (l*g + (g-1)/2) mod 8192, one input lane a cycle. Its low
// three bits name the partition that lane l lands in, and the rest is that partition's lane
// address for beat 0. The constants wait in shadow registers and are swapped in when the last
// beat of the current pass issues. From then on every partition's address steps by g at each
// issue, which gives ((a*g) mod 1024 + (c_l >> 3)) mod 1024 without a multiplier.
module racc_index_gen
  import racc_pkg::*;
#(
  localparam int ROTATION_BITS = $clog2(GALOIS_ENTRIES)
) (
  input  logic                                   clk,
  input  logic                                   clk_reset,
  input  logic                                   scan_en,
  input  logic                                   group_idle,
  input  logic [ROTATION_BITS-1:0]               rotations_m1,
  output logic [ROTATION_BITS-1:0]               rotation_select,
  input  logic [GALOIS_BITS-1:0]                 rotation_galois,
  input  logic                                   issue,
  input  logic                                   last_beat,
  output logic                                   pass_ready,
  output logic [LANES-1:0][LANES-1:0]            source_select,
  output logic [LANES-1:0][LANE_ADDR_BITS-1:0]   lane_addr
);

  localparam int POSITION_BITS = $clog2(TILE_POSITIONS);
  localparam int PARTITION_BITS = $clog2(LANES);

  logic                                  computing;
  logic                                  shadow_full;
  logic                                  active_valid;
  logic                                  compute_start;
  logic                                  compute_end;
  logic                                  swap;
  logic [PARTITION_BITS-1:0]             lane_index;
  logic [LANES-1:0]                      lane_onehot;
  logic [POSITION_BITS-1:0]              position;
  logic [POSITION_BITS-1:0]              galois_next;
  logic [LANE_ADDR_BITS-1:0]             galois_step;
  wire [LANES-1:0][LANE_ADDR_BITS-1:0]   shadow_offset;
  wire [LANES-1:0][LANES-1:0]            shadow_source;

  assign compute_start = ~group_idle & ~shadow_full & ~computing;
  assign compute_end = computing & (&lane_index);
  assign swap = shadow_full & ((issue & last_beat) | ~active_valid);
  assign pass_ready = active_valid & (~last_beat | shadow_full);

  always_comb begin
    lane_onehot = '0;
    lane_onehot[lane_index] = 1'b1;
  end

  // Control
  always_ff @(posedge clk) begin
    if (clk_reset | group_idle) begin
      computing <= 1'b0;
      shadow_full <= 1'b0;
      active_valid <= 1'b0;
      rotation_select <= '0;
    end else begin
      if (compute_start) begin
        computing <= 1'b1;
      end else if (compute_end) begin
        computing <= 1'b0;
      end
      if (compute_end) begin
        shadow_full <= 1'b1;
      end else if (swap) begin
        shadow_full <= 1'b0;
      end
      if (swap) begin
        active_valid <= 1'b1;
      end
      if (compute_end) begin
        rotation_select <= (rotation_select == rotations_m1) ? '0 : rotation_select + 1'b1;
      end
    end
  end

  // Next-pass constants, one input lane a cycle
  always_ff @(posedge clk) begin
    if (compute_start) begin
      galois_next <= rotation_galois[POSITION_BITS-1:0];
      position <= rotation_galois[GALOIS_BITS-1:1];
      lane_index <= '0;
    end else if (computing) begin
      position <= position + galois_next;
      lane_index <= lane_index + 1'b1;
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_shadow
    logic                      shadow_write;
    logic                      shadow_clk;
    logic [LANE_ADDR_BITS-1:0] offset;
    logic [LANES-1:0]          source;

    assign shadow_write = computing & (position[PARTITION_BITS-1:0] == p);

    racc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_write | clk_reset),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      offset <= position[POSITION_BITS-1:PARTITION_BITS];
      source <= lane_onehot;
    end

    assign shadow_offset[p] = offset;
    assign shadow_source[p] = source;
  end

  // Active pass
  logic active_clk;
  logic address_clk;

  racc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap | clk_reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    source_select <= shadow_source;
    galois_step <= galois_next[LANE_ADDR_BITS-1:0];
  end

  // Lane addresses of the next beat. The load selects on registered flags only, because a
  // gated edge here comes either from an issue or from the first swap of a group.
  racc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue | swap | clk_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (last_beat | ~active_valid) begin
        lane_addr[i] <= shadow_offset[i];
      end else begin
        lane_addr[i] <= lane_addr[i] + galois_step;
      end
    end
  end

endmodule
