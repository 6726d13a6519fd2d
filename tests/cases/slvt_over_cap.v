// Netlist whose SLVT share (two cells of four) is over the cap, for the Vt share check
module slvt_over_cap (input a, input b, input clk, output y);
  wire n1, n2, n3;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  DFFHQNx2_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
endmodule
