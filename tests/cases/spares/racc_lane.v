module racc_lane (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire spare_000_lo;
  wire state_d;

  SDFHx1_ASAP7_75t_L u_state (.CLK(clk), .D(state_d), .SE(scan_en), .SI(scan_in), .QN(scan_out));
  INVx1_ASAP7_75t_L u_invert (.A(scan_out), .Y(state_d));
  TIELOx1_ASAP7_75t_L spare_000_tie (.L(spare_000_lo));
  NAND2x1_ASAP7_75t_L spare_000_nand2_0 (.A(spare_000_lo), .B(spare_000_lo));
  NAND2x1_ASAP7_75t_L spare_000_nand2_1 (.A(spare_000_lo), .B(spare_000_lo));
  NOR2x1_ASAP7_75t_L spare_000_nor2_0 (.A(spare_000_lo), .B(spare_000_lo));
  NOR2x1_ASAP7_75t_L spare_000_nor2_1 (.A(spare_000_lo), .B(spare_000_lo));
  INVx1_ASAP7_75t_L spare_000_inv_0 (.A(spare_000_lo));
  INVx1_ASAP7_75t_L spare_000_inv_1 (.A(spare_000_lo));
  BUFx2_ASAP7_75t_L spare_000_buf_0 (.A(spare_000_lo));
  BUFx2_ASAP7_75t_L spare_000_buf_1 (.A(spare_000_lo));
  HB4xp67_ASAP7_75t_L spare_000_hb_0 (.A(spare_000_lo));
  HB4xp67_ASAP7_75t_L spare_000_hb_1 (.A(spare_000_lo));
  AOI22x1_ASAP7_75t_L spare_000_aoi22 (.A1(spare_000_lo), .A2(spare_000_lo), .B1(spare_000_lo), .B2(spare_000_lo));
  OAI22x1_ASAP7_75t_L spare_000_oai22 (.A1(spare_000_lo), .A2(spare_000_lo), .B1(spare_000_lo), .B2(spare_000_lo));
  XOR2x1_ASAP7_75t_L spare_000_xor2 (.A(spare_000_lo), .B(spare_000_lo));
  SDFHx1_ASAP7_75t_L spare_000_sdff (.CLK(spare_000_lo), .D(spare_000_lo), .SE(spare_000_lo), .SI(spare_000_lo));
endmodule
