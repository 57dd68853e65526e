// One lane of the rotation accumulator
//
// Each beat is registered at the pins and multiplied per component (ct times
// pt) in a Montgomery multiplier. Where the product comes out, the old partial
// sum arrives from the lane's banks, or from a newer beat still in flight, and
// the modular sum is written back three cycles after the read. Drain requests
// read both components of one address and return them four edges later.
module racc_lane
  import racc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic beat_valid,
  input  logic beat_init,
  input  logic [LANE_ADDR_BITS-1:0] beat_addr,
  input  logic [RESIDUE_BITS-1:0] beat_ct0,
  input  logic [RESIDUE_BITS-1:0] beat_ct1,
  input  logic [RESIDUE_BITS-1:0] beat_pt,
  input  logic [RESIDUE_BITS-1:0] mod_q,
  input  logic [RESIDUE_BITS-1:0] mod_qinv,
  input  logic parity_invert,
  input  logic drain_valid,
  input  logic [LANE_ADDR_BITS-1:0] drain_addr,
  output logic drain_out_valid,
  output logic [RESIDUE_BITS-1:0] drain_out_c0,
  output logic [RESIDUE_BITS-1:0] drain_out_c1,
  output logic drain_out_parity_error,
  output logic acc_parity_error,
  input  logic scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // Pin registers
  logic reset;
  logic beat_valid_q;
  logic beat_init_q;
  logic [LANE_ADDR_BITS-1:0] beat_addr_q;
  logic [1:0][RESIDUE_BITS-1:0] ct_q;
  logic [RESIDUE_BITS-1:0] pt_q;
  logic [RESIDUE_BITS-1:0] modulus;
  logic [RESIDUE_BITS-1:0] modulus_inverse;
  logic parity_invert_q;
  logic drain_valid_q;
  logic [LANE_ADDR_BITS-1:0] drain_addr_q;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      drain_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_init_q <= beat_init;
    beat_addr_q <= beat_addr;
    ct_q[0] <= beat_ct0;
    ct_q[1] <= beat_ct1;
    pt_q <= beat_pt;
    modulus <= mod_q;
    modulus_inverse <= mod_qinv;
    parity_invert_q <= parity_invert;
    drain_addr_q <= drain_addr;
  end

  // Beat tracking and forwarding select
  logic [1:0] read_valid;
  logic [1:0][LANE_ADDR_BITS-1:0] read_addr;
  logic [1:0] write_valid;
  logic [1:0][LANE_ADDR_BITS-1:0] write_addr;
  logic [1:0] hold_valid;
  logic [1:0] select_read;
  logic [1:0] select_sum;
  logic [1:0] select_written;

  racc_hazard u_hazard (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .beat_valid(beat_valid_q),
    .beat_init(beat_init_q),
    .beat_addr(beat_addr_q),
    .drain_valid(drain_valid_q),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .hold_valid(hold_valid),
    .select_read(select_read),
    .select_sum(select_sum),
    .select_written(select_written)
  );

  // Components c0 and c1
  logic [1:0][RESIDUE_BITS-1:0] product;
  logic [1:0][RESIDUE_BITS-1:0] product_minus_q;
  logic [1:0][RESIDUE_BITS:0] read_word;
  logic [1:0] read_failed;

  for (genvar c = 0; c < 2; c++) begin : gen_component
    logic [RESIDUE_BITS:0] sum_word;

    if (MULTIPLIERS_PER_LANE == 2) begin : gen_multiplier
      racc_mont_mul u_multiplier (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .in_valid(beat_valid_q),
        .a(ct_q[c]),
        .b(pt_q),
        .q(modulus),
        .q_prime(modulus_inverse),
        .product(product[c]),
        .product_minus_q(product_minus_q[c])
      );
    end

    racc_bank_steer u_bank_steer (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .read_valid(read_valid[c]),
      .read_addr(read_addr[c]),
      .write_valid(write_valid[c]),
      .write_addr(write_addr[c]),
      .drain_valid(drain_valid_q),
      .drain_addr(drain_addr_q),
      .write_word(sum_word),
      .read_word(read_word[c])
    );

    racc_mod_add u_mod_add (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .add_valid(write_valid[c]),
      .hold_valid(hold_valid[c]),
      .select_read(select_read[c]),
      .select_sum(select_sum[c]),
      .select_written(select_written[c]),
      .read_word(read_word[c]),
      .product(product[c]),
      .product_minus_q(product_minus_q[c]),
      .parity_invert(parity_invert_q),
      .sum_word(sum_word),
      .read_failed(read_failed[c])
    );
  end

  // One multiplier for both components: c1 follows c0 a cycle later, and the
  // product register serves c0 in one cycle and c1 in the next.
  if (MULTIPLIERS_PER_LANE == 1) begin : gen_shared_multiplier
    logic second_operand;
    logic hold_clk;
    logic [RESIDUE_BITS-1:0] ct1_held;
    logic [RESIDUE_BITS-1:0] pt_held;
    logic [RESIDUE_BITS-1:0] shared_product;
    logic [RESIDUE_BITS-1:0] shared_product_minus_q;

    always_ff @(posedge clk) begin
      if (reset)
        second_operand <= 1'b0;
      else
        second_operand <= beat_valid_q;
    end

    racc_clock_gate u_hold_gate (
      .clk(clk),
      .enable(beat_valid_q | reset),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      ct1_held <= ct_q[1];
      pt_held <= pt_q;
    end

    racc_mont_mul u_multiplier (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(beat_valid_q | second_operand),
      .a(second_operand ? ct1_held : ct_q[0]),
      .b(second_operand ? pt_held : pt_q),
      .q(modulus),
      .q_prime(modulus_inverse),
      .product(shared_product),
      .product_minus_q(shared_product_minus_q)
    );

    assign product[0] = shared_product;
    assign product[1] = shared_product;
    assign product_minus_q[0] = shared_product_minus_q;
    assign product_minus_q[1] = shared_product_minus_q;
  end

  // Drain, from the read registers to the outputs
  logic [DRAIN_LATENCY-1:1] drain_stage_valid;
  logic drain_clk;

  always_ff @(posedge clk) begin
    if (reset)
      drain_stage_valid <= '0;
    else
      drain_stage_valid <= {drain_stage_valid[DRAIN_LATENCY-2:1], drain_valid_q};
  end

  racc_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_stage_valid[DRAIN_LATENCY-1] | reset),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_out_c0 <= read_word[0][RESIDUE_BITS-1:0];
    drain_out_c1 <= read_word[1][RESIDUE_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_out_valid <= 1'b0;
      drain_out_parity_error <= 1'b0;
      acc_parity_error <= 1'b0;
    end else begin
      drain_out_valid <= drain_stage_valid[DRAIN_LATENCY-1];
      drain_out_parity_error <= drain_stage_valid[DRAIN_LATENCY-1] & ((^read_word[0]) | (^read_word[1]));
      acc_parity_error <= |read_failed;
    end
  end

  // Scan chains are stitched after synthesis.
  logic [LANE_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
