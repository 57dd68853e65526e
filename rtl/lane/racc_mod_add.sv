// Modular add of one component, with the forwarding select in front
//
// The addend is the bank read, the sum register (the beat one ahead) or the
// written register (the beat two ahead, written back in this cycle), as the
// registered select says. The sum and the sum minus q are formed side by side,
// and the written parity is inverted for parity_invert and for a failed read.
module racc_mod_add
  import racc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic add_valid,
  input  logic hold_valid,
  input  logic select_read,
  input  logic select_sum,
  input  logic select_written,
  input  logic [RESIDUE_BITS:0] read_word,
  input  logic [RESIDUE_BITS-1:0] product,
  input  logic [RESIDUE_BITS-1:0] product_minus_q,
  input  logic parity_invert,
  output logic [RESIDUE_BITS:0] sum_word,
  output logic read_failed
);

  localparam int WIDTH = RESIDUE_BITS;

  logic [WIDTH-1:0] sum_value_q;
  logic [WIDTH-1:0] sum_forward;
  logic sum_poison;
  logic [WIDTH-1:0] written_value;
  logic written_poison;

  // Addend
  logic [WIDTH-1:0] addend;

  assign addend = ({WIDTH{select_read}} & read_word[WIDTH-1:0])
                | ({WIDTH{select_sum}} & sum_forward)
                | ({WIDTH{select_written}} & written_value);

  // A forwarded word counts as failed exactly when a read of it from the bank
  // would, so the poison bit is the inversion that went into its parity.
  assign read_failed = (select_read & (^read_word))
                     | (select_sum & sum_poison)
                     | (select_written & written_poison);

  // Sum and sum minus q
  logic [WIDTH-1:0] total;
  logic [WIDTH:0] reduced;
  logic below_q;
  logic [WIDTH-1:0] sum_value;

  assign total = addend + product;
  assign reduced = {1'b0, addend} + {1'b1, product_minus_q};
  assign below_q = reduced[WIDTH];
  assign sum_value = below_q ? total : reduced[WIDTH-1:0];

  // Sum register
  logic sum_clk;

  racc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(add_valid | reset),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // The forwarding copy is kept apart from the register that drives the four
  // banks, so that their wiring does not load the one-cycle loop.
  always_ff @(posedge sum_clk) begin
    sum_value_q <= sum_value;
    sum_forward <= sum_value;
  end

  always_ff @(posedge sum_clk) begin
    if (reset)
      sum_poison <= 1'b0;
    else
      sum_poison <= parity_invert ^ read_failed;
  end

  // The parity bit is formed after the sum register, on its way to the banks.
  // It is a leaf of the one-cycle forwarding loop, and the write data has
  // most of a cycle to spare, while the add has none.
  assign sum_word = {(^sum_value_q) ^ sum_poison, sum_value_q};

  // Written register
  logic written_clk;

  racc_clock_gate u_written_gate (
    .clk(clk),
    .enable(hold_valid | reset),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_value <= sum_value_q;
  end

  always_ff @(posedge written_clk) begin
    if (reset)
      written_poison <= 1'b0;
    else
      written_poison <= sum_poison;
  end

endmodule
