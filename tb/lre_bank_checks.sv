// Bank clock check bound into every lre_node_bank of both benches (RTL runs only)
// The partition's phase is read through an upward reference to u_part_ctrl. Each posedge of the
// gated clock is counted, and the count is compared at the falling edges of core_clk, where
// neither clock moves, so the check does not depend on the order of the two clock events.
module lre_bank_checks (
  input logic core_clk,
  input logic reset_n,
  input logic bank_clk
);

  // IDLE in the phase encoding of lre_part_ctrl
  localparam logic [2:0] IDLE = 3'd2;

  int unsigned bank_edges = 0;
  int unsigned seen_edges = 0;
  bit          was_idle = 1'b0;

  initial
    $display("bank clock check in %m");

  always @(posedge bank_clk)
    bank_edges++;

  // bank clock stopped while the partition is idle
  always @(negedge core_clk) begin
    if (was_idle && reset_n && u_part_ctrl.phase == IDLE && bank_edges != seen_edges) begin
      $display("BENCH FAIL: %m: bank clock runs while its partition is idle (%0t)", $time);
      $fatal(1, "stopped at the first failed check");
    end
    was_idle = reset_n && u_part_ctrl.phase == IDLE;
    seen_edges = bank_edges;
  end

endmodule

bind lre_node_bank lre_bank_checks u_bank_checks (.*);
