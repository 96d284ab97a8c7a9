// Partition base receiver
// A port register with a skid register behind a registered ready takes the region header
// and the code beats. One window holds the last 31 bases of the current read, and each
// code beat yields the k-mers that end at its bases, which leave in position order to the
// lanes, LANES a cycle, so a beat is held one cycle for every LANES of its k-mers (and at
// least one). A masked base or the end of a read restarts the window.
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
  output logic                   region_input_done
);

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
  logic [2:0]  issue_position;
  logic [7:0]  issue_select;
  logic        first_group;
  logic        run_continues;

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

  // Group selection
  logic [77:0] history;
  logic [77:0] history_shifted;
  logic [61:0] key_mask;
  logic [6:0]  pred_index;
  logic [LANES-1:0] lane_offer;
  logic        more_kmers;
  logic        stall;
  logic [2:0]  issued_count;
  logic [2:0]  issued_last;
  logic [61:0] last_key;

  // Handshakes
  logic        header_take;
  logic        group_issue;
  logic        discard_done;
  logic        advance;
  logic        beat_done;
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
  // beat already rules out the k-mer ending at j.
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

  // Group selection
  // The window and the beat are shifted once by the group's first code, so lane l always
  // finds its key and predecessor at a fixed offset. The binary issue position drives that
  // shifter, and a one-hot copy of it (all zero when no k-mer is left) selects the live
  // codes, which keeps the heavily loaded binary register off the stall and finish path.
  assign history = {window, beat_bases};
  assign history_shifted = history << {issue_position, 1'b0};
  assign key_mask = ~({62{1'b1}} << {region_k, 1'b0});
  assign more_kmers = |(issue_select & (live >> LANES));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_offer[l] = group_issue && |(issue_select & (live >> l));
      kmer_key[l] = history_shifted[2*(7-l) +: 62] & key_mask;
      kmer_has_pred[l] = (l != 0) || !first_group || run_continues;
      pred_index = 7'(2 * (7 - l)) + {1'b0, region_k, 1'b0};
      if (kmer_has_pred[l])
        kmer_pred_base[l] = history_shifted[pred_index +: 2];
      else
        kmer_pred_base[l] = 2'b00;
      kmer_is_ref[l] = in_reference;
    end
  end

  // A group waits while any lane that it offers a k-mer to stalls
  assign stall = |(lane_offer & lane_stall);
  assign kmer_valid = stall ? '0 : lane_offer;

  always_comb begin
    issued_count = '0;
    last_key = kmer_key[0];
    for (int l = 0; l < LANES; l++) begin
      issued_count = issued_count + 3'(lane_offer[l]);
      if (lane_offer[l])
        last_key = kmer_key[l];
    end
  end

  // Beat handling
  // No header is taken in the cycle of header_taken, so that a phase controller that
  // clears start_allowed on seeing header_taken never lets a second region in behind a
  // region that is a header alone.
  assign header_take = port_valid && expect_header && start_allowed && !header_taken;
  assign group_issue = port_valid && !expect_header && issue_enabled;
  assign discard_done = port_valid && !expect_header && !issue_enabled;
  assign advance = group_issue && !stall;
  assign beat_done = advance && !more_kmers;
  assign head_finish = header_take || discard_done || beat_done;
  assign region_end = (discard_done || beat_done) && port_last;
  assign reference_issue = in_reference && kmer_valid[0];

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

      if (header_take)
        issue_enabled <= port_data[21] && !port_last;
      else if (region_end)
        issue_enabled <= 1'b0;
      else if (beat_done && read_end && in_reference)
        issue_enabled <= reference_has_kmer || reference_issue;

      if (header_take)
        in_reference <= port_data[21] && !port_last;
      else if (beat_done && read_end)
        in_reference <= 1'b0;

      if (header_take)
        reference_has_kmer <= 1'b0;
      else if (reference_issue)
        reference_has_kmer <= 1'b1;
    end
  end

  // Window position
  // These registers are read only while a region issues k-mers, and the first beat of a
  // region can issue none, so the header sets only the fill and the select.
  always_ff @(posedge core_clk) begin
    if (header_take) begin
      bases_needed <= {1'b0, port_data[12:8]} + 6'd1;
      issue_select <= 8'h00;
    end else if (beat_done) begin
      bases_needed <= bases_needed_next;
      issue_position <= first_position_next[2:0];
      issue_select <= 8'h01 << first_position_next;
      first_group <= 1'b1;
      run_continues <= bases_needed_next <= 6'd1;
    end else if (advance) begin
      issue_position <= issue_position + 3'(LANES);
      issue_select <= issue_select << LANES;
      first_group <= 1'b0;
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
    .enable      (beat_done),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= history[61:0];
  end

  // Source and sink keys
  lre_clock_gate u_source_gate (
    .clk         (core_clk),
    .enable      (reference_issue && !reference_has_kmer),
    .test_enable (test_enable),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_key <= kmer_key[0];
  end

  lre_clock_gate u_sink_gate (
    .clk         (core_clk),
    .enable      (reference_issue),
    .test_enable (test_enable),
    .gated_clk   (sink_clk)
  );

  always_ff @(posedge sink_clk) begin
    sink_key <= last_key;
  end

endmodule
