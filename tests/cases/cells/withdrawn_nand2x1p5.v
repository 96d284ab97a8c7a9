// Netlist with one withdrawn cell (NAND2x1p5), which the withdrawn-cell count must reject
module withdrawn_nand2x1p5 (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  NAND2x1p5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DFFHQNx2_ASAP7_75t_R u_reg (.CLK(clk), .D(n1), .QN(y));
endmodule
