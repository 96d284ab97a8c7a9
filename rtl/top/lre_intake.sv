// Read intake
// Beats are captured in a plain register and queued two deep behind a registered
// tready, which also stays low between regions while no slot is free. The decode
// stage frames regions and reads, masks bases below the region's quality threshold
// and turns each beat into its run of 4-bit codes. The pack stage claims a free
// slot at a region's first beat, appends the codes to the current read after the
// codes still waiting in its partial group, rounds a read up to whole groups of
// eight codes only at its end, and fills in the slot's descriptor when the region
// closes. The place stage behind it moves the groups into a 256-bit word and writes
// each completed word to the read store.
module lre_intake (
  input  logic                clk,
  input  logic                port_reset_n,
  input  logic                scan_en,

  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic [255:0]        s_axis_tdata,
  input  logic [31:0]         s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic [2:0]          s_axis_tuser,
  input  logic [7:0]          s_axis_tid,

  input  logic                enable,
  input  logic [4:0]          kmer_length,
  input  logic [5:0]          quality_threshold,
  input  logic [7:0]          prune_count,
  input  logic [3:0]          partition_busy,

  output logic                store_write_valid,
  output logic [2:0]          store_write_slot,
  output logic [6:0]          store_write_word,
  output logic [255:0]        store_write_data,

  output logic [7:0]          slot_complete,
  output logic [7:0][7:0]     slot_tag,
  output logic [7:0][4:0]     slot_kmer_length,
  output logic [7:0][7:0]     slot_prune_count,
  output logic [7:0][9:0]     slot_reference_start,
  output logic [7:0][10:0]    slot_reference_end,
  output logic [7:0]          slot_reference_complete,
  output logic [7:0]          slot_truncated,
  output logic [7:0][10:0]    slot_end,
  input  logic [7:0]          slot_release,

  output logic [7:0]          slot_occupied,
  output logic                region_open,
  output logic                region_started
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;

  logic reset_n;
  logic gated_clk;
  logic gate_enable;

  always_ff @(posedge clk)
    reset_n <= port_reset_n;

  // Capture register
  // Every beat lands in a plain register with no logic in front of it, because the intake
  // pins leave little of the cycle. The queue behind it takes whatever decode doesn't.

  logic [318:0] incoming;
  logic [318:0] capture_beat;
  logic         capture_valid;
  logic         accept;

  // The settings are captured with every beat, so a region gets those in force when its first beat is accepted
  assign incoming = {quality_threshold, prune_count, kmer_length, s_axis_tid, s_axis_tuser, s_axis_tlast,
                     s_axis_tkeep, s_axis_tdata};
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    capture_beat <= incoming;
    capture_valid <= accept;
  end

  // Beat queue, head first
  // Decode takes the queue's head, or the captured beat straight away when the queue is
  // empty. With ready registered, a beat accepted now is followed by at most one more before
  // ready falls, so ready is kept only while the queue and that beat leave room for it.

  logic [318:0] head_beat;
  logic [318:0] tail_beat;
  logic         head_valid;
  logic         tail_valid;
  logic [318:0] source_beat;
  logic         source_valid;
  logic         queue_take;
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   queue_count_next;

  assign source_beat = head_valid ? head_beat : capture_beat;
  assign source_valid = head_valid | capture_valid;
  assign queue_push = capture_valid & ~(queue_take & ~head_valid);
  assign queue_pop = queue_take & head_valid;
  assign queue_count_next = {1'b0, head_valid} + {1'b0, tail_valid} + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (queue_pop && tail_valid)
      head_beat <= tail_beat;
    else if (queue_push && (queue_pop || !head_valid))
      head_beat <= capture_beat;
    if (queue_push && (queue_pop ? tail_valid : head_valid))
      tail_beat <= capture_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= queue_count_next != 2'd0;
      tail_valid <= queue_count_next == 2'd2;
    end
  end

  // port_room is worked out with the slot states below
  logic port_room;

  always_ff @(posedge clk) begin
    if (!port_reset_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= enable & port_room & (queue_count_next == 2'd0 | (queue_count_next == 2'd1 & ~accept));
  end

  // Clock gate for the decode and pack stages

  logic decode_valid;
  logic pack_closing;
  logic [7:0] place_in_beat;
  logic [7:0] close_write;
  logic choice_stale;

  assign gate_enable = ~port_reset_n | ~reset_n | source_valid | decode_valid | pack_closing | store_write_valid
                     | (|place_in_beat) | (|close_write) | choice_stale | (|slot_release);

  lre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode

  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic         head_last;
  logic [2:0]   head_user;
  logic [7:0]   head_id;
  logic [4:0]   head_kmer_length;
  logic [7:0]   head_prune_count;
  logic [5:0]   head_threshold;
  logic [32:0]  keep_run;
  logic         beat_start;
  logic         beat_forward;
  logic         beat_first_of_read;
  logic         beat_reference;
  logic         beat_read_end;
  logic [5:0]   beat_threshold;
  logic [127:0] beat_codes;
  logic [5:0]   beat_count;

  logic         frame_inside;
  logic         frame_in_read;
  logic         frame_reference_seen;
  logic         frame_reading_reference;
  logic [7:0]   region_tag;
  logic [4:0]   region_kmer_length;
  logic [7:0]   region_prune_count;
  logic [5:0]   region_threshold;

  logic         decode_load;
  logic [127:0] decode_codes;
  logic [5:0]   decode_count;
  logic         decode_start;
  logic         decode_read_end;
  logic         decode_region_end;
  logic         decode_reference;
  logic         pack_consume;

  assign {head_threshold, head_prune_count, head_kmer_length, head_id, head_user, head_last, head_keep, head_data}
    = source_beat;

  // Only the run of set keep bits from lane 0 carries bases
  always_comb begin
    logic [31:0] prefix;

    prefix = head_keep;
    for (int level = 0; level < 5; level++) begin
      for (int lane = 31; lane >= (1 << level); lane--)
        prefix[lane] = prefix[lane] & prefix[lane - (1 << level)];
    end
    keep_run = {1'b0, prefix};
  end

  assign beat_start = head_user[2];
  assign beat_forward = keep_run[0] & (beat_start | frame_inside);
  assign beat_first_of_read = beat_start | ~frame_in_read;
  assign beat_reference = beat_first_of_read ? head_user[0] & (beat_start | ~frame_reference_seen)
                                             : frame_reading_reference;
  assign beat_read_end = head_last | head_user[1];
  assign beat_threshold = beat_start ? head_threshold : region_threshold;

  // Base codes {end of read, mask, base}
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic [5:0] quality;
      logic       masked;
      logic       read_end;

      quality = head_data[8*lane+2 +: 6];
      masked = ~beat_reference & (quality < beat_threshold);
      read_end = beat_read_end & ~keep_run[lane+1];
      beat_codes[4*lane +: 4] = keep_run[lane] ? {read_end, masked, head_data[8*lane +: 2]} : 4'b0000;
    end
  end

  // Base count from the end of the keep run
  always_comb begin
    beat_count = 6'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (keep_run[lane] && !keep_run[lane+1])
        beat_count = beat_count | 6'(lane + 1);
    end
  end

  assign decode_load = ~decode_valid | pack_consume;
  assign queue_take = source_valid & decode_load;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
      frame_inside <= 1'b0;
      frame_in_read <= 1'b0;
      frame_reference_seen <= 1'b0;
      frame_reading_reference <= 1'b0;
    end else begin
      if (decode_load)
        decode_valid <= source_valid & beat_forward;
      if (queue_take && beat_forward) begin
        frame_inside <= ~head_user[1];
        frame_in_read <= ~beat_read_end;
        frame_reading_reference <= beat_reference;
        if (beat_start)
          frame_reference_seen <= head_user[0];
        else if (beat_first_of_read)
          frame_reference_seen <= frame_reference_seen | head_user[0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_take && beat_forward) begin
      decode_codes <= beat_codes;
      decode_count <= beat_count;
      decode_start <= beat_start;
      decode_read_end <= beat_read_end;
      decode_region_end <= head_user[1];
      decode_reference <= beat_reference;
    end
    if (queue_take && beat_forward && beat_start) begin
      region_tag <= head_id;
      region_kmer_length <= head_kmer_length;
      region_prune_count <= head_prune_count;
      region_threshold <= head_threshold;
    end
  end

  // Slot choice, two cycles behind the slot states
  // The candidates are registered before the round-robin pick, so a choice is stale for two
  // cycles after a slot is claimed or released.

  logic [7:0][1:0] slot_state;
  logic [3:0]      fill_pointer;
  logic [3:0]      partition_available;
  logic [3:0]      partition_empty;
  logic [3:0]      partition_idle;
  logic [3:0]      candidates;
  logic [3:0]      candidates_held;
  logic            available_held;
  logic [1:0]      last_partition;
  logic [1:0]      pick;
  logic            choice_valid;
  logic [1:0]      choice_partition;
  logic [2:0]      choice_slot;
  logic            slots_changed;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      partition_available[p] = slot_state[{p[1:0], fill_pointer[p]}] == SLOT_FREE;
      partition_empty[p] = (slot_state[2*p] == SLOT_FREE) & (slot_state[2*p+1] == SLOT_FREE);
      partition_idle[p] = partition_empty[p] & ~partition_busy[p];
    end
  end

  // Prefer an idle partition, then one with both slots free
  assign candidates = (|partition_idle) ? partition_idle
                    : (|partition_empty) ? partition_empty
                    : partition_available;

  always_comb begin
    logic found;

    found = 1'b0;
    pick = last_partition;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] index;

      index = last_partition + step[1:0];
      if (!found && candidates_held[index]) begin
        found = 1'b1;
        pick = index;
      end
    end
  end

  // Pack

  logic          pack_open;
  logic          pack_fresh;
  logic          pack_overflow;
  logic          pack_truncated;
  logic [2:0]    pack_slot;
  logic [10:0]   pack_position;
  logic [2:0]    pack_remainder;
  logic [2:0]    pack_room;
  logic [10:0]   pack_read_start;
  logic [9:0]    pack_reference_start;
  logic [10:0]   pack_reference_end;
  logic          pack_reference_complete;
  logic [255:0]  pack_word;
  logic [7:0][2:0] group_relative;
  logic [7:0]    open_write;
  logic          closed_whole;

  logic          operation_open;
  logic          operation_data;
  logic          operation_end;
  logic [2:0]    offset;
  logic [5:0]    code_total;
  logic [2:0]    full_groups;
  logic [2:0]    touched_groups;
  logic [2:0]    used_groups;
  logic          fits;
  logic          kept;
  logic          lost;
  logic          word_complete;
  logic [10:0]   new_position;
  logic [7:0]    in_beat;
  logic [7:0]    in_word;

  logic [159:0]    place_codes;
  logic [7:0][2:0] place_select;
  logic [7:0]      place_carry;
  logic [7:0]      place_in_word;
  logic            place_complete;
  logic            place_close;
  logic [6:0]      place_word;
  logic [2:0]      place_slot;
  logic [255:0]    complete_word;
  logic [255:0]    next_word;

  assign operation_end = pack_closing | (decode_valid & decode_start & pack_open & ~pack_fresh);
  assign operation_open = decode_valid & decode_start & ~pack_open & choice_valid & ~choice_stale;
  assign operation_data = decode_valid & pack_open & (~decode_start | pack_fresh) & ~pack_closing;
  assign pack_consume = operation_data;

  // Group counts of the beat
  // The codes of a read that don't fill a group wait in the group at the write position
  // (pack_remainder of them), and the next beat of the read is appended behind them. The
  // position moves past whole groups only, and past the partial group at the read's end.
  assign offset = pack_position[2:0];
  assign code_total = {3'd0, pack_remainder} + decode_count;
  assign full_groups = code_total[5:3];
  assign touched_groups = full_groups + {2'd0, code_total[2:0] != 3'd0};
  assign used_groups = decode_read_end ? touched_groups : full_groups;

  // pack_room holds the groups left in the slot, saturated at seven
  assign fits = used_groups <= pack_room;
  assign kept = operation_data & ~pack_overflow & fits;
  assign lost = operation_data & ~pack_overflow & ~fits;
  assign word_complete = kept & ({1'b0, offset} + {1'b0, used_groups} >= 4'd8);
  assign new_position = pack_position + {8'd0, used_groups};

  // Groups rotate to the write offset; the ones below it spill into the next word
  // Each group's distance from the offset is registered beside pack_position. Pack decides
  // which groups of the beat go where, and the place stage moves them into the word in the
  // next cycle, so that the wide selects there come from flops.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      in_beat[group] = kept & (group_relative[group] < touched_groups);
      in_word[group] = in_beat[group] & (group_relative[group] <= 3'(group));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      pack_open <= 1'b0;
      pack_fresh <= 1'b0;
      pack_closing <= 1'b0;
      pack_overflow <= 1'b0;
      pack_truncated <= 1'b0;
      pack_reference_complete <= 1'b0;
      pack_position <= '0;
      pack_remainder <= 3'd0;
      pack_room <= 3'd7;
      pack_read_start <= '0;
      for (int group = 0; group < 8; group++)
        group_relative[group] <= 3'(group);
    end else if (operation_open) begin
      pack_open <= 1'b1;
      pack_fresh <= 1'b1;
      pack_overflow <= 1'b0;
      pack_truncated <= 1'b0;
      pack_reference_complete <= 1'b0;
      pack_position <= '0;
      pack_remainder <= 3'd0;
      pack_room <= 3'd7;
      pack_read_start <= '0;
      for (int group = 0; group < 8; group++)
        group_relative[group] <= 3'(group);
    end else if (operation_end) begin
      pack_open <= 1'b0;
      pack_closing <= 1'b0;
    end else if (operation_data) begin
      pack_fresh <= 1'b0;
      pack_closing <= decode_region_end;
      if (lost) begin
        pack_overflow <= 1'b1;
        pack_truncated <= 1'b1;
      end
      if (kept) begin
        pack_position <= new_position;
        pack_remainder <= decode_read_end ? 3'd0 : code_total[2:0];
        pack_room <= new_position >= 11'd1017 ? 3'(11'd1024 - new_position) : 3'd7;
        for (int group = 0; group < 8; group++)
          group_relative[group] <= group_relative[group] - used_groups;
      end
      if (kept && decode_read_end) begin
        pack_read_start <= new_position;
        if (decode_reference)
          pack_reference_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (operation_open)
      pack_slot <= choice_slot;
    if (kept && decode_read_end && decode_reference) begin
      pack_reference_start <= pack_read_start[9:0];
      pack_reference_end <= new_position;
    end
  end

  // Place

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      place_in_beat <= 8'd0;
      place_in_word <= 8'd0;
      place_carry <= 8'd0;
      place_complete <= 1'b0;
      place_close <= 1'b0;
    end else begin
      place_in_beat <= in_beat;
      place_in_word <= in_word;
      for (int group = 0; group < 8; group++)
        place_carry[group] <= kept & (pack_remainder != 3'd0) & (group_relative[group] == 3'd0);
      place_complete <= word_complete;
      place_close <= operation_end & (offset != 3'd0);
    end
  end

  // The beat's codes move up behind the waiting ones here, so the place stage only
  // rotates whole groups. The shifted beat spans at most five groups.
  always_ff @(posedge gated_clk) begin
    place_codes <= {32'd0, decode_codes} << {pack_remainder, 2'b00};
    for (int group = 0; group < 8; group++)
      place_select[group] <= group_relative[group];
    place_word <= pack_position[9:3];
    place_slot <= pack_slot;
  end

  // The partial group keeps the codes already waiting in it, and the shift left its
  // lower codes clear for them
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic [31:0] rotated;

      // Selects 5 to 7 never place a group, so they reuse group 4
      rotated = place_select[group][2] ? place_codes[159:128] : place_codes[32*place_select[group][1:0] +: 32];
      if (place_carry[group])
        rotated = rotated | pack_word[32*group +: 32];
      complete_word[32*group +: 32] = place_in_word[group] ? rotated : pack_word[32*group +: 32];
      next_word[32*group +: 32] = place_in_beat[group] ? rotated : pack_word[32*group +: 32];
    end
  end

  always_ff @(posedge gated_clk)
    pack_word <= next_word;

  // Read store writes: completed words, then the partial word at the region's close
  // The write register loads in every cycle and is used only when store_write_valid follows.
  // A close is placed one cycle after the pack stage sees it, when the last beat is in
  // pack_word and no groups are placed, so complete_word then equals the partial word.
  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      store_write_valid <= 1'b0;
    else
      store_write_valid <= place_complete | place_close;
  end

  always_ff @(posedge gated_clk) begin
    store_write_slot <= place_slot;
    store_write_word <= place_word;
    store_write_data <= complete_word;
  end

  // Slot states and choice
  // A slot's descriptor fields are written one cycle after its region opens or closes, by
  // one-hot enables registered in that cycle, while the pack registers still hold the region.
  // A closing slot turns complete in the same cycle as its descriptor.

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      slot_state <= '0;
      fill_pointer <= '0;
      last_partition <= 2'd3;
      open_write <= 8'd0;
      close_write <= 8'd0;
      candidates_held <= 4'b1111;
      available_held <= 1'b1;
      choice_valid <= 1'b1;
      choice_partition <= 2'd0;
      choice_slot <= 3'd0;
      slots_changed <= 1'b0;
      choice_stale <= 1'b0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_release[slot])
          slot_state[slot] <= SLOT_FREE;
        if (close_write[slot])
          slot_state[slot] <= SLOT_COMPLETE;
        open_write[slot] <= operation_open & (choice_slot == 3'(slot));
        close_write[slot] <= operation_end & (pack_slot == 3'(slot));
      end
      if (operation_open) begin
        slot_state[choice_slot] <= SLOT_FILLING;
        fill_pointer[choice_partition] <= ~fill_pointer[choice_partition];
        last_partition <= choice_partition;
      end
      candidates_held <= candidates;
      available_held <= |partition_available;
      choice_valid <= available_held;
      choice_partition <= pick;
      choice_slot <= {pick, fill_pointer[pick]};
      slots_changed <= operation_open | (|slot_release);
      choice_stale <= operation_open | (|slot_release) | slots_changed;
    end
  end

  // Slot room at the port
  // Ready is registered, so it has to fall before a region's first beat shows. Between
  // regions the port waits for a slot that no accepted start has claimed yet. A start of
  // region inside an open region can't be foreseen and is taken without one, and ready then
  // stays low until a slot is released.

  logic       port_outside;
  logic [3:0] port_pending;
  logic [3:0] free_slots;
  logic [4:0] slot_spare;
  logic       spare_nonnegative;
  logic       spare_one;
  logic       spare_two;
  logic       start_accept;
  logic       forward_accept;
  logic       outside_next;
  logic       room_between;
  logic       room_inside;
  logic [3:0] pending_kept;
  logic [3:0] pending_added;

  always_comb begin
    free_slots = 4'd0;
    for (int slot = 0; slot < 8; slot++)
      free_slots = free_slots + {3'd0, slot_state[slot] == SLOT_FREE};
  end

  // Free slots less the starts accepted but not yet given a slot
  assign slot_spare = {1'b0, free_slots} - {1'b0, port_pending};
  assign spare_nonnegative = ~slot_spare[4];
  assign spare_one = spare_nonnegative & (slot_spare != 5'd0);
  assign spare_two = spare_nonnegative & (slot_spare[3:1] != 3'd0);

  assign start_accept = accept & s_axis_tkeep[0] & s_axis_tuser[2];
  assign forward_accept = accept & s_axis_tkeep[0] & (s_axis_tuser[2] | ~port_outside);
  assign outside_next = forward_accept ? s_axis_tuser[1] : port_outside;
  assign room_between = start_accept ? spare_two : spare_one;
  assign room_inside = start_accept ? spare_one : spare_nonnegative;
  assign port_room = outside_next ? room_between : room_inside;

  // Both counts are ready before the intake pins settle, which pick one late
  assign pending_kept = port_pending - {3'd0, operation_open};
  assign pending_added = port_pending + {3'd0, ~operation_open};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_outside <= 1'b1;
      port_pending <= 4'd0;
    end else begin
      port_outside <= outside_next;
      port_pending <= start_accept ? pending_added : pending_kept;
    end
  end

  // Descriptors

  always_ff @(posedge gated_clk) begin
    if (operation_end)
      closed_whole <= pack_closing;
    for (int slot = 0; slot < 8; slot++) begin
      if (open_write[slot]) begin
        slot_tag[slot] <= region_tag;
        slot_kmer_length[slot] <= region_kmer_length;
        slot_prune_count[slot] <= region_prune_count;
      end
      if (close_write[slot]) begin
        slot_end[slot] <= pack_read_start;
        slot_reference_start[slot] <= pack_reference_start;
        slot_reference_end[slot] <= pack_reference_end;
        slot_reference_complete[slot] <= pack_reference_complete;
        slot_truncated[slot] <= pack_truncated | ~closed_whole;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_complete[slot] = slot_state[slot] == SLOT_COMPLETE;
      slot_occupied[slot] = slot_state[slot] != SLOT_FREE;
    end
  end

  assign region_open = frame_inside | pack_open;
  assign region_started = operation_open;

endmodule
