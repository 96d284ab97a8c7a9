// Base port probe bound into every lre_partition of the top bench
// It reads only the partition's port pins, which the routed netlist keeps, and hands every
// transfer to the top bench's take_port_beat.
module lre_port_probe (
  input logic        core_clk,
  input logic        base_valid,
  input logic        base_ready,
  input logic [31:0] base_data,
  input logic        base_last
);

  int part = -1;

  initial begin
    string path;

    path = $sformatf("%m");
    for (int index = 0; index + 6 < path.len(); index++)
      if (path.substr(index, index + 5) == "u_part")
        part = path.getc(index + 6) - "0";
    if (part < 0 || part > 3)
      lre_top_tb.fail($sformatf("port probe at %s, which names no partition", path));
    lre_top_tb.port_probes++;
  end

  always @(posedge core_clk)
    if (lre_top_tb.checks_enabled && lre_top_tb.core_rst_n && base_valid === 1'b1 && base_ready === 1'b1)
      lre_top_tb.take_port_beat(part, base_data, base_last);

  // beat held while it waits
  always @(posedge core_clk)
    if (lre_top_tb.protocol_checks && $past(lre_top_tb.protocol_checks) && $past(base_valid) && !$past(base_ready)
        && !(base_valid && base_data == $past(base_data) && base_last == $past(base_last)))
      lre_top_tb.fail($sformatf("partition %0d base beat changes or drops valid before ready", part));

endmodule

bind lre_partition lre_port_probe u_port_probe (.*);
