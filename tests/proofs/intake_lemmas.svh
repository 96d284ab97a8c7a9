  // Lemmas on the intake's own registers
  // They hold the slot states to the pack, place and choice stages, so that k-induction
  // needs few frames. Each one is proved with the claims, and none is assumed.

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;

  logic [7:0][1:0] state;
  logic [3:0]      fill_pointer;
  logic [7:0]      filling;
  logic [3:0]      partition_filling;
  logic [3:0]      partition_rising;
  logic [2:0]      pack_slot;
  logic [10:0]     pack_position;
  logic [10:0]     pack_read_start;
  logic [31:0]     lemma;
  logic            lemmas;

  assign state = u_intake.slot_state;
  assign fill_pointer = u_intake.fill_pointer;
  assign pack_slot = u_intake.pack_slot;
  assign pack_position = u_intake.pack_position;
  assign pack_read_start = u_intake.pack_read_start;

  function automatic logic one_hot (input logic [7:0] bits);
    one_hot = (bits & (bits - 8'd1)) == 8'd0;
  endfunction

  always_comb begin
    for (int slot = 0; slot < 8; slot++)
      filling[slot] = state[slot] == SLOT_FILLING;
    for (int p = 0; p < 4; p++) begin
      partition_filling[p] = filling[2*p] | filling[2*p+1];
      partition_rising[p] = rising[2*p] | rising[2*p+1];
    end
  end

  always_comb begin
    lemma = '1;

    // Slot states against the pack stage
    for (int slot = 0; slot < 8; slot++) begin
      if (state[slot] == 2'd3)
        lemma[0] = 1'b0;
`ifdef INTAKE_NO_PLACE
      if (filling[slot] != (u_intake.pack_open && pack_slot == 3'(slot)))
        lemma[1] = 1'b0;
`else
      if (filling[slot] != ((u_intake.pack_open && pack_slot == 3'(slot)) || u_intake.close_write[slot]))
        lemma[1] = 1'b0;
      if (u_intake.open_write[slot]
          && !(u_intake.pack_open && u_intake.pack_fresh && pack_slot == 3'(slot)))
        lemma[2] = 1'b0;
`endif
    end
    lemma[3] = !u_intake.pack_closing || (u_intake.pack_open && !u_intake.pack_fresh);
    lemma[4] = !u_intake.pack_fresh || u_intake.pack_open;
`ifndef INTAKE_NO_PLACE
    lemma[5] = one_hot(u_intake.close_write) && one_hot(u_intake.open_write);
    lemma[6] = !u_intake.pack_open || u_intake.close_write == 8'd0;

    // Place stage
    lemma[7] = !u_intake.place_complete || (u_intake.pack_open && u_intake.place_slot == pack_slot);
    lemma[8] = !u_intake.place_close || u_intake.close_write[u_intake.place_slot];
`endif
    lemma[9] = !u_intake.store_write_valid || filling[u_intake.store_write_slot]
               || rising[u_intake.store_write_slot];

    // Slot choice
    lemma[10] = !u_intake.choice_valid || u_intake.choice_stale
                || (state[u_intake.choice_slot] == SLOT_FREE
                    && u_intake.choice_slot == {u_intake.choice_partition, fill_pointer[u_intake.choice_partition]});
`ifndef INTAKE_NO_PLACE
    lemma[11] = u_intake.available_held == (u_intake.candidates_held != 4'd0);
    for (int p = 0; p < 4; p++) begin
      if (!u_intake.slots_changed && u_intake.candidates_held[p] && state[{p[1:0], fill_pointer[p]}] != SLOT_FREE)
        lemma[12] = 1'b0;
    end
    lemma[13] = !u_intake.slots_changed || u_intake.choice_stale;
`endif

    // Fill pointers against the order of completion
    for (int p = 0; p < 4; p++) begin
      if (fill_pointer[p] != (next_slot[p] ^ partition_filling[p] ^ partition_rising[p]))
        lemma[14] = 1'b0;
      if (filling[2*p] && (next_slot[p] ^ partition_rising[p]))
        lemma[15] = 1'b0;
      if (filling[2*p+1] && !(next_slot[p] ^ partition_rising[p]))
        lemma[15] = 1'b0;
    end
    lemma[16] = one_hot(filling);

    // Write position and reference bounds
    lemma[17] = pack_position <= 11'd1024 && pack_read_start <= pack_position;
    lemma[18] = !u_intake.pack_reference_complete
                || ({1'b0, u_intake.pack_reference_start} < u_intake.pack_reference_end
                    && u_intake.pack_reference_end <= pack_read_start);
`ifdef INTAKE_ROOM
    lemma[19] = u_intake.pack_room == (pack_position >= 11'd1017 ? 3'(11'd1024 - pack_position) : 3'd7);
    lemma[20] = !u_intake.decode_valid || (u_intake.decode_count != 6'd0 && u_intake.decode_count <= 6'd32);
`else
`ifdef INTAKE_NEAR_END
    lemma[19] = u_intake.pack_near_end == (pack_position >= 11'd1020);
`endif
    lemma[20] = !u_intake.decode_valid || (u_intake.decode_groups != 3'd0 && u_intake.decode_groups <= 3'd4);
`endif
  end

  assign lemmas = &lemma;
