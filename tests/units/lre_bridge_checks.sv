// Data held across the register bridge's crossings, for the bridge's unit bench
module lre_bridge_checks (
  input logic        apb_clk,
  input logic        core_clk,
  input logic        request,
  input logic        acknowledge,
  input logic        acknowledge_stage1,
  input logic        acknowledge_synced,
  input logic        request_stage1,
  input logic        request_synced,
  input logic [32:0] response,
  input logic [63:0] held
);

  localparam int PRINTED = 20;

  int response_changes = 0;
  int held_changes = 0;
  int failures = 0;

  function automatic void report(input realtime edge_time, input string message);
    failures++;
    if (failures <= PRINTED)
      $display("BRIDGE CHECK FAIL %0.4f ns: %s", edge_time, message);
    lre_bridge_tb.check_failed();
  endfunction

  // Response against the APB side's view of the acknowledge
  // A change made at one edge is seen at the next, so each edge judges the previous one with the stages
  // kept from it. The bench never lets an apb_clk edge meet a core_clk edge.

  bit          response_started = 1'b0;
  realtime     response_edge;
  logic [32:0] response_before;
  bit          response_open;
  logic [2:0]  response_stages;

  always @(posedge core_clk) begin
    if (response_started && response != response_before) begin
      response_changes++;
      if (response_open)
        report(response_edge, $sformatf("%s (request %b, acknowledge stages %b)",
                                        $sformatf("response changed from %h to %h while the APB side may take it",
                                                  response_before, response),
                                        response_stages[2], response_stages[1:0]));
    end
    response_started = 1'b1;
    response_edge = $realtime;
    response_before = response;
    response_open = request && (acknowledge_stage1 || acknowledge_synced);
    response_stages = {request, acknowledge_stage1, acknowledge_synced};
  end

  // Held access against the core side's view of the request

  bit          held_started = 1'b0;
  realtime     held_edge;
  logic [63:0] held_before;
  bit          held_open;
  logic [2:0]  held_stages;

  always @(posedge apb_clk) begin
    if (held_started && held != held_before) begin
      held_changes++;
      if (held_open)
        report(held_edge, $sformatf("%s (request stages %b, acknowledge %b)",
                                    $sformatf("held access changed from %h to %h while the core side may take it",
                                              held_before, held),
                                    held_stages[2:1], held_stages[0]));
    end
    held_started = 1'b1;
    held_edge = $realtime;
    held_before = held;
    held_open = (request_stage1 || request_synced) && !acknowledge;
    held_stages = {request_stage1, request_synced, acknowledge};
  end

  final
    $display("BRIDGE CHECK COUNTS %0d response changes judged, %0d held changes judged, %0d failures",
             response_changes, held_changes, failures);

endmodule

bind lre_apb_bridge lre_bridge_checks u_bridge_checks (
  .apb_clk            (apb_clk),
  .core_clk           (core_clk),
  .request            (request),
  .acknowledge        (acknowledge),
  .acknowledge_stage1 (u_acknowledge_sync.sync_stage1),
  .acknowledge_synced (acknowledge_sync),
  .request_stage1     (u_request_sync.sync_stage1),
  .request_synced     (request_sync),
  .response           ({response_error, response_data}),
  .held               ({held_address, held_write, held_write_data, held_strobe})
);
