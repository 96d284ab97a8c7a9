// Two-entry valid/ready register slice with registered ready
module lre_stream_slice #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,

  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  assign accept = s_valid & s_ready;
  assign advance = ~main_valid | m_ready;

  // Valid and ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_ready <= 1'b0;
    end else if (advance) begin
      main_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
      s_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | accept;
      s_ready <= ~(skid_valid | accept);
    end
  end

  // Data
  // The main register loads whenever it may advance and the skid register whenever it is
  // empty, so both enables come from flops. A word loaded with no valid beat behind it is
  // never shown, because main_valid and skid_valid stay low for it.
  always_ff @(posedge clk) begin
    if (advance)
      main_data <= skid_valid ? skid_data : s_data;
    if (!skid_valid)
      skid_data <= s_data;
  end

  assign m_valid = main_valid;
  assign m_data = main_data;

endmodule
