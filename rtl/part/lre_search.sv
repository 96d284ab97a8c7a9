// Search engine: cycle check, scores and the eight best paths of the pruned graph
// A first sweep marks in every node's score entry the pruned out-edges that its successors' in-counts show. We then
// walk the graph depth first from the source and from every unvisited node with a pruned in-edge, keeping the stack
// in the score table (an open entry holds its parent's first base), and a back edge ends the search with the cycle
// flag. Each node closed in post-order gets its score, back-pointer, path length and path count (saturated at
// eight), and the accepted paths are then walked from the source, emitting their bases and creating candidates
// after their last deviation.
module lre_search #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    active,

  input  logic                    start,
  input  logic [4:0]              kmer_length,
  input  logic [7:0]              prune_count,
  input  logic [61:0]             source_key,
  input  logic [61:0]             sink_key,
  output logic                    done,
  output logic                    cycle_found,
  output logic [3:0]              path_count,

  output logic                    path_valid,
  input  logic                    path_ready,
  output logic [15:0]             path_length,
  output logic [15:0]             path_score,
  output logic                    base_valid,
  input  logic                    base_ready,
  output logic [1:0]              base_code,

  output logic [LANES-1:0]        node_enable,
  output logic [LANES-1:0]        count_enable,
  output logic [LANES-1:0]        score_enable,
  output logic                    score_write,
  output logic [7:0]              bank_address,
  output logic [63:0]             score_write_data,
  input  logic [LANES-1:0][127:0] node_read_data,
  input  logic [LANES-1:0][63:0]  count_read_data,
  input  logic [LANES-1:0][63:0]  score_read_data
);

  // Score entry: [31:17] score[14:0], [16:15] back-pointer, [14:3] length in edges, [2:0] path count (8 as 0).
  // A real score is never below -32767, so bit 15 is the OR of the others. Length 0 with a count other than 1 marks
  // the entries that are not closed real nodes: count 0 unvisited, 2 open, 3 closed without a path. Unvisited and
  // open entries keep the node's out-edge mask in [31:28], and an open entry its parent's mask in [27:24], its
  // parent flag in [17] and its parent's first base in [16:15].
  //
  // The marks exist because a lookup of an absent key runs to the first bucket with a free slot, which in a full
  // bank is all 256 of them, while a present key sits close to its home bucket.
  localparam logic [2:0] CODE_OPEN = 3'd2;
  localparam logic [2:0] CODE_DEAD = 3'd3;
  localparam logic [31:0] ENTRY_SINK = 32'd1;
  localparam logic [31:0] ENTRY_DEAD = {29'd0, CODE_DEAD};
  localparam logic [16:0] SCORE_FLOOR = -17'sd32767;
  localparam int SWEEP_LAST = LANES * 256 - 1;

  typedef enum logic [4:0] {
    IDLE,
    MARK,
    MARK_NEXT,
    MARK_WAIT,
    ROOT_WAIT,
    DFS_WAIT,
    DECIDE,
    SCORE_0,
    SCORE_1,
    SCORE_2,
    SCORE_3,
    SCORE_4,
    SCORE_5,
    FINISH,
    SWEEP,
    REPORT_WAIT,
    REPORT,
    PATH_WORD,
    SOURCE_BASES,
    STEP,
    STEP_WAIT,
    STEP_CHECK,
    BRANCH_WAIT,
    OFFER,
    EMIT,
    PATH_END,
    PATH_WAIT
  } state_t;

  state_t state;

  // Paths accepted so far, zero until the paths start
  logic [3:0] accepted;

  // Engine clock
  logic engine_clk;
  logic gate_enable;

  assign gate_enable = active || (state != IDLE) || !reset_n;

  lre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Key arithmetic
  function automatic logic [15:0] rotate_left(input logic [15:0] value, input int amount);
    return (value << amount) | (value >> (16 - amount));
  endfunction

  function automatic logic [15:0] key_hash(input logic [61:0] key);
    logic [63:0] wide;
    wide = {2'b00, key};
    return wide[15:0] ^ rotate_left(wide[31:16], 3) ^ rotate_left(wide[47:32], 7) ^ rotate_left(wide[63:48], 11);
  endfunction

  function automatic logic [2:0] bank_of(input logic [7:0] hash_high);
    return 3'((11'(hash_high) * 11'(LANES)) >> 8);
  endfunction

  // L(x) = 16 floor(log2 x) plus the four bits below the leading one
  function automatic logic [7:0] log_weight(input logic [9:0] value);
    logic [3:0] exponent;
    logic [3:0] fraction;
    exponent = 4'd0;
    for (int i = 1; i < 10; i++) begin
      if (value[i])
        exponent = 4'(i);
    end
    fraction = 4'({value, 4'b0000} >> exponent);
    return {exponent, fraction};
  endfunction

  function automatic logic [16:0] widen_16(input logic [15:0] value);
    return {value[15], value};
  endfunction

  function automatic logic [17:0] widen_17(input logic [16:0] value);
    return {value[16], value};
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if ($signed(value) < $signed({SCORE_FLOOR[16], SCORE_FLOOR}))
      return SCORE_FLOOR[15:0];
    return value[15:0];
  endfunction

  function automatic logic [15:0] entry_score(input logic [14:0] score_bits);
    return {|score_bits, score_bits};
  endfunction

  function automatic logic entry_real(input logic [14:0] low);
    return (low[14:3] != 12'd0) || (low[2:0] == 3'd1);
  endfunction

  function automatic logic entry_open(input logic [14:0] low);
    return (low[14:3] == 12'd0) && (low[2:0] == CODE_OPEN);
  endfunction

  function automatic logic [3:0] entry_paths(input logic [2:0] code);
    if (code == 3'd0)
      return 4'd8;
    return {1'b0, code};
  endfunction

  function automatic logic [31:0] open_entry(input logic [3:0] out_mask, input logic [3:0] parent_mask,
                                             input logic has_parent, input logic [1:0] parent_base);
    return {out_mask, parent_mask, 6'd0, has_parent, parent_base, 12'd0, CODE_OPEN};
  endfunction

  function automatic logic [63:0] merge_entry(input logic [63:0] word, input logic slot, input logic [31:0] entry);
    if (slot)
      return {entry, word[31:0]};
    return {word[63:32], entry};
  endfunction

  // Region settings
  logic [4:0]  kmer;
  logic [7:0]  prune_floor;
  logic [61:0] key_mask;

  always_ff @(posedge engine_clk) begin
    if (state == IDLE && start) begin
      kmer <= kmer_length;
      prune_floor <= (prune_count == 8'd0) ? 8'd1 : prune_count;
      for (int i = 0; i < 62; i++)
        key_mask[i] <= (i < 2 * int'(kmer_length));
    end
  end

  // Current node
  logic [61:0] current_key;
  logic        current_found;
  logic [2:0]  current_bank;
  logic [7:0]  current_bucket;
  logic        current_slot;
  logic [63:0] current_word;
  logic [31:0] current_entry;
  logic [1:0]  current_first;
  logic        current_is_sink;
  logic [1:0]  current_back;

  assign current_entry = current_slot ? current_word[63:32] : current_word[31:0];
  assign current_back = current_entry[16:15];
  assign current_is_sink = (current_key == sink_key);

  function automatic logic [61:0] successor(input logic [59:0] key, input logic [1:0] base, input logic [61:0] mask);
    return {key, base} & mask;
  endfunction

  function automatic logic [1:0] first_base(input logic [61:0] key, input logic [4:0] length);
    return 2'(key >> (2 * (int'(length) - 1)));
  endfunction

  function automatic logic [61:0] parent_of(input logic [61:2] key, input logic [1:0] base, input logic [4:0] length);
    logic [61:0] high;
    high = 62'(base) << (2 * (int'(length) - 1));
    return {2'b00, key} | high;
  endfunction

  assign current_first = first_base(current_key, kmer);

  // Lookup pipeline: issue, macro read, data register, compare
  logic [4:0]  pending;
  logic [2:0]  issue_tag;
  logic [61:0] issue_key;
  logic [15:0] issue_hash;

  logic        address_valid;
  logic        address_sweep;
  logic        address_last;
  logic [2:0]  address_tag;
  logic [2:0]  address_bank;
  logic [7:0]  address_bucket;
  logic [7:0]  address_probes;

  logic        read_valid;
  logic        read_sweep;
  logic        read_last;
  logic [2:0]  read_tag;
  logic [2:0]  read_bank;
  logic [7:0]  read_bucket;
  logic [7:0]  read_probes;

  logic         compare_valid;
  logic         compare_sweep;
  logic         compare_last;
  logic [2:0]   compare_tag;
  logic [2:0]   compare_bank;
  logic [7:0]   compare_bucket;
  logic [7:0]   compare_probes;
  logic [127:0] compare_node;
  logic [63:0]  compare_count;
  logic [63:0]  compare_score;

  always_comb begin
    issue_tag = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (pending[i])
        issue_tag = 3'(i);
    end
  end

  assign issue_key = (issue_tag == 3'd4) ? current_key : successor(current_key[59:0], issue_tag[1:0], key_mask);
  assign issue_hash = key_hash(issue_key);

  // Compare against both slots
  logic [61:0] compare_key;
  logic        compare_hit_0;
  logic        compare_hit_1;
  logic        compare_hit;
  logic        compare_full;
  logic        compare_limit;
  logic        compare_slot;
  logic        resolve;
  logic        probe;
  logic [7:0]  compare_count_byte;

  assign compare_key = (compare_tag == 3'd4) ? current_key : successor(current_key[59:0], compare_tag[1:0], key_mask);
  assign compare_hit_0 = compare_node[63] && (compare_node[61:0] == compare_key);
  assign compare_hit_1 = compare_node[127] && (compare_node[125:64] == compare_key);
  assign compare_full = compare_node[63] && compare_node[127];
  assign compare_slot = !compare_hit_0;
  assign compare_hit = compare_hit_0 || compare_hit_1;
  assign compare_limit = (compare_probes == 8'd255);
  assign resolve = compare_valid && !compare_sweep && (compare_hit || !compare_full || compare_limit);
  assign probe = compare_valid && !compare_sweep && !compare_hit && compare_full && !compare_limit;
  assign compare_count_byte = compare_count[{compare_slot, current_first, 3'b000} +: 8];

  // Sweep roots: unvisited nodes with a pruned in-edge
  logic [1:0]  sweep_root;
  logic        sweep_hit;
  logic        sweep_issue;
  logic        flush;
  logic [10:0] sweep_index;
  logic        sweep_issued_all;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic inbound;
      inbound = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (compare_count[32 * s + 8 * p +: 8] >= prune_floor)
          inbound = 1'b1;
      end
      sweep_root[s] = compare_node[64 * s + 63] && (compare_score[32 * s +: 15] == 15'd0) && inbound;
    end
  end

  // Marks: every in-count that passes the prune count names a predecessor and its out-edge
  logic [7:0] mark_found;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++)
        mark_found[4 * s + p] = compare_node[64 * s + 63] && (compare_count[32 * s + 8 * p +: 8] >= prune_floor);
    end
  end

  logic mark_hit;

  logic [3:0] sweep_mask;

  assign sweep_mask = sweep_root[0] ? compare_score[31:28] : compare_score[63:60];
  assign sweep_hit = compare_valid && compare_sweep && (state == SWEEP) && (sweep_root != 2'b00);
  assign mark_hit = compare_valid && compare_sweep && (state == MARK) && (mark_found != 8'd0);
  assign flush = sweep_hit || mark_hit;
  assign sweep_issue = ((state == SWEEP) || (state == MARK)) && !sweep_issued_all && !flush;

  always_ff @(posedge engine_clk) begin
    if (!reset_n || flush) begin
      address_valid <= 1'b0;
    end else if (probe) begin
      address_valid <= 1'b1;
      address_sweep <= 1'b0;
      address_last <= 1'b0;
      address_tag <= compare_tag;
      address_bank <= compare_bank;
      address_bucket <= compare_bucket + 8'd1;
      address_probes <= compare_probes + 8'd1;
    end else if (pending != 5'd0) begin
      address_valid <= 1'b1;
      address_sweep <= 1'b0;
      address_last <= 1'b0;
      address_tag <= issue_tag;
      address_bank <= bank_of(issue_hash[15:8]);
      address_bucket <= issue_hash[7:0];
      address_probes <= 8'd0;
    end else if (sweep_issue) begin
      address_valid <= 1'b1;
      address_sweep <= 1'b1;
      address_last <= (int'(sweep_index) == SWEEP_LAST);
      address_tag <= 3'd0;
      address_bank <= sweep_index[10:8];
      address_bucket <= sweep_index[7:0];
      address_probes <= 8'd0;
    end else begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n || flush)
      read_valid <= 1'b0;
    else
      read_valid <= address_valid;
    read_sweep <= address_sweep;
    read_last <= address_last;
    read_tag <= address_tag;
    read_bank <= address_bank;
    read_bucket <= address_bucket;
    read_probes <= address_probes;
  end

  // Macro read data are registered before the compare
  logic [127:0] node_selected;
  logic [63:0]  count_selected;
  logic [63:0]  score_selected;

  always_comb begin
    node_selected = node_read_data[0];
    count_selected = count_read_data[0];
    score_selected = score_read_data[0];
    for (int i = 1; i < LANES; i++) begin
      if (int'(read_bank) == i) begin
        node_selected = node_read_data[i];
        count_selected = count_read_data[i];
        score_selected = score_read_data[i];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n || flush)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_valid;
    compare_sweep <= read_sweep;
    compare_last <= read_last;
    compare_tag <= read_tag;
    compare_bank <= read_bank;
    compare_bucket <= read_bucket;
    compare_probes <= read_probes;
    if (read_valid) begin
      compare_node <= node_selected;
      compare_count <= count_selected;
      compare_score <= score_selected;
    end
  end

  logic batch_busy;

  assign batch_busy = (pending != 5'd0) || address_valid || read_valid || compare_valid;

  // Successor results
  logic        lookup_found  [4];
  logic [2:0]  lookup_bank   [4];
  logic [7:0]  lookup_bucket [4];
  logic        lookup_slot   [4];
  logic [63:0] lookup_word   [4];
  logic [7:0]  lookup_count  [4];

  always_ff @(posedge engine_clk) begin
    if (resolve && compare_tag != 3'd4) begin
      lookup_found[compare_tag[1:0]] <= compare_hit;
      lookup_bank[compare_tag[1:0]] <= compare_bank;
      lookup_bucket[compare_tag[1:0]] <= compare_bucket;
      lookup_slot[compare_tag[1:0]] <= compare_slot;
      lookup_word[compare_tag[1:0]] <= compare_score;
      lookup_count[compare_tag[1:0]] <= compare_count_byte;
    end
  end

  // Successor decode
  logic [31:0] successor_entry  [4];
  logic [3:0]  successor_pruned;
  logic [3:0]  successor_open;
  logic [3:0]  successor_unvisited;
  logic [3:0]  successor_real;
  logic [1:0]  push_base;

  // During the walk only the marked successors are looked up, so the others' results are stale
  logic [3:0] current_mask;

  assign current_mask = (accepted == 4'd0) ? current_entry[31:28] : 4'b1111;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      successor_entry[b] = lookup_slot[b] ? lookup_word[b][63:32] : lookup_word[b][31:0];
      successor_pruned[b] = current_mask[b] && lookup_found[b] && (lookup_count[b] >= prune_floor);
      successor_open[b] = entry_open(successor_entry[b][14:0]);
      successor_unvisited[b] = (successor_entry[b][14:0] == 15'd0);
      successor_real[b] = entry_real(successor_entry[b][14:0]);
    end
    push_base = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (successor_pruned[b] && successor_unvisited[b])
        push_base = 2'(b);
    end
  end

  // Score pipeline
  logic [15:0] node_score       [4];
  logic [7:0]  pruned_count     [4];
  logic [7:0]  count_weight     [4];
  logic [15:0] successor_score  [4];
  logic [11:0] successor_length [4];
  logic [8:0]  weight           [4];
  logic [16:0] value            [4];
  logic [3:0]  edge_valid;
  logic [9:0]  total;
  logic [7:0]  total_weight;
  logic [15:0] current_score;
  logic [16:0] path_delta;

  always_comb begin
    for (int b = 0; b < 4; b++)
      node_score[b] = entry_score(successor_entry[b][31:17]);
  end

  always_ff @(posedge engine_clk) begin
    if (state == SCORE_0) begin
      for (int b = 0; b < 4; b++) begin
        pruned_count[b] <= successor_pruned[b] ? lookup_count[b] : 8'd0;
        count_weight[b] <= log_weight(10'(lookup_count[b]));
        edge_valid[b] <= successor_pruned[b] && successor_real[b];
        successor_score[b] <= node_score[b];
        successor_length[b] <= successor_entry[b][14:3];
      end
      current_score <= entry_score(current_entry[31:17]);
    end
    if (state == SCORE_1)
      total <= 10'(pruned_count[0]) + 10'(pruned_count[1]) + 10'(pruned_count[2]) + 10'(pruned_count[3]);
    if (state == SCORE_2) begin
      total_weight <= log_weight(total);
      path_delta <= widen_16(path_score) - widen_16(current_score);
    end
    if (state == SCORE_3) begin
      for (int b = 0; b < 4; b++)
        weight[b] <= {1'b0, count_weight[b]} - {1'b0, total_weight};
    end
    if (state == SCORE_4) begin
      for (int b = 0; b < 4; b++)
        value[b] <= widen_16(successor_score[b]) + {{8{weight[b][8]}}, weight[b]};
    end
  end

  // Best successor, smallest base on equal scores
  logic [15:0] clipped    [4];
  logic [15:0] pair_score [2];
  logic [1:0]  pair_base  [2];
  logic [1:0]  pair_any;
  logic [15:0] best_score_next;
  logic [1:0]  best_base_next;
  logic [5:0]  paths_sum;
  logic [15:0] best_score;
  logic [1:0]  best_base;
  logic        best_any;
  logic [2:0]  best_paths;

  always_comb begin
    for (int b = 0; b < 4; b++)
      clipped[b] = saturate(widen_17(value[b]));
    for (int p = 0; p < 2; p++) begin
      pair_any[p] = edge_valid[2 * p] || edge_valid[2 * p + 1];
      if (edge_valid[2 * p] && (!edge_valid[2 * p + 1] || $signed(clipped[2 * p]) >= $signed(clipped[2 * p + 1]))) begin
        pair_score[p] = clipped[2 * p];
        pair_base[p] = 2'(2 * p);
      end else begin
        pair_score[p] = clipped[2 * p + 1];
        pair_base[p] = 2'(2 * p + 1);
      end
    end
    if (pair_any[0] && (!pair_any[1] || $signed(pair_score[0]) >= $signed(pair_score[1]))) begin
      best_score_next = pair_score[0];
      best_base_next = pair_base[0];
    end else begin
      best_score_next = pair_score[1];
      best_base_next = pair_base[1];
    end
    paths_sum = 6'd0;
    for (int b = 0; b < 4; b++) begin
      if (edge_valid[b])
        paths_sum = paths_sum + 6'(entry_paths(successor_entry[b][2:0]));
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == SCORE_5) begin
      best_score <= best_score_next;
      best_base <= best_base_next;
      best_any <= pair_any != 2'b00;
      best_paths <= (paths_sum >= 6'd8) ? 3'd0 : paths_sum[2:0];
    end
  end

  logic [31:0] closed_entry;

  always_comb begin
    if (current_is_sink)
      closed_entry = ENTRY_SINK;
    else if (!best_any)
      closed_entry = ENTRY_DEAD;
    else
      closed_entry = {best_score[14:0], best_base, successor_length[best_base] + 12'd1, best_paths};
  end

  // Score table writes
  logic [63:0] pushed_word;

  assign pushed_word = merge_entry(lookup_word[push_base], lookup_slot[push_base],
                                   open_entry(successor_entry[push_base][31:28], current_entry[31:28], 1'b1,
                                              current_first));

  logic        write_valid;
  logic [2:0]  write_bank;
  logic [7:0]  write_bucket;
  logic [63:0] write_word;

  always_comb begin
    node_enable = '0;
    count_enable = '0;
    score_enable = '0;
    for (int i = 0; i < LANES; i++) begin
      if (address_valid && int'(address_bank) == i) begin
        node_enable[i] = 1'b1;
        count_enable[i] = 1'b1;
        score_enable[i] = 1'b1;
      end
      if (write_valid && int'(write_bank) == i)
        score_enable[i] = 1'b1;
    end
  end

  assign score_write = write_valid;
  assign bank_address = write_valid ? write_bucket : address_bucket;
  assign score_write_data = write_word;

  // Accepted paths: deviation position and base, and the set of accepted paths whose deviations a path carries
  logic [2:0]  path_index;
  logic [11:0] deviation_position [1:7];
  logic [1:0]  deviation_base     [1:7];
  logic [7:1]  deviation_set      [1:7];
  logic [7:1]  current_set;
  logic        path_deviates;
  logic [11:0] path_last_deviation;
  logic [11:0] position;
  logic [15:0] base_length;
  logic        creating;
  logic        deviation_hit;
  logic [1:0]  deviation_choice;
  logic [1:0]  next_base;
  logic [1:0]  offer_base;
  logic [4:0]  source_index;

  assign path_index = 3'(accepted - 4'd1);
  assign creating = (accepted != 4'd8) && (!path_deviates || position > path_last_deviation);

  always_comb begin
    deviation_hit = 1'b0;
    deviation_choice = 2'd0;
    for (int q = 1; q < 8; q++) begin
      if (current_set[q] && deviation_position[q] == position) begin
        deviation_hit = 1'b1;
        deviation_choice = deviation_base[q];
      end
    end
  end

  // Candidates
  logic        offer_valid;
  logic [15:0] offer_score;
  logic [15:0] offer_length;
  logic [11:0] offer_position;
  logic [1:0]  offer_edge;
  logic [2:0]  offer_parent;
  logic        list_pop;
  logic        list_empty;
  logic [15:0] top_score;
  logic [15:0] top_length;
  logic [2:0]  top_parent;
  logic [11:0] top_position;
  logic [1:0]  top_base;

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= (state == OFFER) && edge_valid[offer_base] && (offer_base != current_back);
    end
    offer_score <= saturate(widen_17(value[offer_base]) + widen_17(path_delta));
    offer_length <= base_length + 16'(successor_length[offer_base]);
    offer_position <= position;
    offer_edge <= offer_base;
    offer_parent <= path_index;
  end

  // The pop follows the capture of the top entry by a cycle, which keeps the list's shift control on a register
  always_ff @(posedge engine_clk) begin
    if (!reset_n)
      list_pop <= 1'b0;
    else
      list_pop <= (state == PATH_END) && (accepted != 4'd8) && !list_empty;
  end

  lre_candidate_list u_candidates (
    .clk             (engine_clk),
    .reset_n         (reset_n),
    .clear           (state == REPORT),
    .insert          (offer_valid),
    .insert_score    (offer_score),
    .insert_length   (offer_length),
    .insert_parent   (offer_parent),
    .insert_position (offer_position),
    .insert_base     (offer_edge),
    .pop             (list_pop),
    .empty           (list_empty),
    .top_score       (top_score),
    .top_length      (top_length),
    .top_parent      (top_parent),
    .top_position    (top_position),
    .top_base        (top_base)
  );

  logic [7:1] inherited_set;

  always_comb begin
    inherited_set = 7'd0;
    for (int q = 1; q < 8; q++) begin
      if (int'(top_parent) == q)
        inherited_set = deviation_set[q];
    end
  end

  // Result interface
  logic [1:0] source_base;

  assign source_base = 2'(current_key >> (2 * int'(source_index)));
  assign path_valid = (state == PATH_WORD);
  assign base_valid = (state == SOURCE_BASES) || (state == EMIT);
  assign base_code = (state == EMIT) ? next_base : source_base;

  // Marks of one bucket
  logic [61:0] mark_key [2];
  logic [7:0]  mark_bits;
  logic        mark_last;
  logic [1:0]  mark_base;
  logic [2:0]  mark_index;

  always_comb begin
    mark_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mark_bits[i])
        mark_index = 3'(i);
    end
  end

  // Entries written from the current node
  logic [63:0] root_word;
  logic [63:0] marked_word;

  assign root_word = merge_entry(current_word, current_slot, open_entry(current_entry[31:28], 4'd0, 1'b0, 2'b00));
  assign marked_word = merge_entry(current_word, current_slot, current_entry | (32'd1 << (28 + int'(mark_base))));

  // Control
  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      pending <= 5'd0;
      write_valid <= 1'b0;
      done <= 1'b0;
      cycle_found <= 1'b0;
      path_count <= 4'd0;
      sweep_issued_all <= 1'b0;
      accepted <= 4'd0;
    end else begin
      done <= 1'b0;
      write_valid <= 1'b0;

      if (pending != 5'd0 && !probe)
        pending[issue_tag] <= 1'b0;

      if (sweep_issue) begin
        sweep_index <= sweep_index + 11'd1;
        sweep_issued_all <= (int'(sweep_index) == SWEEP_LAST);
      end

      // Current node from a self lookup
      if (resolve && compare_tag == 3'd4) begin
        current_found <= compare_hit;
        current_bank <= compare_bank;
        current_bucket <= compare_bucket;
        current_slot <= compare_slot;
        current_word <= compare_score;
      end

      case (state)
        IDLE: begin
          if (start) begin
            cycle_found <= 1'b0;
            accepted <= 4'd0;
            sweep_index <= 11'd0;
            sweep_issued_all <= 1'b0;
            state <= MARK;
          end
        end

        // Every slot once, stopping at each bucket with marks to make
        MARK: begin
          if (mark_hit) begin
            mark_key[0] <= compare_node[61:0];
            mark_key[1] <= compare_node[125:64];
            mark_bits <= mark_found;
            mark_last <= compare_last;
            sweep_index <= {compare_bank, compare_bucket} + 11'd1;
            sweep_issued_all <= 1'b0;
            state <= MARK_NEXT;
          end else if (compare_valid && compare_sweep && compare_last) begin
            current_key <= source_key;
            pending <= 5'b10000;
            sweep_index <= 11'd0;
            sweep_issued_all <= 1'b0;
            state <= ROOT_WAIT;
          end
        end

        MARK_NEXT: begin
          if (mark_bits != 8'd0) begin
            current_key <= parent_of(mark_key[mark_index[2]][61:2], mark_index[1:0], kmer);
            mark_base <= mark_key[mark_index[2]][1:0];
            mark_bits[mark_index] <= 1'b0;
            pending <= 5'b10000;
            state <= MARK_WAIT;
          end else if (mark_last) begin
            current_key <= source_key;
            pending <= 5'b10000;
            sweep_index <= 11'd0;
            sweep_issued_all <= 1'b0;
            state <= ROOT_WAIT;
          end else begin
            state <= MARK;
          end
        end

        // The predecessor is always present, as its k-mer was issued before the count
        MARK_WAIT: begin
          if (!batch_busy) begin
            if (current_found) begin
              write_valid <= 1'b1;
              write_bank <= current_bank;
              write_bucket <= current_bucket;
              write_word <= marked_word;
            end
            state <= MARK_NEXT;
          end
        end

        // Source: open it, or go straight to the sweep when it is missing
        ROOT_WAIT: begin
          if (!batch_busy) begin
            if (current_found && current_entry[14:0] == 15'd0) begin
              write_valid <= 1'b1;
              write_bank <= current_bank;
              write_bucket <= current_bucket;
              write_word <= root_word;
              current_word <= root_word;
              pending <= {1'b0, current_entry[31:28]};
              state <= DFS_WAIT;
            end else begin
              state <= SWEEP;
            end
          end
        end

        DFS_WAIT: begin
          if (!batch_busy)
            state <= DECIDE;
        end

        // Back edge, descent into the smallest unvisited successor, or close
        DECIDE: begin
          if ((successor_pruned & successor_open) != 4'd0) begin
            cycle_found <= 1'b1;
            state <= REPORT;
            done <= 1'b1;
            path_count <= 4'd0;
          end else if ((successor_pruned & successor_unvisited) != 4'd0) begin
            write_valid <= 1'b1;
            write_bank <= lookup_bank[push_base];
            write_bucket <= lookup_bucket[push_base];
            write_word <= pushed_word;
            current_word <= pushed_word;
            current_bank <= lookup_bank[push_base];
            current_bucket <= lookup_bucket[push_base];
            current_slot <= lookup_slot[push_base];
            current_key <= successor(current_key[59:0], push_base, key_mask);
            pending <= {1'b0, successor_entry[push_base][31:28]};
            state <= DFS_WAIT;
          end else begin
            state <= SCORE_0;
          end
        end

        SCORE_0: state <= SCORE_1;
        SCORE_1: state <= SCORE_2;
        SCORE_2: state <= SCORE_3;
        SCORE_3: state <= SCORE_4;
        SCORE_4: state <= SCORE_5;
        SCORE_5: state <= (accepted == 4'd0) ? FINISH : OFFER;

        // Close the node and return to its parent
        FINISH: begin
          write_valid <= 1'b1;
          write_bank <= current_bank;
          write_bucket <= current_bucket;
          write_word <= merge_entry(current_word, current_slot, closed_entry);
          if (current_entry[17]) begin
            current_key <= parent_of(current_key[61:2], current_entry[16:15], kmer);
            pending <= {1'b1, current_entry[27:24]};
            state <= DFS_WAIT;
          end else begin
            state <= SWEEP;
          end
        end

        // Every slot once, resuming at the root's bucket after each walk
        SWEEP: begin
          if (sweep_hit) begin
            current_key <= sweep_root[0] ? compare_node[61:0] : compare_node[125:64];
            current_found <= 1'b1;
            current_bank <= compare_bank;
            current_bucket <= compare_bucket;
            current_slot <= !sweep_root[0];
            current_word <= merge_entry(compare_score, !sweep_root[0], open_entry(sweep_mask, 4'd0, 1'b0, 2'b00));
            write_valid <= 1'b1;
            write_bank <= compare_bank;
            write_bucket <= compare_bucket;
            write_word <= merge_entry(compare_score, !sweep_root[0], open_entry(sweep_mask, 4'd0, 1'b0, 2'b00));
            sweep_index <= {compare_bank, compare_bucket};
            sweep_issued_all <= 1'b0;
            pending <= {1'b0, sweep_mask};
            state <= DFS_WAIT;
          end else if (compare_valid && compare_sweep && compare_last) begin
            current_key <= source_key;
            pending <= 5'b10000;
            state <= REPORT_WAIT;
          end
        end

        REPORT_WAIT: begin
          if (!batch_busy) begin
            done <= 1'b1;
            if (current_found && entry_real(current_entry[14:0]))
              path_count <= entry_paths(current_entry[2:0]);
            else
              path_count <= 4'd0;
            state <= REPORT;
          end
        end

        // The best path follows back-pointers from the source
        REPORT: begin
          if (cycle_found || path_count == 4'd0) begin
            state <= IDLE;
          end else begin
            accepted <= 4'd1;
            current_set <= 7'd0;
            path_deviates <= 1'b0;
            path_last_deviation <= 12'd0;
            path_score <= entry_score(current_entry[31:17]);
            path_length <= 16'(kmer) + 16'(current_entry[14:3]);
            state <= PATH_WORD;
          end
        end

        PATH_WORD: begin
          if (path_ready) begin
            source_index <= kmer - 5'd1;
            position <= 12'd0;
            base_length <= 16'(kmer) + 16'd1;
            state <= SOURCE_BASES;
          end
        end

        SOURCE_BASES: begin
          if (base_ready) begin
            source_index <= source_index - 5'd1;
            if (source_index == 5'd0)
              state <= STEP;
          end
        end

        STEP: begin
          if (current_is_sink) begin
            state <= PATH_END;
          end else if (creating) begin
            next_base <= current_back;
            pending <= {1'b0, 4'(1) << current_back};
            state <= STEP_WAIT;
          end else begin
            next_base <= deviation_hit ? deviation_choice : current_back;
            pending <= {1'b0, 4'(1) << (deviation_hit ? deviation_choice : current_back)};
            state <= STEP_WAIT;
          end
        end

        STEP_WAIT: begin
          if (!batch_busy)
            state <= creating ? STEP_CHECK : EMIT;
        end

        // Equal path counts below eight leave no other valid edge, so no candidate and no further lookup
        STEP_CHECK: begin
          if (entry_paths(current_entry[2:0]) == entry_paths(successor_entry[next_base][2:0])
              && successor_entry[next_base][2:0] != 3'd0) begin
            state <= EMIT;
          end else begin
            pending <= {1'b0, ~(4'(1) << next_base)};
            state <= BRANCH_WAIT;
          end
        end

        BRANCH_WAIT: begin
          if (!batch_busy) begin
            offer_base <= 2'd0;
            state <= SCORE_0;
          end
        end

        OFFER: begin
          offer_base <= offer_base + 2'd1;
          if (offer_base == 2'd3)
            state <= EMIT;
        end

        EMIT: begin
          if (base_ready) begin
            current_key <= successor(current_key[59:0], next_base, key_mask);
            current_found <= lookup_found[next_base];
            current_bank <= lookup_bank[next_base];
            current_bucket <= lookup_bucket[next_base];
            current_slot <= lookup_slot[next_base];
            current_word <= lookup_word[next_base];
            position <= position + 12'd1;
            base_length <= base_length + 16'd1;
            state <= STEP;
          end
        end

        // Next path: the best candidate, with the deviations of its parent and its own
        PATH_END: begin
          if (accepted == 4'd8 || list_empty) begin
            state <= IDLE;
          end else begin
            deviation_position[accepted[2:0]] <= top_position;
            deviation_base[accepted[2:0]] <= top_base;
            deviation_set[accepted[2:0]] <= inherited_set | (7'd1 << path_index);
            current_set <= inherited_set | (7'd1 << path_index);
            path_deviates <= 1'b1;
            path_last_deviation <= top_position;
            path_score <= top_score;
            path_length <= top_length;
            accepted <= accepted + 4'd1;
            current_key <= source_key;
            pending <= 5'b10000;
            state <= PATH_WAIT;
          end
        end

        PATH_WAIT: begin
          if (!batch_busy)
            state <= PATH_WORD;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Check arming
  // The check waits for a reset. A 32-bit pattern arms it rather than a flag, because gate-level runs that
  // start from random register values could otherwise find a flag already set.
  localparam logic [31:0] CHECK_ARMED = 32'h5a3c_96e1;
  logic [31:0] check_armed;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_armed <= CHECK_ARMED;
  end

  closed_score : assert property (@(posedge engine_clk) disable iff (reset_n !== 1'b1 || check_armed != CHECK_ARMED)
    state == FINISH && !current_is_sink && best_any |-> best_score[15] == (best_score[14:0] != 15'd0));

endmodule
