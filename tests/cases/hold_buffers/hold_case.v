// Synthesized netlist of the hold buffer case, before layout
module hold_case(clk, scan_in, scan_en, data_in, out_data, scan_out);
  input clk;
  input scan_in;
  input scan_en;
  input data_in;
  output out_data;
  output scan_out;
  wire head_q;
  wire mix_out;
  wire tail_q;
  wire keep_out;
  SDFHx2_ASAP7_75t_R \u_core.head_reg  (.CLK(clk), .D(data_in), .SI(scan_in), .SE(scan_en), .QN(head_q));
  SDFHx2_ASAP7_75t_R \u_core.tail_reg  (.CLK(clk), .D(mix_out), .SI(head_q), .SE(scan_en), .QN(tail_q));
  SDFHx2_ASAP7_75t_R \u_core.last_reg  (.CLK(clk), .D(keep_out), .SI(tail_q), .SE(scan_en), .QN(scan_out));
  NAND2x1_ASAP7_75t_R \u_core.mix  (.A(head_q), .B(data_in), .Y(mix_out));
  BUFx2_ASAP7_75t_R \u_core.keep_buf  (.A(tail_q), .Y(keep_out));
  fakeram_256x64 \u_store.u_macro  (.clk(clk), .addr_in({ 6'b0, scan_out, tail_q }), .ce_in(data_in));
  assign out_data = tail_q;
endmodule
