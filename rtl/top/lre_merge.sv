// Haplotype merge
// The merge picks the partitions with a result waiting in round-robin order and
// takes each picked result whole, up to its last word. Words are packed in pairs
// into two 256x64 buffers that work as one FIFO of 128-bit beats (words 0 and 1
// of a beat in the low buffer, words 2 and 3 in the high one), so a result of
// any length streams through while the output drains. A table of four result
// records gives each beat its tag, keep and last. The output is a register pair
// behind a read pointer, so m_axis_tready only moves the pointer and the count.
module lre_merge (
  input  logic             clk,
  input  logic             port_reset_n,
  input  logic             scan_en,

  input  logic [3:0]       hap_valid,
  output logic [3:0]       hap_ready,
  input  logic [3:0][31:0] hap_data,
  input  logic [3:0]       hap_last,

  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [127:0]     m_axis_tdata,
  output logic [15:0]      m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [7:0]       m_axis_tid,

  output logic [3:0]       header_valid,
  output logic [31:0]      header_insertions,
  output logic [31:0]      header_build_cycles,
  output logic [3:0]       result_taken,
  output logic             result_sent,
  output logic             result_flagged
);

  logic reset_n;
  logic gated_clk;
  logic gate_enable;

  always_ff @(posedge clk)
    reset_n <= port_reset_n;

  logic       locked;
  logic       input_valid;
  logic       low_write;
  logic       high_write;
  logic [8:0] write_beat;
  logic [8:0] read_beat;
  logic [8:0] committed_beat;
  logic       inflight;
  logic [1:0] held;

  assign gate_enable = ~port_reset_n | ~reset_n | (|hap_valid) | locked | input_valid | low_write | high_write
                     | (read_beat != committed_beat) | inflight | (held != 2'd0) | (|header_valid)
                     | (|result_taken) | result_sent;

  lre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Partition choice and input register

  logic [1:0] current;
  logic [1:0] current_next;
  logic [1:0] last_served;
  logic [1:0] pick;
  logic [1:0] locked_record;
  logic [2:0] record_allocate;
  logic [2:0] record_read;
  logic       records_full;
  logic       locked_next;
  logic       space_next;
  logic       choose;
  logic       take;
  logic       record_release;

  logic [31:0] input_word;
  logic        input_last;
  logic [1:0]  input_partition;
  logic [1:0]  input_record;

  always_comb begin
    logic found;

    found = 1'b0;
    pick = last_served;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] index;

      index = last_served + step[1:0];
      if (!found && hap_valid[index]) begin
        found = 1'b1;
        pick = index;
      end
    end
  end

  // Record pointers carry a lap bit, so that four records in use are told from none
  assign records_full = (record_allocate[1:0] == record_read[1:0]) & (record_allocate[2] != record_read[2]);
  assign choose = ~locked & (|hap_valid) & ~records_full;
  assign take = |(hap_ready & hap_valid);

  assign current_next = choose ? pick : current;
  assign locked_next = choose | (locked & ~(take & hap_last[current]));
  assign space_next = (write_beat - read_beat) < 9'd250;

  // Ready towards the partitions is registered from the next state of the choice, so that
  // the slices behind it see a flop rather than the choice logic.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      hap_ready <= 4'b0000;
    end else begin
      for (int p = 0; p < 4; p++)
        hap_ready[p] <= locked_next & space_next & (current_next == 2'(p));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      last_served <= 2'd3;
      record_allocate <= 3'd0;
      input_valid <= 1'b0;
      result_taken <= 4'b0000;
    end else begin
      input_valid <= take;
      result_taken <= 4'b0000;
      locked <= locked_next;
      if (choose) begin
        last_served <= pick;
        record_allocate <= record_allocate + 3'd1;
      end else if (take && hap_last[current]) begin
        result_taken[current] <= 1'b1;
      end
    end
  end

  // The input register loads in every cycle and input_valid marks the cycles that follow a take
  always_ff @(posedge gated_clk) begin
    if (choose) begin
      current <= pick;
      locked_record <= record_allocate[1:0];
    end
    input_word <= hap_data[current];
    input_last <= hap_last[current];
    input_partition <= current;
    input_record <= locked_record;
  end

  // Word packing

  logic [1:0]  word_position;
  logic [1:0]  word_index;
  logic [31:0] pair_low;
  logic        commit;
  logic        commit_last;
  logic [1:0]  commit_words;
  logic [1:0]  commit_record;
  logic [7:0]  write_address;
  logic [63:0] pair_data;
  logic [63:0] low_data;
  logic [63:0] high_data;

  logic [7:0]  record_tag [4];
  logic [3:0]  record_flagged;
  logic [3:0]  record_end_known;
  logic [7:0]  record_last_beat [4];
  logic [1:0]  record_last_words [4];

  logic        beat_commit;

  assign beat_commit = input_valid & (input_last | (word_position == 2'd3));

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      word_position <= 2'd0;
      word_index <= 2'd0;
      write_beat <= 9'd0;
      low_write <= 1'b0;
      high_write <= 1'b0;
      commit <= 1'b0;
      header_valid <= 4'b0000;
    end else begin
      low_write <= input_valid & (word_position == 2'd1 | (word_position == 2'd0 & input_last));
      high_write <= beat_commit;
      commit <= beat_commit;
      for (int p = 0; p < 4; p++)
        header_valid[p] <= input_valid & (word_index == 2'd2) & (input_partition == 2'(p));
      if (input_valid) begin
        word_position <= input_last ? 2'd0 : word_position + 2'd1;
        if (input_last)
          word_index <= 2'd0;
        else if (word_index != 2'd3)
          word_index <= word_index + 2'd1;
      end
      if (beat_commit)
        write_beat <= write_beat + 9'd1;
    end
  end

  assign pair_data = word_position[0] ? {input_word, pair_low} : {32'd0, input_word};

  // The commit and buffer data registers load in every cycle, because each is read only in
  // the cycle after a word arrives.
  always_ff @(posedge gated_clk) begin
    write_address <= write_beat[7:0];
    commit_last <= input_last;
    commit_words <= word_position;
    commit_record <= input_record;
    low_data <= pair_data;
    high_data <= word_position[1] ? pair_data : 64'd0;
  end

  always_ff @(posedge gated_clk) begin
    if (input_valid && !word_position[0])
      pair_low <= input_word;
    if (input_valid && word_index == 2'd0) begin
      record_tag[input_record] <= input_word[7:0];
      record_flagged[input_record] <= (input_word[10:8] != 3'd0) | input_word[28];
    end
    if (input_valid && word_index == 2'd1)
      header_insertions <= input_word;
    if (input_valid && word_index == 2'd2)
      header_build_cycles <= input_word;
  end

  // Buffers

  logic         read_issue;
  logic [63:0]  low_read_data;
  logic [63:0]  high_read_data;

  lre_sram_256x64 u_buffer_low (
    .clk        (clk),
    .enable     (low_write | read_issue),
    .write      (low_write),
    .address    (low_write ? write_address : read_beat[7:0]),
    .write_data (low_data),
    .read_data  (low_read_data)
  );

  lre_sram_256x64 u_buffer_high (
    .clk        (clk),
    .enable     (high_write | read_issue),
    .write      (high_write),
    .address    (high_write ? write_address : read_beat[7:0]),
    .write_data (high_data),
    .read_data  (high_read_data)
  );

  // Commit and record ends

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      committed_beat <= 9'd0;
      record_end_known <= 4'b0000;
    end else begin
      if (commit)
        committed_beat <= committed_beat + 9'd1;
      if (input_valid && word_index == 2'd0)
        record_end_known[input_record] <= 1'b0;
      if (commit && commit_last)
        record_end_known[commit_record] <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (commit && commit_last) begin
      record_last_beat[commit_record] <= write_address;
      record_last_words[commit_record] <= commit_words;
    end
  end

  // Reads, at most two beats between the buffers and the output

  logic        beat_last;
  logic [1:0]  beat_words;
  logic [2:0]  beat_keep;
  logic [1:0]  occupancy;
  logic [7:0]  inflight_tag;
  logic [2:0]  inflight_keep;
  logic        inflight_last;
  logic        inflight_flagged;

  assign occupancy = held + {1'b0, inflight};
  assign read_issue = (read_beat != committed_beat) & ~low_write & ~high_write & (occupancy < 2'd2);
  assign beat_last = record_end_known[record_read[1:0]] & (record_last_beat[record_read[1:0]] == read_beat[7:0]);
  assign beat_words = beat_last ? record_last_words[record_read[1:0]] : 2'd3;
  assign record_release = read_issue & beat_last;

  // Keep of words 1 to 3; word 0 is always present
  always_comb begin
    for (int word = 1; word < 4; word++)
      beat_keep[word-1] = 2'(word) <= beat_words;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_beat <= 9'd0;
      record_read <= 3'd0;
    end else begin
      if (read_issue)
        read_beat <= read_beat + 9'd1;
      if (record_release)
        record_read <= record_read + 3'd1;
    end
  end

  // The sideband of a read loads in every cycle and is used only in the cycle after the read
  always_ff @(posedge gated_clk) begin
    inflight_tag <= record_tag[record_read[1:0]];
    inflight_keep <= beat_keep;
    inflight_last <= beat_last;
    inflight_flagged <= record_flagged[record_read[1:0]];
  end

  // Output pair
  // A beat read from the buffers lands in the entry that entry_load names, which is worked
  // out when the read is issued, so the wide load enables come straight from flops.
  // inflight repeats their OR for the control logic, away from those loads.

  logic [1:0]         entry_load;
  logic [1:0][127:0]  entry_data;
  logic [1:0][2:0]    entry_keep;
  logic [1:0]         entry_last;
  logic [1:0][7:0]    entry_tag;
  logic [1:0]         entry_flagged;
  logic               write_pointer;
  logic [3:0]         read_pointer;
  logic               pop;
  logic [2:0]         main_keep;

  assign pop = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      entry_load <= 2'b00;
      inflight <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 4'b0000;
      held <= 2'd0;
      result_sent <= 1'b0;
    end else begin
      entry_load[0] <= read_issue & (write_pointer == inflight);
      entry_load[1] <= read_issue & (write_pointer != inflight);
      inflight <= read_issue;
      if (inflight)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      held <= held + {1'b0, inflight} - {1'b0, pop};
      result_sent <= pop & m_axis_tlast;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!port_reset_n)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= inflight | held[1] | (held[0] & ~pop);
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (entry_load[entry]) begin
        entry_data[entry] <= {high_read_data, low_read_data};
        entry_flagged[entry] <= inflight_flagged;
      end
    end
  end

  // Sideband entries are reset so that no control output is unknown
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      entry_keep <= '0;
      entry_last <= 2'b00;
      entry_tag <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_load[entry]) begin
          entry_keep[entry] <= inflight_keep;
          entry_last[entry] <= inflight_last;
          entry_tag[entry] <= inflight_tag;
        end
      end
    end
  end

  // The read pointer is kept in four equal copies, one for each word of the output, so that
  // each copy drives a quarter of the output mux.
  always_comb begin
    for (int word = 0; word < 4; word++)
      m_axis_tdata[32*word +: 32] = entry_data[read_pointer[word]][32*word +: 32];
  end

  assign main_keep = entry_keep[read_pointer[0]];
  assign m_axis_tkeep = {{4{main_keep[2]}}, {4{main_keep[1]}}, {4{main_keep[0]}}, 4'hF};
  assign m_axis_tlast = entry_last[read_pointer[1]];
  assign m_axis_tid = entry_tag[read_pointer[2]];

  // The flag of the beat at the head is sampled every cycle, so it stands beside result_sent
  always_ff @(posedge gated_clk)
    result_flagged <= entry_flagged[read_pointer[3]];

endmodule
