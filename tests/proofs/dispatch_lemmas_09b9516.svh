  // Lemmas on the registers of the dispatcher as it was at commit 09b9516
  // The numbers follow the current dispatcher's lemmas, and those without a counterpart are left out.
  // They tie its state to the shadow model's, so that the proof needs few frames. Each one is
  // proved with the faults, and none is assumed.

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREPARE = 2'd1;
  localparam logic [1:0] STREAM = 2'd2;

  logic [1:0]  state;
  logic        own_turn;
  logic        last_shown;
  logic        popped_shown;
  logic        code_shown;
  logic [1:0]  entries;
  logic [1:0]  words;
  logic        head;
  logic        second;
  logic [1:0]  head_index;
  logic [1:0]  inflight_index;
  logic [63:0] lemma;
  logic        lemmas;

  assign state = u_dispatch.state;
  assign own_turn = u_dispatch.turn;
  assign head = u_dispatch.entry_read_pointer;
  assign second = ~head;
  assign last_shown = base_valid & base_last;
  assign code_shown = base_valid & ~header_next;
  assign popped_shown = code_shown & (queue_cursor[0] == queue_last[0]);
  assign entries = {1'b0, u_dispatch.entry_valid[0]} + {1'b0, u_dispatch.entry_valid[1]};
  assign words = entries + {1'b0, u_dispatch.inflight};
  assign head_index = {1'b0, popped_shown};
  assign inflight_index = head_index + entries;

  function automatic logic [255:0] stored (input logic [7:0] address);
    for (int group = 0; group < 8; group++)
      stored[32*group +: 32] = {1'b1, 20'd0, address, 3'(group)};
  endfunction

  function automatic logic entry_matches (input int entry, input logic [1:0] index, input logic shown);
    entry_matches = u_dispatch.entry_data[entry] == stored(queue_address[index])
                  && queue_address[index][7] == own_turn
                  && u_dispatch.entry_last[entry] == queue_last[index]
                  && u_dispatch.entry_final[entry] == queue_final[index]
                  && u_dispatch.entry_cursor[entry] == queue_cursor[index] + 3'(shown);
  endfunction

  always_comb begin
    lemma = '1;

    // Regions and slots
    lemma[0] = own_turn == (turn ^ last_shown);
    lemma[1] = state == IDLE || (pending[own_turn] && complete[own_turn]);
    lemma[2] = state != STREAM || (turn == own_turn && slot_reference_complete[own_turn] && !last_shown);
    lemma[3] = state != PREPARE || slot_reference_complete[own_turn];
    lemma[4] = state == STREAM || last_shown || (header_next && turn == own_turn);
    lemma[5] = !complete[0] || pending[0];
    lemma[6] = !complete[1] || pending[1];
    lemma[7] = complete[turn] || !pending[turn] || last_shown;
    lemma[8] = !pending[!turn] || complete[!turn];
    lemma[9] = !pending[!turn] || pending[turn];
    lemma[10] = open_turn == (turn ^ pending[turn] ^ pending[!turn] ^ (REFILL && refilled[turn]));
    lemma[11] = !last_shown || !complete[turn] || u_dispatch.slot_release[turn] || (REFILL && refilled[turn]);
    lemma[12] = (u_dispatch.slot_release & ~complete) == 2'b00;
    lemma[13] = u_dispatch.slot_release == 2'b00
                || (state == IDLE && u_dispatch.slot_release == {~own_turn, own_turn} && last_shown);
    lemma[14] = !slot_reference_complete[0] || ({1'b0, slot_reference_start[0]} < slot_reference_end[0]
                && slot_reference_end[0] <= slot_end[0] && slot_end[0] <= 11'd1024);
    lemma[15] = !slot_reference_complete[1] || ({1'b0, slot_reference_start[1]} < slot_reference_end[1]
                && slot_reference_end[1] <= slot_end[1] && slot_end[1] <= 11'd1024);
    lemma[16] = u_dispatch.reset_n || (complete == 2'b00 && pending == 2'b00);
    lemma[17] = u_dispatch.reset_n || (state == IDLE && !own_turn && u_dispatch.entry_valid == 2'b00
                                       && u_dispatch.allocated == 2'd0 && u_dispatch.slot_release == 2'b00
                                       && !base_valid && !u_dispatch.fetch_active
                                       && !u_dispatch.inflight);

    // Output register
    lemma[18] = !base_valid || ({base_last, base_data} == {expected_last, expected_data} && pending[turn]);
    lemma[19] = !code_shown || (queue_count != 3'd0 && queue_address[0][7] == turn);
    lemma[20] = !held || (base_valid && {base_last, base_data} == held_beat);
    lemma[21] = state == STREAM || !base_valid || base_last;
    lemma[22] = state != STREAM || !header_next || base_valid;

    // Prefetch queue against the shadow queue
    lemma[23] = queue_count == {1'b0, words} + {2'd0, popped_shown};
    lemma[24] = queue_count <= 3'd3;
    lemma[25] = u_dispatch.allocated == words;
    lemma[26] = u_dispatch.allocated != 2'd3;
    lemma[30] = !u_dispatch.entry_valid[second] || u_dispatch.entry_valid[head];
    lemma[31] = u_dispatch.entry_write_pointer
                == (head ^ (u_dispatch.entry_valid[head] & ~u_dispatch.entry_valid[second]));
    lemma[32] = !code_shown || popped_shown || u_dispatch.entry_valid[head];
    lemma[33] = !u_dispatch.entry_valid[head]
                || entry_matches(int'(head), head_index, code_shown & ~popped_shown);
    lemma[34] = !u_dispatch.entry_valid[second] || entry_matches(int'(second), head_index + 2'd1, 1'b0);
    lemma[35] = !u_dispatch.inflight
                || (read_data[0] == stored(queue_address[inflight_index])
                    && queue_address[inflight_index][7] == own_turn
                    && u_dispatch.inflight_first == queue_cursor[inflight_index]
                    && u_dispatch.inflight_last == queue_last[inflight_index]
                    && u_dispatch.inflight_final == queue_final[inflight_index]);
    lemma[36] = !(u_dispatch.entry_valid[head] && u_dispatch.entry_final[head])
                || (!u_dispatch.entry_valid[second] && !u_dispatch.inflight);
    lemma[37] = !(u_dispatch.entry_valid[second] && u_dispatch.entry_final[second]) || !u_dispatch.inflight;

    // Fetch position against the expected reads
    lemma[38] = !u_dispatch.fetch_active
                || ((state == PREPARE || state == STREAM) && fetch_turn == own_turn && fetch_owed
                    && u_dispatch.fetch_group == {word, word_first_group}
                    && u_dispatch.fetch_last == phase_last
                    && u_dispatch.others_pending == (phase == REFERENCE && before_present)
                    && u_dispatch.tail_pending == (phase != AFTER && after_present)
                    && u_dispatch.others_last == slot_reference_start[own_turn] - 10'd1
                    && u_dispatch.tail_first == slot_reference_end[own_turn][9:0]
                    && u_dispatch.tail_last == 10'(slot_end[own_turn] - 11'd1));
    lemma[39] = !(state == PREPARE || state == STREAM) || u_dispatch.fetch_active || fetched[own_turn];
    lemma[40] = !(state == PREPARE || state == STREAM) || u_dispatch.fetch_active
                || (u_dispatch.entry_valid[0] && u_dispatch.entry_final[0])
                || (u_dispatch.entry_valid[1] && u_dispatch.entry_final[1])
                || (u_dispatch.inflight && u_dispatch.inflight_final);
    lemma[41] = state != IDLE
                || (!u_dispatch.fetch_active && !fetch_started && u_dispatch.entry_valid == 2'b00
                    && !u_dispatch.inflight
                    && (!pending[own_turn] || !fetched[own_turn] || !slot_reference_complete[own_turn]));
    lemma[42] = state != 2'd3;
    lemma[44] = !fetch_started || (fetch_owed && fetch_turn == own_turn && (state == PREPARE || state == STREAM));
    lemma[45] = !fetch_started || (phase_first[9:3] <= fetch_word && fetch_word <= phase_last[9:3]);
    lemma[46] = !fetch_started || ((fetch_phase != BEFORE || before_present)
                                   && (fetch_phase != AFTER || after_present) && fetch_phase != 2'd3);
    lemma[47] = !last_shown || fetched[turn] || !slot_reference_complete[turn];
    lemma[48] = last_shown || !pending[!own_turn] || !fetched[!own_turn];
    lemma[49] = !(u_dispatch.entry_valid[0] && u_dispatch.entry_final[0])
                || (!u_dispatch.fetch_active && fetched[own_turn]);
    lemma[50] = !(u_dispatch.entry_valid[1] && u_dispatch.entry_final[1])
                || (!u_dispatch.fetch_active && fetched[own_turn]);
    lemma[51] = !(u_dispatch.inflight && u_dispatch.inflight_final)
                || (!u_dispatch.fetch_active && fetched[own_turn]);

    // Refills
    // A slot is refilled only while the last beat of its region waits and the other slot holds
    // the next region. The shadow keeps the waiting region's descriptor until that beat is taken,
    // and in every other complete slot it equals the one that the dispatcher sees.
    if (REFILL) begin
      lemma[54] = !refilled[!turn];
      lemma[55] = !refilled[turn] || (last_shown && complete[turn] && pending[turn] && pending[!turn]
                                      && complete[!turn] && state != STREAM && u_dispatch.slot_release == 2'b00);
      for (int slot = 0; slot < 2; slot++) begin
        lemma[56 + slot] = !complete[slot] || refilled[slot]
                           || (slot_tag[slot] == dispatch_tag[slot]
                               && slot_kmer_length[slot] == dispatch_kmer_length[slot]
                               && slot_prune_count[slot] == dispatch_prune_count[slot]
                               && slot_reference_start[slot] == dispatch_reference_start[slot]
                               && slot_reference_end[slot] == dispatch_reference_end[slot]
                               && slot_reference_complete[slot] == dispatch_reference_complete[slot]
                               && slot_truncated[slot] == dispatch_truncated[slot]
                               && slot_end[slot] == dispatch_end[slot]);
        lemma[58 + slot] = !dispatch_reference_complete[slot]
                           || ({1'b0, dispatch_reference_start[slot]} < dispatch_reference_end[slot]
                               && dispatch_reference_end[slot] <= dispatch_end[slot]
                               && dispatch_end[slot] <= 11'd1024);
      end
    end
  end

  // Before the reset ends the shadow model is idle, and the dispatcher is held in reset
  logic idle_model;

  assign idle_model = complete == 2'b00 && pending == 2'b00 && fetched == 2'b00 && turn == 1'b0 && !open_turn
                      && !fetch_started && header_next && queue_count == 3'd0 && !held && !faults;
  assign lemmas = port_reset_n ? &lemma : idle_model && (reset_count != 2'd2 || !u_dispatch.reset_n);
