// Limb modulus and parity test bit for the two lanes of one column
module racc_column_settings
  import racc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_reset,
  input  logic                    scan_en,
  input  logic                    load_modulus,
  input  logic [RESIDUE_BITS-1:0] limb_mod_q,
  input  logic [RESIDUE_BITS-1:0] limb_mod_qinv,
  input  logic                    parity_invert_cfg,
  output logic [RESIDUE_BITS-1:0] mod_q,
  output logic [RESIDUE_BITS-1:0] mod_qinv,
  output logic                    parity_invert
);

  // Modulus
  logic modulus_clk;

  racc_clock_gate u_modulus_gate (
    .clk         (clk),
    .enable      (load_modulus | clk_reset),
    .test_enable (scan_en),
    .gated_clk   (modulus_clk)
  );

  always_ff @(posedge modulus_clk) begin
    mod_q <= limb_mod_q;
    mod_qinv <= limb_mod_qinv;
  end

  // Parity test bit
  always_ff @(posedge clk) begin
    parity_invert <= parity_invert_cfg;
  end

endmodule
