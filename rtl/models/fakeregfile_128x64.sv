// Simulation model of the fakeregfile_128x64 macro, from its LEF pins
// Written bits follow wmask_in. A read during a write to the same address
// returns the old word, and an unknown address corrupts the whole array.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if ($isunknown(raddr_in))
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      if ($isunknown(waddr_in)) begin
        for (int index = 0; index < 128; index++)
          memory[index] <= 'x;
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
