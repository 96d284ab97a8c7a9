// Core reset register for one stretch of the band, placed beside its partition
module lre_reset_pipe (
  input  logic clk,
  input  logic reset_n,
  output logic band_reset_n
);

  always_ff @(posedge clk)
    band_reset_n <= reset_n;

endmodule
