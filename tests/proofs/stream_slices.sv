// Proof harness for the register slices between a dispatcher and its partition
// The source offers beats by the stream rules, each carrying its sequence number in every bit
// lane, and the sink takes them at random. Every beat must come out once, in order and intact.
module stream_slices #(
  parameter int SLICES = 4,
  parameter int PROGRESS = SLICES + 2
) (
  input  logic clk,
  input  logic offer,
  input  logic m_ready
);

  // Reset for the first three edges, and one edge later in the band as lre_top does it
  logic [1:0] reset_count = 2'd0;
  logic       core_reset_n;
  logic       band_reset_n = 1'b0;
  logic       band_running = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3)
      reset_count <= reset_count + 2'd1;
    band_reset_n <= core_reset_n;
    band_running <= band_reset_n;
  end

  assign core_reset_n = reset_count == 2'd3;

  // Source: a beat stays offered until it is taken
  logic        source_valid = 1'b0;
  logic [3:0]  sent = 4'd0;
  logic [3:0]  taken = 4'd0;

  function automatic logic [32:0] beat (input logic [3:0] number);
    beat = {number[0], {8{number}}};
  endfunction

  // Slice chain, slice 0 next to the dispatcher

  logic [SLICES:0]       valid;
  logic [SLICES:0]       ready;
  logic [SLICES:0][32:0] data;
  logic [SLICES-1:0]     slice_reset_n;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign slice_reset_n[slice] = slice == 0 ? core_reset_n : band_reset_n;

    lre_stream_slice #(.WIDTH(33)) u_slice (
      .clk     (clk),
      .reset_n (slice_reset_n[slice]),
      .s_valid (valid[slice]),
      .s_ready (ready[slice]),
      .s_data  (data[slice]),
      .m_valid (valid[slice+1]),
      .m_ready (ready[slice+1]),
      .m_data  (data[slice+1])
    );
  end

  assign valid[0] = source_valid;
  assign data[0] = beat(sent);
  assign ready[SLICES] = m_ready;

  logic accept;
  logic transfer;

  assign accept = core_reset_n & valid[0] & ready[0];
  assign transfer = core_reset_n & valid[SLICES] & m_ready;

  always_ff @(posedge clk) begin
    if (core_reset_n)
      source_valid <= (source_valid & ~ready[0]) | offer;
    if (accept)
      sent <= sent + 4'd1;
    if (transfer)
      taken <= taken + 4'd1;
  end

  // Checks

  logic beat_wrong = 1'b0;
  logic held_changed = 1'b0;
  logic held = 1'b0;
  logic [32:0] held_beat;
  logic [PROGRESS-1:0] history = '0;
  logic stalled;

  // With the sink ready, a beat waiting anywhere in the chain or at the source must come out
  assign stalled = core_reset_n & m_ready & ~transfer & (source_valid | sent != taken);

  always_ff @(posedge clk) begin
    if (transfer && data[SLICES] != beat(taken))
      beat_wrong <= 1'b1;
    held <= core_reset_n & valid[SLICES] & ~m_ready;
    held_beat <= data[SLICES];
    if (held && (!valid[SLICES] || data[SLICES] != held_beat))
      held_changed <= 1'b1;
    history <= {history[PROGRESS-2:0], stalled};
  end

  // Lemmas on the slices' own registers
  // Beats are numbered from the output end: slice SLICES-1's main register holds the oldest.
  // Each one is proved with the checks, and none is assumed.

  logic [SLICES:0][3:0] ahead;
  logic [SLICES-1:0]    slice_lemma;
  logic                 idle_chain;
  logic                 lemmas;

  assign ahead[SLICES] = 4'd0;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_lemma
    logic        main_valid;
    logic        skid_valid;
    logic [32:0] main_data;
    logic [32:0] skid_data;

    assign main_valid = g_slice[slice].u_slice.main_valid;
    assign skid_valid = g_slice[slice].u_slice.skid_valid;
    assign main_data = g_slice[slice].u_slice.main_data;
    assign skid_data = g_slice[slice].u_slice.skid_data;
    assign ahead[slice] = ahead[slice+1] + {3'd0, main_valid} + {3'd0, skid_valid};
    // A slice's ready follows its skid register from the first edge after its reset
    assign slice_lemma[slice] = (!skid_valid || main_valid)
                                && (!(slice == 0 ? band_reset_n : band_running) || ready[slice] == !skid_valid)
                                && (!main_valid || main_data == beat(taken + ahead[slice+1]))
                                && (!skid_valid || skid_data == beat(taken + ahead[slice+1] + 4'd1));
  end

  always_comb begin
    idle_chain = 1'b1;
    for (int slice = 0; slice <= SLICES; slice++) begin
      if (valid[slice] && slice > 0)
        idle_chain = 1'b0;
      if (ready[slice] && slice < SLICES)
        idle_chain = 1'b0;
    end
  end

  assign lemmas = !core_reset_n ? (!source_valid && sent == 4'd0 && taken == 4'd0 && !held && history == '0
                                   && !band_reset_n && !band_running && (reset_count != 2'd2 || idle_chain))
                : (&slice_lemma) && sent - taken == ahead[0] && (band_reset_n || (idle_chain && !band_running))
                  && (!band_running || band_reset_n) && (!held || (valid[SLICES] && data[SLICES] == held_beat));

  always_comb
    assert (!beat_wrong && !held_changed && !(&history) && lemmas);

endmodule
