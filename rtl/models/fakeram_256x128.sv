// Simulation model of the fakeram_256x128 macro, from its LEF pins
// A write replaces the word, and a read during a write returns the old word.
// An unknown address or write enable corrupts the whole array.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(addr_in) || $isunknown(we_in)) begin
        for (int index = 0; index < 256; index++)
          memory[index] <= 'x;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
