// Reset synchronizer
// The kit has no scan flop with an asynchronous reset, so both assertion
// and release of the pin reach the domain two clock edges late.
module lre_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= async_reset_n;
    sync_stage2 <= sync_stage1;
  end

  assign sync_reset_n = sync_stage2;

endmodule
