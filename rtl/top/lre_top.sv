module lre_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         s_axis_read_tvalid,
  output logic         s_axis_read_tready,
  input  logic [255:0] s_axis_read_tdata,
  input  logic [31:0]  s_axis_read_tkeep,
  input  logic         s_axis_read_tlast,
  input  logic [2:0]   s_axis_read_tuser,
  input  logic [7:0]   s_axis_read_tid,

  output logic         m_axis_hap_tvalid,
  input  logic         m_axis_hap_tready,
  output logic [127:0] m_axis_hap_tdata,
  output logic [15:0]  m_axis_hap_tkeep,
  output logic         m_axis_hap_tlast,
  output logic [7:0]   m_axis_hap_tid,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
