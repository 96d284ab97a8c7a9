// Partition base receiver
// A port register with a skid register behind a registered ready takes the region header
// and the code beats, and one window holds the last 31 bases before the beat in the port.
// The k-mers of a region leave in stream order, LANES a cycle, and the n-th one goes to lane
// n mod LANES. Once at most LOOKAHEAD of them are left after this cycle's group, the port
// takes the next beat and the rest move as whole keys into a carry register, from which the
// next group starts, so a group can hold the end of one beat and the start of the next.
module lre_base_rx #(
  parameter int LANES = 4
) (
  input  logic                   core_clk,
  input  logic                   port_reset_n,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   base_valid,
  output logic                   base_ready,
  input  logic [31:0]            base_data,
  input  logic                   base_last,

  input  logic                   start_allowed,
  output logic                   header_taken,
  output logic [7:0]             region_tag,
  output logic [4:0]             region_k,
  output logic [7:0]             region_prune,
  output logic                   region_reference_present,
  output logic                   region_truncated,

  output logic [LANES-1:0]       kmer_valid,
  output logic [LANES-1:0][61:0] kmer_key,
  output logic [LANES-1:0][1:0]  kmer_pred_base,
  output logic [LANES-1:0]       kmer_has_pred,
  output logic [LANES-1:0]       kmer_is_ref,
  input  logic [LANES-1:0]       lane_stall,

  output logic [61:0]            source_key,
  output logic [61:0]            sink_key,
  output logic                   reference_has_kmer,
  output logic [31:0]            insertions,
  output logic                   region_input_done,

  // Taps for the partition's latency assertions; synthesis drops them
  output logic                   check_beat_accepted,
  output logic                   check_beat_take,
  output logic                   check_stall,
  output logic [LANES-1:0]       check_carry_valid,
  output logic [2:0]             check_next_lane
);

  // Look-ahead depth
  // A beat taken behind LOOKAHEAD carried k-mers issues its eight in at most three groups only
  // while LOOKAHEAD + 8 <= 3 x LANES, which keeps its last count write in cycle 11. The depth
  // is therefore LANES at four and five lanes, one at three and none at two.
  localparam int LOOKAHEAD = (3 * LANES - 8 < 0) ? 0 : ((3 * LANES - 8 < LANES) ? 3 * LANES - 8 : LANES);
  localparam int CARRY = (LOOKAHEAD > 0) ? LOOKAHEAD : 1;
  localparam int SLOTS = LANES + LOOKAHEAD;
  localparam int SPAN = 78 + 2 * LOOKAHEAD;
  localparam int COUNT_WIDTH = $clog2(LANES + 1);
  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  // Port and skid registers
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_last;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        transfer;
  logic        port_free;

  // Region state
  logic        expect_header;
  logic        issue_enabled;
  logic        in_reference;
  logic        header_only;
  logic        region_end_seen;

  // Window state
  logic [61:0] window;
  logic [5:0]  bases_needed;
  logic [3:0]  slot_shift;
  logic        first_group;
  logic        run_continues;
  logic [LANE_WIDTH-1:0] next_lane;

  // Carry register
  logic [CARRY-1:0]       carry_valid;
  logic [CARRY-1:0][61:0] carry_key;
  logic [CARRY-1:0][1:0]  carry_pred_base;
  logic [CARRY-1:0]       carry_has_pred;
  logic [CARRY-1:0]       carry_is_ref;
  logic [SLOTS:0]         carried;
  logic [SLOTS:0]         carried_before;
  logic [3:0]             carried_count;

  // Beat decode
  logic [7:0]  code_end;
  logic [7:0]  code_mask;
  logic [15:0] beat_bases;
  logic [7:0]  live;
  logic        run_open;
  logic        read_end;
  logic [2:0]  last_mask;
  logic [5:0]  bases_needed_next;
  logic [3:0]  first_position_next;

  // Slots
  logic [77:0]            history;
  logic [SPAN-1:0]        history_shifted;
  logic [61:0]            key_mask;
  logic [7+LOOKAHEAD:0]   live_padded;
  logic [7+LOOKAHEAD:0]   live_shifted;
  logic [SLOTS:0]         port_slot;
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0][61:0] slot_key;
  logic [SLOTS-1:0][1:0]  slot_pred_base;
  logic [SLOTS-1:0]       slot_has_pred;
  logic [SLOTS-1:0]       slot_is_ref;
  logic [6:0]             pred_index;
  logic [LANES-1:0]       group_valid;
  logic [LANES-1:0]       lane_offer;
  logic                   stall;
  logic [COUNT_WIDTH-1:0] issued_count;
  logic [COUNT_WIDTH-1:0] issued_last;
  logic [LANE_WIDTH:0]    lane_sum;
  logic [61:0]            last_reference_key;

  // Carry load
  logic [CARRY-1:0]       carry_valid_next;
  logic [3:0]             carry_count_next;
  logic [3:0]             take_shift;

  // Handshakes
  logic        header_take;
  logic        port_codes;
  logic        discard_done;
  logic        advance;
  logic        take_moving;
  logic        take_stalled;
  logic        beat_take;
  logic        head_finish;
  logic        region_end;
  logic        reference_issue;

  // Gated clocks
  logic        header_clk;
  logic        window_clk;
  logic        source_clk;
  logic        sink_clk;

  // Port
  assign transfer = base_valid && base_ready;
  assign port_free = !port_valid || head_finish;
  assign skid_valid_next = reset_n && !port_free && (skid_valid || transfer);

  // The ready register takes the partition's reset pin, one cycle ahead of reset_n, so
  // that no beat is accepted in any cycle in which the logic behind it is in reset.
  always_ff @(posedge core_clk) begin
    if (!port_reset_n)
      base_ready <= 1'b0;
    else
      base_ready <= !skid_valid_next;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (port_free)
        port_valid <= skid_valid || transfer;
    end
  end

  // The data registers load whenever they may, because an unused load costs nothing and
  // this keeps the late finish signal on a single mux level. The skid register is empty
  // whenever base_ready is set.
  always_ff @(posedge core_clk) begin
    if (port_free) begin
      port_data <= skid_valid ? skid_data : base_data;
      port_last <= skid_valid ? skid_last : base_last;
    end
    if (base_ready) begin
      skid_data <= base_data;
      skid_last <= base_last;
    end
  end

  // Code beat fields
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      code_end[i] = port_data[4*i+3];
      code_mask[i] = port_data[4*i+2];
      beat_bases[2*(7-i) +: 2] = port_data[4*i +: 2];
    end
  end

  // Bases that are in the read with no mask from code 0 up to them
  always_comb begin
    run_open = 1'b1;
    for (int i = 0; i < 8; i++) begin
      run_open = run_open && !code_mask[i];
      live[i] = run_open;
      run_open = run_open && !code_end[i];
    end
  end

  assign read_end = (|code_end) || port_last;

  always_comb begin
    last_mask = '0;
    for (int i = 0; i < 8; i++)
      if (code_mask[i])
        last_mask = 3'(i);
  end

  // Window fill after the beat
  // bases_needed is k + 1 less the unmasked run at the end of the window, floored at 0, so
  // a k-mer ending at code j exists when j + 2 >= bases_needed and has an in-edge when
  // j + 1 >= bases_needed. Because k is at least 15, a mask anywhere before code j of a
  // beat already rules out the k-mer ending at j, and the k-mers still to issue from the
  // port and the carry always end at consecutive positions of the stream.
  always_comb begin
    if (read_end)
      bases_needed_next = {1'b0, region_k} + 6'd1;
    else if (|code_mask)
      bases_needed_next = {1'b0, region_k} - 6'd6 + {3'b000, last_mask};
    else if (bases_needed >= 6'd8)
      bases_needed_next = bases_needed - 6'd8;
    else
      bases_needed_next = '0;
  end

  always_comb begin
    if (bases_needed_next >= 6'd10)
      first_position_next = 4'd8;
    else if (bases_needed_next >= 6'd2)
      first_position_next = 4'(bases_needed_next - 6'd2);
    else
      first_position_next = '0;
  end

  // Slots
  // Slot m of this cycle is carry entry m while that is valid, and otherwise the k-mer that
  // ends at code slot_shift - LOOKAHEAD + m of the port beat. slot_shift is the beat's next
  // position plus LOOKAHEAD less the carried count, so one shifter serves every slot at a
  // fixed offset. Slots LANES and up are the k-mers that a moving group leaves behind.
  assign history = {window, beat_bases};
  assign history_shifted = SPAN'(history) << {slot_shift, 1'b0};
  assign key_mask = ~({62{1'b1}} << {region_k, 1'b0});
  assign live_padded = (8 + LOOKAHEAD)'(live) << LOOKAHEAD;
  assign live_shifted = live_padded >> slot_shift;
  assign carried = (SLOTS + 1)'(carry_valid);
  assign carried_before = {carried[SLOTS-1:0], 1'b1};

  always_comb begin
    carried_count = '0;
    for (int j = 0; j < LOOKAHEAD; j++)
      carried_count = carried_count + 4'(carry_valid[j]);
  end

  assign port_codes = port_valid && !expect_header && issue_enabled;

  always_comb begin
    for (int m = 0; m <= SLOTS; m++)
      port_slot[m] = port_codes && live_shifted[m];
  end

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      slot_valid[m] = port_slot[m];
      slot_key[m] = history_shifted[2*(7+LOOKAHEAD-m) +: 62] & key_mask;
      slot_has_pred[m] = !(carried_before[m] && !carried[m]) || !first_group || run_continues;
      pred_index = 7'(2 * (7 + LOOKAHEAD - m)) + {1'b0, region_k, 1'b0};
      if (slot_has_pred[m])
        slot_pred_base[m] = history_shifted[pred_index +: 2];
      else
        slot_pred_base[m] = 2'b00;
      slot_is_ref[m] = in_reference;
    end
    for (int m = 0; m < LOOKAHEAD; m++) begin
      if (carry_valid[m]) begin
        slot_valid[m] = 1'b1;
        slot_key[m] = carry_key[m];
        slot_has_pred[m] = carry_has_pred[m];
        slot_pred_base[m] = carry_pred_base[m];
        slot_is_ref[m] = carry_is_ref[m];
      end
    end
  end

  // Lane rotation
  // Slot m goes to lane (next_lane + m) mod LANES, so the lanes take turns whatever the size
  // of the groups.
  assign group_valid = slot_valid[LANES-1:0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_offer[l] = 1'b0;
      kmer_key[l] = '0;
      kmer_pred_base[l] = '0;
      kmer_has_pred[l] = 1'b0;
      kmer_is_ref[l] = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        if (next_lane == LANE_WIDTH'(n)) begin
          lane_offer[l] = group_valid[(l + LANES - n) % LANES];
          kmer_key[l] = slot_key[(l + LANES - n) % LANES];
          kmer_pred_base[l] = slot_pred_base[(l + LANES - n) % LANES];
          kmer_has_pred[l] = slot_has_pred[(l + LANES - n) % LANES];
          kmer_is_ref[l] = slot_is_ref[(l + LANES - n) % LANES];
        end
      end
    end
  end

  // A group waits while any lane that it offers a k-mer to stalls
  assign stall = |(lane_offer & lane_stall);
  assign kmer_valid = stall ? '0 : lane_offer;
  assign advance = |group_valid && !stall;

  always_comb begin
    issued_count = '0;
    for (int l = 0; l < LANES; l++)
      issued_count = issued_count + COUNT_WIDTH'(group_valid[l]);
  end

  assign lane_sum = (LANE_WIDTH + 1)'(next_lane) + (LANE_WIDTH + 1)'(issued_count);

  // Reference k-mers come first in the region, so those of a group are its first slots
  always_comb begin
    last_reference_key = slot_key[0];
    for (int m = 1; m < LANES; m++)
      if (slot_valid[m] && slot_is_ref[m])
        last_reference_key = slot_key[m];
  end

  // Beat handling
  // A moving group takes the next beat when no more than LOOKAHEAD k-mers are left behind
  // it, and a stalled one when no more than LOOKAHEAD are pending. The last beat of a region
  // leaves only with its last k-mer, so no region's k-mers wait behind the next header.
  // No header is taken in the cycle of header_taken, so that a phase controller that
  // clears start_allowed on seeing header_taken never lets a second region in behind a
  // region that is a header alone.
  assign header_take = port_valid && expect_header && start_allowed && !header_taken;
  assign discard_done = port_valid && !expect_header && !issue_enabled;
  assign take_moving = port_last ? !port_slot[LANES] : !port_slot[SLOTS];
  assign take_stalled = !port_last && !port_slot[LOOKAHEAD];
  assign beat_take = port_codes && (stall ? take_stalled : take_moving);
  assign head_finish = header_take || discard_done || beat_take;
  assign region_end = (discard_done || beat_take) && port_last;
  assign reference_issue = advance && slot_is_ref[0];

  // Region state
  // region_input_done comes one cycle after the last group, when its k-mers are in the
  // insertion count. A header that is also the region's last beat reports its end one
  // cycle after header_taken, so the two pulses never coincide.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      expect_header <= 1'b1;
      issue_enabled <= 1'b0;
      in_reference <= 1'b0;
      header_only <= 1'b0;
      region_end_seen <= 1'b0;
      header_taken <= 1'b0;
      region_input_done <= 1'b0;
      reference_has_kmer <= 1'b0;
    end else begin
      header_taken <= header_take;
      header_only <= header_take && port_last;
      region_end_seen <= region_end;
      region_input_done <= region_end_seen || header_only;

      if (header_take)
        expect_header <= port_last;
      else if (region_end)
        expect_header <= 1'b1;

      // The k-mers still pending at the reference's last beat all move into the carry, so
      // the reference has one if it has issued one or one is pending.
      if (header_take)
        issue_enabled <= port_data[21] && !port_last;
      else if (region_end)
        issue_enabled <= 1'b0;
      else if (beat_take && read_end && in_reference)
        issue_enabled <= reference_has_kmer || slot_valid[0];

      if (header_take)
        in_reference <= port_data[21] && !port_last;
      else if (beat_take && read_end)
        in_reference <= 1'b0;

      if (header_take)
        reference_has_kmer <= 1'b0;
      else if (reference_issue)
        reference_has_kmer <= 1'b1;
    end
  end

  // Carry load
  // A moving group leaves slots LANES and up behind, and a stalled one keeps its own slots.
  always_comb begin
    carry_valid_next = '0;
    carry_count_next = '0;
    for (int j = 0; j < LOOKAHEAD; j++) begin
      carry_valid_next[j] = stall ? slot_valid[j] : port_slot[LANES+j];
      carry_count_next = carry_count_next + 4'(carry_valid_next[j]);
    end
  end

  assign take_shift = first_position_next + 4'(LOOKAHEAD) - carry_count_next;

  // Window position
  // A group that moves always empties the carry, which never holds more than LANES k-mers.
  // With the port empty the carry can still move, and the shift then keeps the position at
  // which the next beat starts.
  always_ff @(posedge core_clk) begin
    if (!reset_n || header_take) begin
      next_lane <= '0;
      slot_shift <= 4'(8 + LOOKAHEAD);
    end else begin
      if (advance && lane_sum >= (LANE_WIDTH + 1)'(LANES))
        next_lane <= LANE_WIDTH'(lane_sum - (LANE_WIDTH + 1)'(LANES));
      else if (advance)
        next_lane <= LANE_WIDTH'(lane_sum);

      if (beat_take)
        slot_shift <= take_shift;
      else if (port_codes && !stall)
        slot_shift <= slot_shift + 4'(LANES);
      else if (!port_codes && !stall)
        slot_shift <= slot_shift + carried_count;
    end
  end

  // A group of carried k-mers alone leaves the beat's first k-mer still to come
  always_ff @(posedge core_clk) begin
    if (header_take) begin
      bases_needed <= {1'b0, port_data[12:8]} + 6'd1;
      first_group <= 1'b1;
    end else if (beat_take) begin
      bases_needed <= bases_needed_next;
      first_group <= 1'b1;
      run_continues <= bases_needed_next <= 6'd1;
    end else if (port_codes && !stall) begin
      first_group <= first_group && carried[LANES-1];
    end
  end

  // Insertion count
  // We add each group's count a cycle late to keep the 32-bit carry out of the stall path.
  always_ff @(posedge core_clk) begin
    if (advance)
      issued_last <= issued_count;
    else
      issued_last <= '0;
  end

  always_ff @(posedge core_clk) begin
    if (header_take)
      insertions <= '0;
    else
      insertions <= insertions + 32'(issued_last);
  end

  // Header fields
  lre_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (header_take),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    region_tag <= port_data[7:0];
    region_k <= port_data[12:8];
    region_prune <= port_data[20:13];
    region_reference_present <= port_data[21];
    region_truncated <= port_data[22];
  end

  // Window bases
  lre_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (beat_take),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= history[61:0];
  end

  // Carried k-mers
  if (LOOKAHEAD > 0) begin : g_carry
    logic carry_clk;

    always_ff @(posedge core_clk) begin
      if (!reset_n || header_take)
        carry_valid <= '0;
      else if (beat_take)
        carry_valid <= carry_valid_next;
      else if (!stall)
        carry_valid <= '0;
    end

    lre_clock_gate u_carry_gate (
      .clk         (core_clk),
      .enable      (beat_take),
      .test_enable (test_enable),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      for (int j = 0; j < LOOKAHEAD; j++) begin
        carry_key[j] <= stall ? slot_key[j] : slot_key[LANES+j];
        carry_pred_base[j] <= stall ? slot_pred_base[j] : slot_pred_base[LANES+j];
        carry_has_pred[j] <= stall ? slot_has_pred[j] : slot_has_pred[LANES+j];
        carry_is_ref[j] <= stall ? slot_is_ref[j] : slot_is_ref[LANES+j];
      end
    end
  end else begin : g_no_carry
    assign carry_valid = '0;
    assign carry_key = '0;
    assign carry_pred_base = '0;
    assign carry_has_pred = '0;
    assign carry_is_ref = '0;
  end

  // Source and sink keys
  lre_clock_gate u_source_gate (
    .clk         (core_clk),
    .enable      (reference_issue && !reference_has_kmer),
    .test_enable (test_enable),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_key <= slot_key[0];
  end

  lre_clock_gate u_sink_gate (
    .clk         (core_clk),
    .enable      (reference_issue),
    .test_enable (test_enable),
    .gated_clk   (sink_clk)
  );

  always_ff @(posedge sink_clk) begin
    sink_key <= last_reference_key;
  end

  // Latency check taps
  assign check_beat_accepted = port_free && (skid_valid || transfer);
  assign check_beat_take = beat_take;
  assign check_stall = stall;
  assign check_carry_valid = LANES'(carry_valid);
  assign check_next_lane = 3'(next_lane);

endmodule
