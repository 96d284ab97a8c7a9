// Data held across the register bridge's crossings, for the bridge's unit bench
module lre_bridge_checks (
  input logic        apb_clk,
  input logic        request,
  input logic        acknowledge,
  input logic        acknowledge_synced,
  input logic        request_stage1,
  input logic        request_synced,
  input logic [32:0] response,
  input logic [19:0] held
);

  localparam int PRINTED = 20;

  int captures = 0;
  int response_changes = 0;
  int held_changes = 0;
  int failures = 0;

  function automatic void report(input realtime edge_time, input string message);
    failures++;
    if (failures <= PRINTED)
      $display("BRIDGE CHECK FAIL %0.4f ns: %s", edge_time, message);
    lre_bridge_tb.check_failed();
  endfunction

  // Response against the APB side's capture
  // The APB side loads apb_prdata and apb_pslverr at an edge that finds its request and the synchronized
  // acknowledge both high, and it takes the response bus there with no synchronizer of its own, so the response
  // must have stood still for the whole apb_clk period (10 ns) before that edge. Request and acknowledge are read
  // before the edge's own updates, and the bench never lets an apb_clk edge meet a core_clk edge.

  bit      response_seen = 1'b0;
  realtime response_change;
  bit      apb_started = 1'b0;
  realtime apb_edge;
  bit      margin_seen = 1'b0;
  realtime smallest_margin;

  always @(response) begin
    response_changes++;
    response_seen = 1'b1;
    response_change = $realtime;
  end

  always @(posedge apb_clk) begin
    realtime margin;

    if (apb_started && request && acknowledge_synced) begin
      captures++;
      if (response_seen) begin
        margin = $realtime - response_change;
        if (!margin_seen || margin < smallest_margin)
          smallest_margin = margin;
        margin_seen = 1'b1;
        if (response_change > apb_edge)
          report($realtime, $sformatf("response changed %0.4f ns before the APB side took it (response %h)", margin,
                                      response));
      end
    end
    apb_started = 1'b1;
    apb_edge = $realtime;
  end

  // Held access against the core side's view of the request

  bit          held_started = 1'b0;
  realtime     held_edge;
  logic [19:0] held_before;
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

  final begin
    if (margin_seen)
      $display("BRIDGE CHECK MARGIN %0.4f ns at least from a response change to the capture after it",
               smallest_margin);
    $display("BRIDGE CHECK COUNTS %0d captures judged, %0d response changes seen, %0d held changes judged, %s",
             captures, response_changes, held_changes, $sformatf("%0d failures", failures));
  end

endmodule

bind lre_apb_bridge lre_bridge_checks u_bridge_checks (
  .apb_clk            (apb_clk),
  .request            (request),
  .acknowledge        (acknowledge),
  .acknowledge_synced (acknowledge_sync),
  .request_stage1     (u_request_sync.sync_stage1),
  .request_synced     (request_sync),
  .response           ({response_error, response_data}),
  .held               ({held_address, held_write, held_write_data, held_strobe})
);
