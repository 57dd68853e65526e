// Montgomery multiplier, a * b * 2^-28 mod q, in seven clock-gated stages
//
// Each of the three products is reduced to carry-save form in one stage and
// added out in the next: t = a * b in stages 1 and 2, m = t * q' mod 2^28 in
// stages 3 and 4, and t + m * q in stages 5 and 6. Stage 7 subtracts q once,
// so the product is below q whenever a and b are. Every stage register is
// clocked only when the stage before it holds a valid operand.
module racc_mont_mul
  import racc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [RESIDUE_BITS-1:0] a,
  input  logic [RESIDUE_BITS-1:0] b,
  input  logic [RESIDUE_BITS-1:0] q,
  input  logic [RESIDUE_BITS-1:0] q_prime,
  output logic [RESIDUE_BITS-1:0] product,
  output logic [RESIDUE_BITS-1:0] product_minus_q
);

  localparam int WIDTH = RESIDUE_BITS;
  localparam int PRODUCT_BITS = 2 * WIDTH;
  localparam int TOTAL_BITS = 2 * WIDTH + 1;

  // Valid pipeline and stage clocks
  logic [MUL_LATENCY-1:1] valid;
  logic [MUL_LATENCY:1] stage_clk;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[MUL_LATENCY-2:1], in_valid};
  end

  for (genvar stage = 1; stage <= MUL_LATENCY; stage++) begin : gen_stage_gate
    logic load;

    if (stage == 1) begin : gen_first
      assign load = in_valid;
    end else begin : gen_next
      assign load = valid[stage - 1];
    end

    racc_clock_gate u_gate (
      .clk(clk),
      .enable(load | reset),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // Stage 1: a * b in carry-save form
  logic [WIDTH-1:0][PRODUCT_BITS-1:0] ab_rows;
  logic [PRODUCT_BITS-1:0] ab_sum;
  logic [PRODUCT_BITS-1:0] ab_carry;
  logic [PRODUCT_BITS-1:0] ab_sum_1;
  logic [PRODUCT_BITS-1:0] ab_carry_1;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_ab_row
    assign ab_rows[i] = PRODUCT_BITS'(a & {WIDTH{b[i]}}) << i;
  end

  racc_csa_tree #(
    .ROWS(WIDTH),
    .WIDTH(PRODUCT_BITS)
  ) u_ab_tree (
    .rows(ab_rows),
    .sum(ab_sum),
    .carry(ab_carry)
  );

  always_ff @(posedge stage_clk[1]) begin
    ab_sum_1 <= ab_sum;
    ab_carry_1 <= ab_carry;
  end

  // Stage 2: t
  logic [PRODUCT_BITS-1:0] t_2;

  always_ff @(posedge stage_clk[2]) begin
    t_2 <= ab_sum_1 + ab_carry_1;
  end

  // Stage 3: m = t * q' mod 2^28 in carry-save form
  //
  // t + m * q is a multiple of 2^28, so the low halves of t and m * q only
  // add a carry into bit 28, and that carry is set exactly when the low half
  // of t is nonzero. We keep that one bit instead of the low half of t.
  logic [WIDTH-1:0][WIDTH-1:0] m_rows;
  logic [WIDTH-1:0] m_sum;
  logic [WIDTH-1:0] m_carry;
  logic [WIDTH-1:0] m_sum_3;
  logic [WIDTH-1:0] m_carry_3;
  logic [WIDTH-1:0] t_high_3;
  logic t_low_nonzero_3;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_m_row
    assign m_rows[i] = (q_prime & {WIDTH{t_2[i]}}) << i;
  end

  racc_csa_tree #(
    .ROWS(WIDTH),
    .WIDTH(WIDTH)
  ) u_m_tree (
    .rows(m_rows),
    .sum(m_sum),
    .carry(m_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    m_sum_3 <= m_sum;
    m_carry_3 <= m_carry;
    t_high_3 <= t_2[PRODUCT_BITS-1:WIDTH];
    t_low_nonzero_3 <= |t_2[WIDTH-1:0];
  end

  // Stage 4: m
  logic [WIDTH-1:0] m_4;
  logic [WIDTH-1:0] t_high_4;
  logic t_low_nonzero_4;

  always_ff @(posedge stage_clk[4]) begin
    m_4 <= m_sum_3 + m_carry_3;
    t_high_4 <= t_high_3;
    t_low_nonzero_4 <= t_low_nonzero_3;
  end

  // Stage 5: t + m * q in carry-save form
  logic [WIDTH+1:0][TOTAL_BITS-1:0] mq_rows;
  logic [TOTAL_BITS-1:0] mq_sum;
  logic [TOTAL_BITS-1:0] mq_carry;
  logic [TOTAL_BITS-1:0] mq_sum_5;
  logic [TOTAL_BITS-1:0] mq_carry_5;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_mq_row
    assign mq_rows[i] = TOTAL_BITS'(q & {WIDTH{m_4[i]}}) << i;
  end

  assign mq_rows[WIDTH] = TOTAL_BITS'(t_high_4) << WIDTH;
  assign mq_rows[WIDTH+1] = TOTAL_BITS'(t_low_nonzero_4) << WIDTH;

  racc_csa_tree #(
    .ROWS(WIDTH + 2),
    .WIDTH(TOTAL_BITS)
  ) u_mq_tree (
    .rows(mq_rows),
    .sum(mq_sum),
    .carry(mq_carry)
  );

  always_ff @(posedge stage_clk[5]) begin
    mq_sum_5 <= mq_sum;
    mq_carry_5 <= mq_carry;
  end

  // Stage 6: u = (t + m * q) / 2^28, below 2q
  logic [WIDTH:0] u;
  logic [WIDTH-1:0] unused_low_half;
  logic [WIDTH:0] u_6;

  assign {u, unused_low_half} = mq_sum_5 + mq_carry_5;

  always_ff @(posedge stage_clk[6]) begin
    u_6 <= u;
  end

  // Stage 7: subtract q once
  //
  // We also hand the modular adder product - q, so that its sum minus q is a
  // plain two-input add. That value is always negative, so only its low 28
  // bits are kept and the sign is implied.
  logic [WIDTH+1:0] difference;
  logic [WIDTH-1:0] double_difference;

  assign difference = {1'b0, u_6} - {2'b0, q};
  assign double_difference = u_6[WIDTH-1:0] - {q[WIDTH-2:0], 1'b0};

  always_ff @(posedge stage_clk[7]) begin
    if (difference[WIDTH+1]) begin
      product <= u_6[WIDTH-1:0];
      product_minus_q <= difference[WIDTH-1:0];
    end else begin
      product <= difference[WIDTH-1:0];
      product_minus_q <= double_difference;
    end
  end

endmodule
