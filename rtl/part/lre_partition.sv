// Partition: base receiver, hash lanes, crossbar, node banks, search and result transmitter
// The partition takes one region at a time from its base stream, builds the graph in its banks, searches it and
// returns the result words. Phases and status come from lre_part_ctrl, and the search drives the banks' search
// ports while the banks are in search mode.
module lre_partition #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        base_valid,
  output logic        base_ready,
  input  logic [31:0] base_data,
  input  logic        base_last,

  output logic        hap_valid,
  input  logic        hap_ready,
  output logic [31:0] hap_data,
  output logic        hap_last,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset
  // The pin clears the port registers directly, and its registered copy resets the logic one cycle later.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  // Base receiver
  logic                   start_allowed;
  logic                   header_taken;
  logic [7:0]             region_tag;
  logic [4:0]             region_k;
  logic [7:0]             region_prune;
  logic                   region_reference_present;
  logic                   region_truncated;
  logic [LANES-1:0]       kmer_valid;
  logic [LANES-1:0][61:0] kmer_key;
  logic [LANES-1:0][1:0]  kmer_pred_base;
  logic [LANES-1:0]       kmer_has_pred;
  logic [LANES-1:0]       kmer_is_ref;
  logic [LANES-1:0]       lane_stall;
  logic [61:0]            source_key;
  logic [61:0]            sink_key;
  logic                   reference_has_kmer;
  logic [31:0]            insertions;
  logic                   region_input_done;
  logic                   check_beat_accepted;
  logic                   check_beat_take;
  logic                   check_stall;
  logic [LANES-1:0]       check_carry_valid;
  logic [2:0]             check_next_lane;

  lre_base_rx #(
    .LANES (LANES)
  ) u_base_rx (
    .core_clk                 (core_clk),
    .port_reset_n             (core_rst_n),
    .reset_n                  (reset_n),
    .test_enable              (scan_en),
    .base_valid               (base_valid),
    .base_ready               (base_ready),
    .base_data                (base_data),
    .base_last                (base_last),
    .start_allowed            (start_allowed),
    .header_taken             (header_taken),
    .region_tag               (region_tag),
    .region_k                 (region_k),
    .region_prune             (region_prune),
    .region_reference_present (region_reference_present),
    .region_truncated         (region_truncated),
    .kmer_valid               (kmer_valid),
    .kmer_key                 (kmer_key),
    .kmer_pred_base           (kmer_pred_base),
    .kmer_has_pred            (kmer_has_pred),
    .kmer_is_ref              (kmer_is_ref),
    .lane_stall               (lane_stall),
    .source_key               (source_key),
    .sink_key                 (sink_key),
    .reference_has_kmer       (reference_has_kmer),
    .insertions               (insertions),
    .region_input_done        (region_input_done),
    .check_beat_accepted      (check_beat_accepted),
    .check_beat_take          (check_beat_take),
    .check_stall              (check_stall),
    .check_carry_valid        (check_carry_valid),
    .check_next_lane          (check_next_lane)
  );

  // Hash lanes
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0][7:0]  lane_bucket;
  logic [LANES-1:0][61:0] lane_key;
  logic [LANES-1:0][1:0]  lane_pred_base;
  logic [LANES-1:0]       lane_has_pred;
  logic [LANES-1:0]       lane_is_ref;
  logic [LANES-1:0]       lane_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lre_hash_lane #(
      .LANES (LANES)
    ) u_lane (
      .core_clk       (core_clk),
      .reset_n        (reset_n),
      .test_enable    (scan_en),
      .kmer_valid     (kmer_valid[l]),
      .kmer_key       (kmer_key[l]),
      .kmer_pred_base (kmer_pred_base[l]),
      .kmer_has_pred  (kmer_has_pred[l]),
      .kmer_is_ref    (kmer_is_ref[l]),
      .lane_stall     (lane_stall[l]),
      .lane_valid     (lane_valid[l]),
      .lane_bank      (lane_bank[l]),
      .lane_bucket    (lane_bucket[l]),
      .lane_key       (lane_key[l]),
      .lane_pred_base (lane_pred_base[l]),
      .lane_has_pred  (lane_has_pred[l]),
      .lane_is_ref    (lane_is_ref[l]),
      .lane_ready     (lane_ready[l])
    );
  end

  // Crossbar
  localparam int QUEUE_DEPTH = 8;

  logic [LANES-1:0]       bank_accept;
  logic [LANES-1:0]       grant_valid;
  logic [LANES-1:0][7:0]  grant_bucket;
  logic [LANES-1:0][61:0] grant_key;
  logic [LANES-1:0][1:0]  grant_pred_base;
  logic [LANES-1:0]       grant_has_pred;
  logic [LANES-1:0]       grant_is_ref;
  logic [LANES-1:0]       queue_pending;
  logic [LANES-1:0][LANES-1:0] check_pop;

  lre_xbar #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_xbar (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .test_enable     (scan_en),
    .lane_valid      (lane_valid),
    .lane_bank       (lane_bank),
    .lane_bucket     (lane_bucket),
    .lane_key        (lane_key),
    .lane_pred_base  (lane_pred_base),
    .lane_has_pred   (lane_has_pred),
    .lane_is_ref     (lane_is_ref),
    .lane_ready      (lane_ready),
    .bank_accept     (bank_accept),
    .grant_valid     (grant_valid),
    .grant_bucket    (grant_bucket),
    .grant_key       (grant_key),
    .grant_pred_base (grant_pred_base),
    .grant_has_pred  (grant_has_pred),
    .grant_is_ref    (grant_is_ref),
    .queue_pending   (queue_pending),
    .check_pop       (check_pop)
  );

  // Node banks
  logic                    clear_start;
  logic                    search_mode;
  logic [LANES-1:0]        bank_busy;
  logic [LANES-1:0]        bank_table_full;
  logic [LANES-1:0]        bank_retire;
  logic [LANES-1:0]        bank_clear_done;
  logic [LANES-1:0]        search_node_enable;
  logic [LANES-1:0]        search_count_enable;
  logic [LANES-1:0]        search_score_enable;
  logic                    search_score_write;
  logic [7:0]              search_address;
  logic [63:0]             search_score_data;
  logic [LANES-1:0][127:0] node_read_data;
  logic [LANES-1:0][63:0]  count_read_data;
  logic [LANES-1:0][63:0]  score_read_data;

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    lre_node_bank u_bank (
      .core_clk                (core_clk),
      .reset_n                 (reset_n),
      .test_enable             (scan_en),
      .grant_valid             (grant_valid[b]),
      .grant_bucket            (grant_bucket[b]),
      .grant_key               (grant_key[b]),
      .grant_pred_base         (grant_pred_base[b]),
      .grant_has_pred          (grant_has_pred[b]),
      .grant_is_ref            (grant_is_ref[b]),
      .queue_pending           (queue_pending[b]),
      .bank_accept             (bank_accept[b]),
      .busy                    (bank_busy[b]),
      .table_full              (bank_table_full[b]),
      .retire                  (bank_retire[b]),
      .clear_start             (clear_start),
      .clear_done              (bank_clear_done[b]),
      .search_mode             (search_mode),
      .search_node_enable      (search_node_enable[b]),
      .search_node_write       (1'b0),
      .search_node_address     (search_address),
      .search_node_write_data  (128'd0),
      .node_read_data          (node_read_data[b]),
      .search_count_enable     (search_count_enable[b]),
      .search_count_address    (search_address),
      .count_read_data         (count_read_data[b]),
      .search_score_enable     (search_score_enable[b]),
      .search_score_write      (search_score_write),
      .search_score_address    (search_address),
      .search_score_write_data (search_score_data),
      .score_read_data         (score_read_data[b])
    );
  end

  // Search
  logic        search_start;
  logic        search_done;
  logic        search_cycle;
  logic [3:0]  search_count;
  logic        path_valid;
  logic        path_ready;
  logic [15:0] path_length;
  logic [15:0] path_score;
  logic        path_base_valid;
  logic        path_base_ready;
  logic [1:0]  path_base;

  lre_search #(
    .LANES (LANES)
  ) u_search (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .active           (search_mode),
    .start            (search_start),
    .kmer_length      (region_k),
    .prune_count      (region_prune),
    .source_key       (source_key),
    .sink_key         (sink_key),
    .done             (search_done),
    .cycle_found      (search_cycle),
    .path_count       (search_count),
    .path_valid       (path_valid),
    .path_ready       (path_ready),
    .path_length      (path_length),
    .path_score       (path_score),
    .base_valid       (path_base_valid),
    .base_ready       (path_base_ready),
    .base_code        (path_base),
    .node_enable      (search_node_enable),
    .count_enable     (search_count_enable),
    .score_enable     (search_score_enable),
    .score_write      (search_score_write),
    .bank_address     (search_address),
    .score_write_data (search_score_data),
    .node_read_data   (node_read_data),
    .count_read_data  (count_read_data),
    .score_read_data  (score_read_data)
  );

  // Result transmitter
  logic        tx_start;
  logic [2:0]  tx_status;
  logic [3:0]  tx_count;
  logic [31:0] tx_insertions;
  logic [31:0] tx_build_cycles;
  logic        tx_done;

  lre_hap_tx u_hap_tx (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .port_reset_n (core_rst_n),
    .start        (tx_start),
    .tag          (region_tag),
    .status       (tx_status),
    .count        (tx_count),
    .kmer_length  (region_k),
    .prune_count  (region_prune),
    .truncated    (region_truncated),
    .insertions   (tx_insertions),
    .build_cycles (tx_build_cycles),
    .done         (tx_done),
    .path_valid   (path_valid),
    .path_ready   (path_ready),
    .path_length  (path_length),
    .path_score   (path_score),
    .base_valid   (path_base_valid),
    .base_ready   (path_base_ready),
    .base_code    (path_base),
    .hap_valid    (hap_valid),
    .hap_ready    (hap_ready),
    .hap_data     (hap_data),
    .hap_last     (hap_last)
  );

  // Phases and status
  lre_part_ctrl #(
    .LANES (LANES)
  ) u_part_ctrl (
    .clk                      (core_clk),
    .reset_n                  (reset_n),
    .start_allowed            (start_allowed),
    .header_taken             (header_taken),
    .region_reference_present (region_reference_present),
    .region_input_done        (region_input_done),
    .reference_has_kmer       (reference_has_kmer),
    .insertions               (insertions),
    .bank_busy                (bank_busy),
    .bank_table_full          (bank_table_full),
    .bank_retire              (bank_retire),
    .bank_clear_done          (bank_clear_done),
    .clear_start              (clear_start),
    .search_mode              (search_mode),
    .search_start             (search_start),
    .search_done              (search_done),
    .search_cycle             (search_cycle),
    .search_count             (search_count),
    .tx_start                 (tx_start),
    .tx_status                (tx_status),
    .tx_count                 (tx_count),
    .tx_insertions            (tx_insertions),
    .tx_build_cycles          (tx_build_cycles),
    .tx_done                  (tx_done)
  );

  // Build latency check
  // Every k-mer carries the cycle in which its beat entered the port register (cycle 1) through copies of the
  // lane, queue and bank pipeline stages, and loses its clean mark wherever it waits: a stalled group, a lane
  // or queue that holds it, or a probe. A clean k-mer must write its edge count by cycle 11. The copies follow the
  // port register of base_rx and the pops of the crossbar by their internal names. Only the assertions read these
  // registers, so synthesis removes them.
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  // Check arming
  // The checks wait for a reset. A 32-bit pattern arms them rather than a flag, because gate-level runs that
  // start from random register values could otherwise find a flag already set.
  localparam logic [31:0] CHECK_ARMED = 32'h5a3c_96e1;
  logic [31:0] check_armed;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      check_armed <= CHECK_ARMED;
  end

  // Beat stamps
  logic [15:0] check_time;
  logic [15:0] beat_stamp;
  logic        beat_clean;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      check_time <= 16'd0;
      beat_clean <= 1'b0;
    end else begin
      check_time <= check_time + 16'd1;
      if (check_beat_accepted) begin
        beat_stamp <= check_time + 16'd1;
        beat_clean <= 1'b1;
      end else if (check_stall) begin
        beat_clean <= 1'b0;
      end
    end
  end

  // Carry copies
  // A k-mer left over from a beat waits in the receiver's carry register and keeps its own beat's stamp.
  localparam int LOOKAHEAD = (3 * LANES - 8 < 0) ? 0 : ((3 * LANES - 8 < LANES) ? 3 * LANES - 8 : LANES);
  localparam int CARRY = (LOOKAHEAD > 0) ? LOOKAHEAD : 1;
  logic [15:0]      carry_stamp [CARRY];
  logic [CARRY-1:0] carry_clean;
  logic [15:0]      issue_stamp [LANES];
  logic [LANES-1:0] issue_clean;

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < LOOKAHEAD; j++) begin
      if (check_beat_take && !(check_stall && check_carry_valid[j])) begin
        carry_stamp[j] <= beat_stamp;
        carry_clean[j] <= beat_clean && !check_stall;
      end else if (check_stall) begin
        carry_clean[j] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int slot;
      slot = (l + LANES - int'(check_next_lane)) % LANES;
      issue_stamp[l] = beat_stamp;
      issue_clean[l] = beat_clean;
      for (int j = 0; j < LOOKAHEAD; j++) begin
        if (slot == j && check_carry_valid[j]) begin
          issue_stamp[l] = carry_stamp[j];
          issue_clean[l] = carry_clean[j];
        end
      end
    end
  end

  // Lane copies
  logic [LANES-1:0]  lane_input_valid;
  logic [15:0]       lane_input_stamp [LANES];
  logic [LANES-1:0]  lane_input_clean;
  logic [LANES-1:0]  lane_input_advance;
  logic [LANES-1:0]  lane_output_valid;
  logic [15:0]       lane_output_stamp [LANES];
  logic [LANES-1:0]  lane_output_clean;

  assign lane_input_advance = lane_input_valid & (~lane_valid | lane_ready);

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!reset_n) begin
        lane_input_valid[l] <= 1'b0;
        lane_output_valid[l] <= 1'b0;
      end else begin
        lane_input_valid[l] <= kmer_valid[l] || (lane_input_valid[l] && !lane_input_advance[l]);
        lane_output_valid[l] <= lane_input_advance[l] || (lane_valid[l] && !lane_ready[l]);
        if (kmer_valid[l]) begin
          lane_input_stamp[l] <= issue_stamp[l];
          lane_input_clean[l] <= issue_clean[l];
        end else if (lane_input_valid[l] && !lane_input_advance[l]) begin
          lane_input_clean[l] <= 1'b0;
        end
        if (lane_input_advance[l]) begin
          lane_output_stamp[l] <= lane_input_stamp[l];
          lane_output_clean[l] <= lane_input_clean[l];
        end else if (lane_valid[l] && !lane_ready[l]) begin
          lane_output_clean[l] <= 1'b0;
        end
      end
    end
  end

  // Queue copies
  // A k-mer that is not granted in the cycle after its queue write has met a conflict.
  logic [15:0]              queue_stamp    [LANES][LANES][QUEUE_DEPTH];
  logic                     queue_clean    [LANES][LANES][QUEUE_DEPTH];
  logic [15:0]              queue_deadline [LANES][LANES][QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] queue_write    [LANES][LANES];
  logic [POINTER_WIDTH-1:0] queue_read     [LANES][LANES];
  logic [LANES-1:0]         granted_lane   [LANES];
  logic [15:0]              granted_stamp  [LANES];
  logic                     granted_clean  [LANES];

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      granted_lane[b] = check_pop[b];
      granted_stamp[b] = '0;
      granted_clean[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (granted_lane[b][l]) begin
          granted_stamp[b] = queue_stamp[l][b][queue_read[l][b]];
          granted_clean[b] = queue_clean[l][b][queue_read[l][b]]
                             && (queue_deadline[l][b][queue_read[l][b]] == check_time);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < LANES; b++) begin
        if (!reset_n) begin
          queue_write[l][b] <= '0;
          queue_read[l][b] <= '0;
        end else begin
          if (lane_valid[l] && lane_ready[l] && int'(lane_bank[l]) == b) begin
            queue_stamp[l][b][queue_write[l][b]] <= lane_output_stamp[l];
            queue_clean[l][b][queue_write[l][b]] <= lane_output_clean[l];
            queue_deadline[l][b][queue_write[l][b]] <= check_time + 16'd1;
            queue_write[l][b] <= POINTER_WIDTH'((int'(queue_write[l][b]) + 1) % QUEUE_DEPTH);
          end
          if (granted_lane[b][l])
            queue_read[l][b] <= POINTER_WIDTH'((int'(queue_read[l][b]) + 1) % QUEUE_DEPTH);
        end
      end
    end
  end

  // Bank pipeline copies
  // A k-mer granted in cycle t writes its count in cycle t + 4 unless it probes, and a probe re-enters the address
  // stage while the bank takes no grant.
  logic [LANES-1:0] stage_valid [4];
  logic [15:0]      stage_stamp [4][LANES];
  logic [LANES-1:0] stage_clean [4];
  logic [LANES-1:0] probed;

  assign probed = stage_valid[3] & ~bank_retire;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < LANES; b++) begin
      if (!reset_n) begin
        for (int s = 0; s < 4; s++)
          stage_valid[s][b] <= 1'b0;
      end else begin
        stage_valid[0][b] <= granted_lane[b] != '0;
        stage_stamp[0][b] <= granted_stamp[b];
        stage_clean[0][b] <= granted_clean[b];
        stage_valid[1][b] <= stage_valid[0][b] || probed[b];
        stage_stamp[1][b] <= probed[b] ? stage_stamp[3][b] : stage_stamp[0][b];
        stage_clean[1][b] <= stage_clean[0][b] && !probed[b];
        stage_valid[2][b] <= stage_valid[1][b];
        stage_stamp[2][b] <= stage_stamp[1][b];
        stage_clean[2][b] <= stage_clean[1][b];
        stage_valid[3][b] <= stage_valid[2][b];
        stage_stamp[3][b] <= stage_stamp[2][b];
        stage_clean[3][b] <= stage_clean[2][b];
      end
    end
  end

  // Latency and tracking assertions
  for (genvar b = 0; b < LANES; b++) begin : g_latency
    latency_tracked : assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || check_armed != CHECK_ARMED)
      bank_retire[b] |-> stage_valid[3][b]);
    latency_probe_alone : assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || check_armed != CHECK_ARMED)
      probed[b] |-> !stage_valid[0][b]);
    latency_bound : assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || check_armed != CHECK_ARMED)
      bank_retire[b] && stage_clean[3][b] |-> (check_time - stage_stamp[3][b]) <= 16'd10);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    lane_tracked : assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || check_armed != CHECK_ARMED)
      lane_output_valid[l] == lane_valid[l]);
  end

endmodule
