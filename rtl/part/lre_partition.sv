module lre_partition #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        base_valid,
  output logic        base_ready,
  input  logic [31:0] base_data,
  input  logic        base_last,

  output logic        hap_valid,
  input  logic        hap_ready,
  output logic [31:0] hap_data,
  output logic        hap_last,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
