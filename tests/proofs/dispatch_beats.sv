// Proof harness for one dispatcher and its read-store bank
// The intake is replaced by free slot descriptors and free writes, and the SRAM by a word that
// is a function of its address, so that every code beat names the slot, word and group it came
// from. A shadow model of the region order checks each granted read and each beat taken.

// Every group of a word holds its address and group number. Bit 31 is set, so that a register
// that was never loaded can't pass for group 0 of word 0.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      for (int group = 0; group < 8; group++)
        rd_out[32*group +: 32] <= {1'b1, 20'd0, addr_in, 3'(group)};
    end
  end

endmodule

module dispatch_beats #(
  parameter int PROGRESS = 0,
  parameter bit REFILL = 1'b0
) (
  input  logic             clk,

  input  logic             write_valid,
  input  logic [2:0]       write_slot,
  input  logic [6:0]       write_word,
  input  logic [255:0]     write_data,
  input  logic             base_ready,

  input  logic [1:0]       offer,
  input  logic [1:0][7:0]  offer_tag,
  input  logic [1:0][4:0]  offer_kmer_length,
  input  logic [1:0][7:0]  offer_prune_count,
  input  logic [1:0][9:0]  offer_reference_start,
  input  logic [1:0][10:0] offer_reference_end,
  input  logic [1:0]       offer_reference_complete,
  input  logic [1:0]       offer_truncated,
  input  logic [1:0][10:0] offer_end
);

  // Reset for the first three edges, then never again
  logic [1:0] reset_count = 2'd0;
  logic       port_reset_n;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3)
      reset_count <= reset_count + 2'd1;
  end

  assign port_reset_n = reset_count == 2'd3;

  // Descriptors as the intake leaves them: a whole reference lies inside the region
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (offer_reference_complete[slot]) begin
        assume ({1'b0, offer_reference_start[slot]} < offer_reference_end[slot]);
        assume (offer_reference_end[slot] <= offer_end[slot]);
        assume (offer_end[slot] <= 11'd1024);
      end
    end
  end

  // Slots of the dispatcher under test (slots 0 and 1 of bank 0)
  // A slot turns complete at any time once the previous region in it has been taken whole at
  // the output, and its descriptor holds from then until that region's last beat is taken. The
  // intake may refill a slot while the last beat of its previous region still waits in the
  // output register. REFILL lets a slot turn complete again from the cycle after its release,
  // and the lemmas cover both cases.

  logic [1:0]       complete = 2'b00;
  logic [1:0]       pending = 2'b00;
  logic [1:0][7:0]  slot_tag;
  logic [1:0][4:0]  slot_kmer_length;
  logic [1:0][7:0]  slot_prune_count;
  logic [1:0][9:0]  slot_reference_start;
  logic [1:0][10:0] slot_reference_end;
  logic [1:0]       slot_reference_complete;
  logic [1:0]       slot_truncated;
  logic [1:0][10:0] slot_end;
  logic [1:0]       slot_release;
  logic [1:0]       opening;
  logic             open_turn = 1'b0;
  logic [1:0]       refilled = 2'b00;
  logic [1:0]       slot_done;
  logic [1:0][7:0]  dispatch_tag;
  logic [1:0][4:0]  dispatch_kmer_length;
  logic [1:0][7:0]  dispatch_prune_count;
  logic [1:0][9:0]  dispatch_reference_start;
  logic [1:0][10:0] dispatch_reference_end;
  logic [1:0]       dispatch_reference_complete;
  logic [1:0]       dispatch_truncated;
  logic [1:0][10:0] dispatch_end;

  // The intake fills the two slots of a partition in turn, as the dispatcher takes them
  assign opening = offer & ~complete & (REFILL ? ~refilled : ~pending) & ~slot_release & {2{port_reset_n}}
                 & {open_turn, ~open_turn};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_release[slot])
        complete[slot] <= 1'b0;
      else if (opening[slot])
        complete[slot] <= 1'b1;
      if (REFILL && pending[slot] && !slot_done[slot]) begin
      end else if (REFILL && complete[slot]) begin
        slot_tag[slot] <= dispatch_tag[slot];
        slot_kmer_length[slot] <= dispatch_kmer_length[slot];
        slot_prune_count[slot] <= dispatch_prune_count[slot];
        slot_reference_start[slot] <= dispatch_reference_start[slot];
        slot_reference_end[slot] <= dispatch_reference_end[slot];
        slot_reference_complete[slot] <= dispatch_reference_complete[slot];
        slot_truncated[slot] <= dispatch_truncated[slot];
        slot_end[slot] <= dispatch_end[slot];
      end else if (!complete[slot] && (REFILL || !pending[slot])) begin
        slot_tag[slot] <= offer_tag[slot];
        slot_kmer_length[slot] <= offer_kmer_length[slot];
        slot_prune_count[slot] <= offer_prune_count[slot];
        slot_reference_start[slot] <= offer_reference_start[slot];
        slot_reference_end[slot] <= offer_reference_end[slot];
        slot_reference_complete[slot] <= offer_reference_complete[slot];
        slot_truncated[slot] <= offer_truncated[slot];
        slot_end[slot] <= offer_end[slot];
      end
    end
  end

  // What the dispatcher sees of each slot
  // With refills the descriptors follow the intake's rule, held only while the slot is
  // complete, and the shadow copies above keep each region's own until its last beat is taken.

  if (REFILL) begin : g_refill
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!complete[slot]) begin
          dispatch_tag[slot] <= offer_tag[slot];
          dispatch_kmer_length[slot] <= offer_kmer_length[slot];
          dispatch_prune_count[slot] <= offer_prune_count[slot];
          dispatch_reference_start[slot] <= offer_reference_start[slot];
          dispatch_reference_end[slot] <= offer_reference_end[slot];
          dispatch_reference_complete[slot] <= offer_reference_complete[slot];
          dispatch_truncated[slot] <= offer_truncated[slot];
          dispatch_end[slot] <= offer_end[slot];
        end
      end
    end
  end else begin : g_no_refill
    assign dispatch_tag = slot_tag;
    assign dispatch_kmer_length = slot_kmer_length;
    assign dispatch_prune_count = slot_prune_count;
    assign dispatch_reference_start = slot_reference_start;
    assign dispatch_reference_end = slot_reference_end;
    assign dispatch_reference_complete = slot_reference_complete;
    assign dispatch_truncated = slot_truncated;
    assign dispatch_end = slot_end;
  end

  // Read store and dispatcher

  logic [3:0]        read_request;
  logic [3:0][7:0]   read_address;
  logic [3:0]        read_grant;
  logic [3:0][255:0] read_data;
  logic              base_valid;
  logic [31:0]       base_data;
  logic              base_last;
  logic              region_sent;

  lre_read_store u_read_store (
    .clk          (clk),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data)
  );

  assign read_request[3:1] = 3'd0;
  assign read_address[3:1] = '0;

  lre_dispatch u_dispatch (
    .clk                     (clk),
    .port_reset_n            (port_reset_n),
    .scan_en                 (1'b0),
    .slot_complete           (complete),
    .slot_tag                (dispatch_tag),
    .slot_kmer_length        (dispatch_kmer_length),
    .slot_prune_count        (dispatch_prune_count),
    .slot_reference_start    (dispatch_reference_start),
    .slot_reference_end      (dispatch_reference_end),
    .slot_reference_complete (dispatch_reference_complete),
    .slot_truncated          (dispatch_truncated),
    .slot_end                (dispatch_end),
    .slot_release            (slot_release),
    .read_request            (read_request[0]),
    .read_address            (read_address[0]),
    .read_grant              (read_grant[0]),
    .read_data               (read_data[0]),
    .base_valid              (base_valid),
    .base_ready              (base_ready),
    .base_data               (base_data),
    .base_last               (base_last),
    .region_sent             (region_sent)
  );

  // Regions in flight
  // turn is the region whose beats are being taken at the output. The words being read belong
  // to that region until all of them have been read, and then to the next one.

  logic        turn = 1'b0;
  logic [1:0]  fetched = 2'b00;
  logic        fetch_turn;

  assign fetch_turn = turn ^ (pending[turn] & (fetched[turn] | ~slot_reference_complete[turn]));

  // Expected reads
  // The reference goes first, then the groups before it, then those after it up to the
  // region's end, and empty phases are skipped. Every granted read must fetch the next word of
  // that order, and the word goes into a shadow queue with the groups that it contributes.

  localparam logic [1:0] REFERENCE = 2'd0;
  localparam logic [1:0] BEFORE = 2'd1;
  localparam logic [1:0] AFTER = 2'd2;

  logic        fetch_started = 1'b0;
  logic [1:0]  fetch_phase;
  logic [6:0]  fetch_word;
  logic [1:0]  phase;
  logic [9:0]  phase_first;
  logic [9:0]  phase_last;
  logic        before_present;
  logic        after_present;
  logic        fetch_owed;
  logic [6:0]  word;
  logic        word_last;
  logic        word_final;
  logic [2:0]  word_first_group;
  logic [2:0]  word_last_group;
  logic        granted;

  assign before_present = slot_reference_start[fetch_turn] != 10'd0;
  assign after_present = slot_end[fetch_turn] != slot_reference_end[fetch_turn];
  assign fetch_owed = pending[fetch_turn] & ~fetched[fetch_turn] & slot_reference_complete[fetch_turn];
  assign phase = fetch_started ? fetch_phase : REFERENCE;

  always_comb begin
    case (phase)
      REFERENCE: begin
        phase_first = slot_reference_start[fetch_turn];
        phase_last = 10'(slot_reference_end[fetch_turn] - 11'd1);
      end
      BEFORE: begin
        phase_first = 10'd0;
        phase_last = slot_reference_start[fetch_turn] - 10'd1;
      end
      default: begin
        phase_first = slot_reference_end[fetch_turn][9:0];
        phase_last = 10'(slot_end[fetch_turn] - 11'd1);
      end
    endcase
  end

  assign word = fetch_started ? fetch_word : phase_first[9:3];
  assign word_last = word == phase_last[9:3];
  assign word_final = word_last & (phase == AFTER | (phase == BEFORE & ~after_present)
                                   | (phase == REFERENCE & ~before_present & ~after_present));
  assign word_first_group = word == phase_first[9:3] ? phase_first[2:0] : 3'd0;
  assign word_last_group = word_last ? phase_last[2:0] : 3'd7;
  assign granted = port_reset_n & read_request[0] & read_grant[0];

  // Shadow queue, head first: the word address, the next group to send, its last group, and
  // whether it ends the region

  localparam int QUEUE = 4;

  logic [2:0]  queue_count = 3'd0;
  logic [7:0]  queue_address [QUEUE];
  logic [2:0]  queue_cursor [QUEUE];
  logic [2:0]  queue_last [QUEUE];
  logic        queue_final [QUEUE];

  // Expected beat

  logic        header_next = 1'b1;
  logic [31:0] header;
  logic [31:0] expected_data;
  logic        expected_last;
  logic        transfer;
  logic        pop;

  assign header = {9'd0, slot_truncated[turn], slot_reference_complete[turn], slot_prune_count[turn],
                   slot_kmer_length[turn], slot_tag[turn]};
  assign expected_data = header_next ? header : {1'b1, 20'd0, queue_address[0], queue_cursor[0]};
  assign expected_last = header_next ? ~slot_reference_complete[turn]
                                     : queue_final[0] & (queue_cursor[0] == queue_last[0]);
  assign transfer = port_reset_n & base_valid & base_ready;
  assign pop = transfer & ~header_next & (queue_cursor[0] == queue_last[0]);
  assign slot_done = {2{transfer & expected_last}} & {turn, ~turn};

  // Shadow model and sticky faults

  logic read_unexpected = 1'b0;
  logic beat_unowed = 1'b0;
  logic beat_wrong = 1'b0;
  logic held_changed = 1'b0;
  logic read_outside = 1'b0;
  logic release_outside = 1'b0;
  logic refill_released = 1'b0;
  logic held = 1'b0;
  logic [32:0] held_beat;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (opening[slot] && REFILL && pending[slot]) begin
        refilled[slot] <= 1'b1;
      end else if (opening[slot]) begin
        pending[slot] <= 1'b1;
        fetched[slot] <= 1'b0;
      end
    end
    if (opening != 2'b00)
      open_turn <= ~open_turn;

    // Fetch side
    if (granted) begin
      if (!fetch_owed || read_address[0] != {fetch_turn, word} || queue_count == 3'(QUEUE))
        read_unexpected <= 1'b1;
      if (word_final) begin
        fetched[fetch_turn] <= 1'b1;
        fetch_started <= 1'b0;
      end else if (!word_last) begin
        fetch_started <= 1'b1;
        fetch_phase <= phase;
        fetch_word <= word + 7'd1;
      end else begin
        fetch_started <= 1'b1;
        if (phase == REFERENCE && before_present) begin
          fetch_phase <= BEFORE;
          fetch_word <= 7'd0;
        end else begin
          fetch_phase <= AFTER;
          fetch_word <= slot_reference_end[fetch_turn][9:3];
        end
      end
    end

    // Output side
    if (transfer) begin
      if (!pending[turn] || (!header_next && (queue_count == 3'd0 || queue_address[0][7] != turn)))
        beat_unowed <= 1'b1;
      if (base_data != expected_data || base_last != expected_last)
        beat_wrong <= 1'b1;
      if (expected_last && REFILL && (refilled[turn] || (opening[turn] && pending[turn]))) begin
        fetched[turn] <= 1'b0;
        refilled[turn] <= 1'b0;
        turn <= ~turn;
        header_next <= 1'b1;
      end else if (expected_last) begin
        pending[turn] <= 1'b0;
        turn <= ~turn;
        header_next <= 1'b1;
      end else begin
        header_next <= 1'b0;
      end
      if (!header_next)
        queue_cursor[0] <= queue_cursor[0] + 3'd1;
    end

    // A pop shifts every entry down, and a push lands behind the last one
    if (pop) begin
      for (int entry = 0; entry < QUEUE - 1; entry++) begin
        queue_address[entry] <= queue_address[entry + 1];
        queue_cursor[entry] <= queue_cursor[entry + 1];
        queue_last[entry] <= queue_last[entry + 1];
        queue_final[entry] <= queue_final[entry + 1];
      end
    end
    if (granted) begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (entry == int'(queue_count) - int'(pop)) begin
          queue_address[entry] <= {fetch_turn, word};
          queue_cursor[entry] <= word_first_group;
          queue_last[entry] <= word_last_group;
          queue_final[entry] <= word_final;
        end
      end
    end
    queue_count <= queue_count + {2'd0, granted} - {2'd0, pop};

    // A beat offered must stay until it is taken
    held <= port_reset_n & base_valid & ~base_ready;
    held_beat <= {base_last, base_data};
    if (held && (!base_valid || {base_last, base_data} != held_beat))
      held_changed <= 1'b1;

    // Words are read only from a complete slot, which is released only while complete
    if (granted && !complete[read_address[0][7]])
      read_outside <= 1'b1;
    if (port_reset_n && (slot_release & ~complete) != 2'b00)
      release_outside <= 1'b1;

    // A refilled slot can't be released before the region ahead of it has gone
    if ((refilled & ~complete) != 2'b00)
      refill_released <= 1'b1;
  end

  logic faults;

  assign faults = read_unexpected | beat_unowed | beat_wrong | held_changed | read_outside | release_outside
                | refill_released;

  // Progress: with a region owed, ready high and no write to the bank, a beat is taken within
  // PROGRESS cycles
  logic stalled;
  logic stuck;

  assign stalled = port_reset_n & pending[turn] & base_ready & read_grant[0] & ~transfer;

  if (PROGRESS > 0) begin : g_progress
    logic [PROGRESS-1:0] history = '0;

    // The clock toggles at every step, so that the cycles counted all lie inside the proof's window
    clock_toggle u_clock_toggle (.clk(clk));

    always_ff @(posedge clk)
      history <= {history[PROGRESS-2:0], stalled};

    assign stuck = &history;
  end else begin : g_no_progress
    assign stuck = 1'b0;
  end

`include "dispatch_lemmas.svh"

  always_comb
    assert (!faults && lemmas && !stuck);

  // Cases that must be reachable: a refused read of the reference's last word, a region with
  // groups before and after its reference, and a region without a reference
  logic boundary_refused = 1'b0;
  logic region_done;

  assign region_done = transfer & expected_last;

  always_ff @(posedge clk) begin
    if (port_reset_n && read_request[0] && !read_grant[0] && fetch_owed && phase == REFERENCE && word_last)
      boundary_refused <= 1'b1;
    else if (region_done)
      boundary_refused <= 1'b0;
  end

  always_comb begin
    cover (region_done && !faults && boundary_refused);
    cover (region_done && !faults && !header_next && slot_reference_start[turn] != 10'd0
           && slot_end[turn] != slot_reference_end[turn]);
    cover (region_done && !faults && header_next);
  end

  // With refills: the region ahead of a refill taken whole, and the refilled region after it
  logic after_refill = 1'b0;

  always_ff @(posedge clk) begin
    if ((slot_done & refilled) != 2'b00)
      after_refill <= 1'b1;
  end

  if (REFILL) begin : g_refill_cover
    always_comb begin
      cover (region_done && !faults && (refilled & {turn, ~turn}) != 2'b00);
      cover (region_done && !faults && after_refill && !header_next);
    end
  end

endmodule
