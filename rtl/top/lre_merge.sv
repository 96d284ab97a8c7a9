// Haplotype merge
// The merge picks the partitions with a result waiting in round-robin order and
// takes each picked result whole, up to its last word. Words are packed in pairs
// into two 256x64 buffers that work as one FIFO of 128-bit beats (words 0 and 1
// of a beat in the low buffer, words 2 and 3 in the high one), so a result of
// any length streams through while the output drains. A table of four result
// records gives each beat its tag, keep and last.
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

  output logic             header_valid,
  output logic [1:0]       header_partition,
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
  logic [8:0] read_beat;
  logic [8:0] committed_beat;
  logic       inflight;
  logic       skid_valid;

  assign gate_enable = ~port_reset_n | ~reset_n | (|hap_valid) | locked | input_valid | low_write | high_write
                     | (read_beat != committed_beat) | inflight | m_axis_tvalid | skid_valid | header_valid
                     | (|result_taken) | result_sent;

  lre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Partition choice and input register

  logic [1:0] current;
  logic [1:0] last_served;
  logic [1:0] pick;
  logic [1:0] locked_record;
  logic [1:0] record_allocate;
  logic [2:0] record_count;
  logic       space_ok;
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

  assign choose = ~locked & (|hap_valid) & (record_count != 3'd4);
  assign take = locked & space_ok & hap_valid[current];

  always_comb begin
    hap_ready = 4'b0000;
    hap_ready[current] = locked & space_ok;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      last_served <= 2'd3;
      record_allocate <= 2'd0;
      record_count <= 3'd0;
      input_valid <= 1'b0;
      result_taken <= 4'b0000;
    end else begin
      input_valid <= take;
      result_taken <= 4'b0000;
      record_count <= record_count + {2'd0, choose} - {2'd0, record_release};
      if (choose) begin
        locked <= 1'b1;
        last_served <= pick;
        record_allocate <= record_allocate + 2'd1;
      end else if (take && hap_last[current]) begin
        locked <= 1'b0;
        result_taken[current] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (choose) begin
      current <= pick;
      locked_record <= record_allocate;
    end
    if (take) begin
      input_word <= hap_data[current];
      input_last <= hap_last[current];
      input_partition <= current;
      input_record <= locked_record;
    end
  end

  // Word packing

  logic [1:0]  word_position;
  logic [1:0]  word_index;
  logic [31:0] pair_low;
  logic [8:0]  write_beat;
  logic        commit;
  logic        commit_last;
  logic [1:0]  commit_words;
  logic [1:0]  commit_record;
  logic [7:0]  write_address;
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
      header_valid <= 1'b0;
    end else begin
      low_write <= input_valid & (word_position == 2'd1 | (word_position == 2'd0 & input_last));
      high_write <= beat_commit;
      commit <= beat_commit;
      header_valid <= input_valid & (word_index == 2'd2);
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

  always_ff @(posedge gated_clk) begin
    if (input_valid) begin
      write_address <= write_beat[7:0];
      commit_last <= input_last;
      commit_words <= word_position;
      commit_record <= input_record;
      if (word_position[0] == 1'b0)
        pair_low <= input_word;
      case (word_position)
        2'd0: begin
          low_data <= {32'd0, input_word};
          high_data <= 64'd0;
        end
        2'd1: begin
          low_data <= {input_word, pair_low};
          high_data <= 64'd0;
        end
        2'd2: begin
          high_data <= {32'd0, input_word};
        end
        default: begin
          high_data <= {input_word, pair_low};
        end
      endcase
    end
    if (input_valid && word_index == 2'd0) begin
      record_tag[input_record] <= input_word[7:0];
      record_flagged[input_record] <= (input_word[10:8] != 3'd0) | input_word[28];
    end
    if (input_valid && word_index == 2'd1)
      header_insertions <= input_word;
    if (input_valid && word_index == 2'd2) begin
      header_build_cycles <= input_word;
      header_partition <= input_partition;
    end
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

  logic [1:0]  record_read;
  logic        beat_last;
  logic [1:0]  beat_words;
  logic [2:0]  beat_keep;
  logic [1:0]  occupancy;
  logic [7:0]  inflight_tag;
  logic [2:0]  inflight_keep;
  logic        inflight_last;
  logic        inflight_flagged;

  assign occupancy = {1'b0, m_axis_tvalid} + {1'b0, skid_valid} + {1'b0, inflight};
  assign read_issue = (read_beat != committed_beat) & ~low_write & ~high_write & (occupancy < 2'd2);
  assign beat_last = record_end_known[record_read] & (record_last_beat[record_read] == read_beat[7:0]);
  assign beat_words = beat_last ? record_last_words[record_read] : 2'd3;
  assign record_release = read_issue & beat_last;

  // Keep of words 1 to 3; word 0 is always present
  always_comb begin
    for (int word = 1; word < 4; word++)
      beat_keep[word-1] = 2'(word) <= beat_words;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_beat <= 9'd0;
      record_read <= 2'd0;
      inflight <= 1'b0;
      space_ok <= 1'b1;
    end else begin
      inflight <= read_issue;
      if (read_issue)
        read_beat <= read_beat + 9'd1;
      if (record_release)
        record_read <= record_read + 2'd1;
      space_ok <= (write_beat - read_beat) < 9'd250;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_issue) begin
      inflight_tag <= record_tag[record_read];
      inflight_keep <= beat_keep;
      inflight_last <= beat_last;
      inflight_flagged <= record_flagged[record_read];
    end
  end

  // Output register and skid

  logic         advance;
  logic [127:0] skid_data;
  logic [2:0]   skid_keep;
  logic [2:0]   main_keep;
  logic         skid_last;
  logic [7:0]   skid_tag;
  logic         skid_flagged;
  logic         main_flagged;

  assign advance = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge gated_clk) begin
    if (!port_reset_n)
      m_axis_tvalid <= 1'b0;
    else if (advance)
      m_axis_tvalid <= skid_valid | inflight;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      result_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      if (advance)
        skid_valid <= skid_valid & inflight;
      else if (inflight)
        skid_valid <= 1'b1;
    end
  end

  assign m_axis_tkeep = {{4{main_keep[2]}}, {4{main_keep[1]}}, {4{main_keep[0]}}, 4'hF};

  // Sideband outputs are reset so that no control output is unknown
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      main_keep <= 3'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tid <= 8'd0;
    end else if (advance && skid_valid) begin
      main_keep <= skid_keep;
      m_axis_tlast <= skid_last;
      m_axis_tid <= skid_tag;
    end else if (advance && inflight) begin
      main_keep <= inflight_keep;
      m_axis_tlast <= inflight_last;
      m_axis_tid <= inflight_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && skid_valid) begin
      m_axis_tdata <= skid_data;
      main_flagged <= skid_flagged;
    end else if (advance && inflight) begin
      m_axis_tdata <= {high_read_data, low_read_data};
      main_flagged <= inflight_flagged;
    end
    if (inflight && (skid_valid || !advance)) begin
      skid_data <= {high_read_data, low_read_data};
      skid_keep <= inflight_keep;
      skid_last <= inflight_last;
      skid_tag <= inflight_tag;
      skid_flagged <= inflight_flagged;
    end
    if (m_axis_tvalid && m_axis_tready)
      result_flagged <= main_flagged;
  end

endmodule
