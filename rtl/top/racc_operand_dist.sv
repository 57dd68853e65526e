// Operand input stage, crossbar and issue
//
// Beats are registered at the port and then move into a two-entry skid buffer, so op_ready can
// come from a register and op_valid reaches only a few registers beside the port. The head beat
// is issued when the issue rules allow it, and then every partition's output registers capture
// the input lane that maps to that partition, together with its lane address. The rules look
// only at registered state (the banks of the next beat and those of the last three issue
// slots), which keeps the decision short enough to drive all the output register gates.
module racc_operand_dist
  import racc_pkg::*;
#(
  localparam int ROTATION_BITS = $clog2(GALOIS_ENTRIES)
) (
  input  logic                                   clk,
  input  logic                                   clk_reset,
  input  logic                                   abort,
  input  logic                                   port_enable,
  input  logic                                   scan_en,

  input  logic                                   op_valid,
  input  logic [OP_BITS-1:0]                     op_data,
  output logic                                   op_ready,

  input  logic                                   accept_load,
  input  logic [ROTATION_BITS-1:0]               rotations_m1,
  input  logic                                   issue_enable,
  input  logic                                   pass_ready,
  input  logic                                   first_pass,
  input  logic [LANES-1:0][LANES-1:0]            source_select,
  input  logic [LANES-1:0][LANE_ADDR_BITS-1:0]   lane_addr,
  output logic                                   issue,
  output logic                                   accepted,
  output logic [LANE_ADDR_BITS-1:0]              head_address_tag,
  output logic [LIMB_TAG_BITS-1:0]               head_limb_tag,

  output logic [LANES-1:0]                       beat_valid,
  output wire  [LANES-1:0]                       beat_init,
  output wire  [LANES-1:0][LANE_ADDR_BITS-1:0]   beat_addr,
  output wire  [LANES-1:0][RESIDUE_BITS-1:0]     beat_ct0,
  output wire  [LANES-1:0][RESIDUE_BITS-1:0]     beat_ct1,
  output wire  [LANES-1:0][RESIDUE_BITS-1:0]     beat_pt
);

  localparam int LANE_BITS = 3 * RESIDUE_BITS;
  localparam int TAG_BITS = OP_BITS - LANES * LANE_BITS;
  localparam int PASS_SHIFT = $clog2(BEATS_PER_PASS);
  localparam int LEFT_BITS = ROTATION_BITS + 1 + PASS_SHIFT;

  // Port register and skid buffer
  //
  // The port register, head and skid form a queue of three. op_ready is raised only when the
  // port register will be free at the next edge or will move on at that edge, because the
  // head or the skid has room whatever the issue does.
  logic                   port_valid;
  logic                   head_valid;
  logic                   skid_valid;
  logic                   push;
  logic                   move;
  logic                   head_load;
  logic                   skid_load;
  logic                   skid_valid_next;
  logic                   port_held;
  logic                   ready_after_push;
  logic                   ready_after_idle;
  logic [ROTATION_BITS:0] rotations;
  logic [LEFT_BITS-1:0]   beats_left;
  logic                   one_more_left;
  logic                   two_more_left;
  wire [OP_BITS-1:0]      head;

  assign rotations = {1'b0, rotations_m1} + 1'b1;
  assign push = op_valid & op_ready;
  assign move = port_valid & (~skid_valid | issue);
  assign head_load = (issue & skid_valid) | (move & (~head_valid | issue));
  assign skid_load = move & head_valid & (~issue | skid_valid);
  assign skid_valid_next = skid_load | (skid_valid & ~issue);
  assign port_held = port_valid & ~move;

  // beats_left has not yet counted the beat in accepted, so the limit is checked against
  // beats_left - accepted, and one more is needed when a beat is pushed at this edge
  assign one_more_left = beats_left > LEFT_BITS'(accepted);
  assign two_more_left = beats_left > LEFT_BITS'(accepted) + LEFT_BITS'(1);
  assign ready_after_push = port_enable & ~skid_valid_next & (accept_load | two_more_left);
  assign ready_after_idle = port_enable & (~port_held | ~skid_valid_next)
                            & (accept_load | one_more_left);

  // op_valid enters only port_valid, accepted and the last select of op_ready
  always_ff @(posedge clk) begin
    if (clk_reset | abort) begin
      port_valid <= 1'b0;
      accepted <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      port_valid <= push | port_held;
      accepted <= push;
      head_valid <= (head_valid & ~issue) | skid_valid | move;
      skid_valid <= skid_valid_next;
      op_ready <= push ? ready_after_push : ready_after_idle;
    end
  end

  // Beats still to accept in this limb, counted one edge after each push
  logic left_clk;

  racc_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (accepted | accept_load | clk_reset | abort),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (clk_reset | abort) begin
      beats_left <= '0;
    end else if (accept_load) begin
      beats_left <= {rotations, PASS_SHIFT'(0)};
    end else begin
      beats_left <= beats_left - 1'b1;
    end
  end

  // One gate per input lane for each of the three entries, plus one for the tags. The port
  // register loads whenever op_ready is high, with or without a beat, which keeps op_valid off
  // the gate enables.
  for (genvar slice = 0; slice <= LANES; slice++) begin : g_entry
    localparam int LOW = slice * LANE_BITS;
    localparam int WIDTH = (slice == LANES) ? TAG_BITS : LANE_BITS;

    logic             port_clk;
    logic             head_clk;
    logic             skid_clk;
    logic [WIDTH-1:0] port_bits;
    logic [WIDTH-1:0] head_bits;
    logic [WIDTH-1:0] skid_bits;

    racc_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (op_ready | clk_reset),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    racc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load | clk_reset),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    racc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load | clk_reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge port_clk) begin
      port_bits <= op_data[LOW +: WIDTH];
    end

    always_ff @(posedge head_clk) begin
      head_bits <= skid_valid ? skid_bits : port_bits;
    end

    always_ff @(posedge skid_clk) begin
      skid_bits <= port_bits;
    end

    assign head[LOW +: WIDTH] = head_bits;
  end

  assign head_limb_tag = head[LANES * LANE_BITS +: LIMB_TAG_BITS];
  assign head_address_tag = head[LANES * LANE_BITS + LIMB_TAG_BITS +: LANE_ADDR_BITS];

  // Issue rules
  //
  // We keep the issue slots and banks {A[0], A[9]} of the last three cycles. A beat waits while
  // its bank in any partition equals that of the beat issued three cycles earlier.
  logic                  spacing_ok;
  logic                  bank_ok;
  logic [3:1]            issued;
  logic [LANES-1:0][1:0] bank_next;
  logic [LANES-1:0][1:0] bank_1;
  logic [LANES-1:0][1:0] bank_2;
  logic [LANES-1:0][1:0] bank_3;
  logic [LANES-1:0]      bank_hit;

  for (genvar p = 0; p < LANES; p++) begin : g_bank
    assign bank_next[p] = {lane_addr[p][0], lane_addr[p][LANE_ADDR_BITS-1]};
    assign bank_hit[p] = bank_next[p] == bank_3[p];
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      issued <= '0;
    end else begin
      issued <= {issued[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    bank_1 <= bank_next;
    bank_2 <= bank_1;
    bank_3 <= bank_2;
  end

  assign bank_ok = ~(issued[3] & (|bank_hit));

  // Two multipliers take a beat every cycle, but never two cycles apart; one multiplier needs
  // two cycles a beat
  if (MULTIPLIERS_PER_LANE == 1) begin : g_one_multiplier
    assign spacing_ok = ~issued[1];
  end else begin : g_two_multipliers
    assign spacing_ok = ~(issued[2] & ~issued[1]);
  end

  assign issue = head_valid & issue_enable & pass_ready & spacing_ok & bank_ok;

  // Crossbar and per-partition output registers
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {LANES{issue}};
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_partition
    logic                      beat_clk;
    logic [LANE_BITS-1:0]      selected;
    logic                      init_bit;
    logic [LANE_ADDR_BITS-1:0] address;
    logic [LANE_BITS-1:0]      residues;

    always_comb begin
      selected = '0;
      for (int l = 0; l < LANES; l++) begin
        selected = selected | (head[l * LANE_BITS +: LANE_BITS] & {LANE_BITS{source_select[p][l]}});
      end
    end

    racc_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue | clk_reset),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      init_bit <= first_pass;
      address <= lane_addr[p];
      residues <= selected;
    end

    assign beat_init[p] = init_bit;
    assign beat_addr[p] = address;
    assign beat_ct0[p] = residues[0 +: RESIDUE_BITS];
    assign beat_ct1[p] = residues[RESIDUE_BITS +: RESIDUE_BITS];
    assign beat_pt[p] = residues[2 * RESIDUE_BITS +: RESIDUE_BITS];
  end

endmodule
