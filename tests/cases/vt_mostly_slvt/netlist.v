// deliberate test bug: four of the six logic cells are SLVT, over the 35% limit
module vt_mostly_slvt (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire [31:0] unused_read;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(n4));
 INVx1_ASAP7_75t_L u_output (.A(n4), .Y(y));
 TIELOx1_ASAP7_75t_R u_tie (.L());
 TAPCELL_ASAP7_75t_SL u_tap ();
 fakeram7_256x32 u_sram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'h00), .wd_in(32'h0), .rd_out(unused_read));
endmodule
