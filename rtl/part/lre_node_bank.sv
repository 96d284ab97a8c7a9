// Node bank: node table lookup and insert, linear probe, insert write buffer
// and edge-count read-modify-write, with the score table for the search.
// A k-mer reads its bucket and edge-count word in cycle 6, compares its key in
// cycle 7, increments its count in cycle 8 and writes the count in cycle 9.
// Bucket images not yet in the node table sit whole in the write buffer, and a
// k-mer whose bucket is buffered or held by the k-mer just ahead takes that
// image and leaves the node table port to a drain, as an idle cycle does.
// Count words not yet in the register file are forwarded whole.
module lre_node_bank #(
  parameter int BUFFER_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         grant_valid,
  input  logic [7:0]   grant_bucket,
  input  logic [61:0]  grant_key,
  input  logic [1:0]   grant_pred_base,
  input  logic         grant_has_pred,
  input  logic         grant_is_ref,
  input  logic         queue_pending,
  output logic         bank_accept,

  output logic         busy,
  output logic         table_full,
  output logic         retire,

  input  logic         clear_start,
  output logic         clear_done,

  input  logic         search_mode,
  input  logic         search_node_enable,
  input  logic         search_node_write,
  input  logic [7:0]   search_node_address,
  input  logic [127:0] search_node_write_data,
  output logic [127:0] node_read_data,
  input  logic         search_count_enable,
  input  logic [7:0]   search_count_address,
  output logic [63:0]  count_read_data,
  input  logic         search_score_enable,
  input  logic         search_score_write,
  input  logic [7:0]   search_score_address,
  input  logic [63:0]  search_score_write_data,
  output logic [63:0]  score_read_data
);

  // A k-mer may examine every bucket of its bank, so the bank is full only
  // when all of its slots are.
  localparam logic [7:0] LAST_PROBE = 8'd255;

  // Address stage, loaded in cycle 5
  logic         address_valid;
  logic [7:0]   address_bucket;
  logic [61:0]  address_key;
  logic [1:0]   address_pred_base;
  logic         address_has_pred;
  logic         address_is_ref;
  logic [7:0]   address_probe_count;

  // Compare stage, loaded in cycle 6
  logic                    compare_valid;
  logic [7:0]              compare_bucket;
  logic [61:0]             compare_key;
  logic [1:0]              compare_pred_base;
  logic                    compare_has_pred;
  logic                    compare_is_ref;
  logic [7:0]              compare_probe_count;
  logic [BUFFER_DEPTH-1:0] compare_target;
  logic                    compare_forward;
  logic [126:0]            compare_forward_image;
  logic                    compare_count_forward;
  logic [63:0]             compare_count_word;

  // Count stage, loaded in cycle 7
  logic         count_valid;
  logic         count_found;
  logic         count_probe;
  logic         count_drop;
  logic         count_slot;
  logic [7:0]   count_bucket;
  logic [61:0]  count_key;
  logic [1:0]   count_pred_base;
  logic         count_has_pred;
  logic         count_is_ref;
  logic [7:0]   count_probe_count;
  logic         count_chain;
  logic [63:0]  count_word;

  // Write stage, loaded in cycle 8
  logic         write_valid;
  logic         write_update;
  logic [7:0]   write_bucket;
  logic [63:0]  write_word;

  // Insert write buffer
  // Slot 0 of a buffered or forwarded image is always filled, so its valid
  // bit is not stored.
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [7:0]              buffer_bucket [BUFFER_DEPTH];
  logic [126:0]            buffer_image  [BUFFER_DEPTH];

  // Clear sequence
  logic       clearing;
  logic [7:0] clear_address;

  logic search_count_select;

  // Memory ports
  logic         node_enable;
  logic         node_write;
  logic [7:0]   node_address;
  logic [127:0] node_write_data;

  logic [1:0]   count_read_enable;
  logic [6:0]   count_read_address;
  logic [63:0]  count_table_data [2];
  logic [1:0]   count_write_enable;
  logic [6:0]   count_write_address;
  logic [63:0]  count_write_data;
  logic [63:0]  count_write_mask;

  logic         score_enable;
  logic         score_write;
  logic [7:0]   score_address;
  logic [63:0]  score_write_data;

  // Bank clock
  logic bank_clk;
  logic bank_clock_enable;

  assign busy = queue_pending || address_valid || compare_valid || count_valid || write_valid || (|buffer_valid);

  assign bank_clock_enable = busy || clearing || clear_start || clear_done || search_mode || !reset_n;

  lre_clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (bank_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // Grant acceptance
  // Every k-mer in cycles 6 and 7 may still take a free buffer entry, so a new
  // grant needs one more free entry than those two hold between them. A probe
  // re-entry from the count stage takes the place of a grant. The free entries
  // are counted up to three only, as a thermometer in a tree of two-input
  // merges, because the count is part of the grant loop.
  logic       probe_reentry;
  logic [2:0] free_tree [1:2*BUFFER_DEPTH-1];
  logic [2:0] free_entries;
  logic       buffer_room;

  function automatic logic [2:0] merge_free(input logic [2:0] left, input logic [2:0] right);
    return {left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]),
            left[1] | right[1] | (left[0] & right[0]),
            left[0] | right[0]};
  endfunction

  assign probe_reentry = count_valid && count_probe;

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++)
      free_tree[BUFFER_DEPTH + i] = {2'b00, !buffer_valid[i]};
    for (int n = BUFFER_DEPTH - 1; n > 0; n--)
      free_tree[n] = merge_free(free_tree[2 * n], free_tree[2 * n + 1]);
    free_entries = free_tree[1];

    case ({address_valid, compare_valid})
      2'b00:   buffer_room = free_entries[0];
      2'b11:   buffer_room = free_entries[2];
      default: buffer_room = free_entries[1];
    endcase
  end

  assign bank_accept = !probe_reentry && !clearing && !clear_start && !search_mode && buffer_room;

  // Cycle 5: grant or probe re-entry into the address stage
  logic [7:0] next_bucket;

  assign next_bucket = probe_reentry ? count_bucket + 8'd1 : grant_bucket;

  always_ff @(posedge bank_clk) begin
    if (!reset_n || clear_start)
      address_valid <= 1'b0;
    else
      address_valid <= probe_reentry || grant_valid;
  end

  always_ff @(posedge bank_clk) begin
    address_bucket <= next_bucket;
    if (probe_reentry) begin
      address_key <= count_key;
      address_pred_base <= count_pred_base;
      address_has_pred <= count_has_pred;
      address_is_ref <= count_is_ref;
      address_probe_count <= count_probe_count + 8'd1;
    end else begin
      address_key <= grant_key;
      address_pred_base <= grant_pred_base;
      address_has_pred <= grant_has_pred;
      address_is_ref <= grant_is_ref;
      address_probe_count <= '0;
    end
  end

  // Lowest set bit, as a flat OR of the bits below each one
  function automatic logic [BUFFER_DEPTH-1:0] lowest_set(input logic [BUFFER_DEPTH-1:0] bits);
    logic [BUFFER_DEPTH-1:0] below;
    for (int i = 0; i < BUFFER_DEPTH; i++)
      below[i] = |(bits & ((BUFFER_DEPTH'(1) << i) - BUFFER_DEPTH'(1)));
    return bits & ~below;
  endfunction

  // Cycle 6: buffer hit, target, forwarded image and count forward
  // The bucket is matched against the valid entries and the k-mer ahead here,
  // a cycle after the grant, to keep both compares out of the grant loop. An
  // entry drained in an earlier cycle is in the node table, and an entry that
  // the k-mer ahead fills at the end of this cycle is covered by following
  // that k-mer. The target is the entry that holds this bucket, or the one the
  // k-mer ahead may fill for it, or else a free entry that the k-mer ahead
  // cannot take. The image of the k-mer ahead is its complete view of the
  // bucket, inserted or not, so it wins over the buffer.
  logic [BUFFER_DEPTH-1:0] buffer_match;
  logic [BUFFER_DEPTH-1:0] buffer_open;
  logic [BUFFER_DEPTH-1:0] buffer_pick;
  logic [BUFFER_DEPTH-1:0] address_target;
  logic                    follow_ahead;
  logic                    address_skip;
  logic [126:0]            inserted_image;
  logic [126:0]            selected_image;

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++)
      buffer_match[i] = buffer_valid[i] && (buffer_bucket[i] == address_bucket);
    follow_ahead = compare_valid && (compare_bucket == address_bucket);
    address_skip = address_valid && (follow_ahead || (|buffer_match));
    buffer_open = ~buffer_valid & ~(compare_target & {BUFFER_DEPTH{compare_valid}});

    buffer_pick = lowest_set(buffer_open);

    if (|buffer_match)
      address_target = buffer_match;
    else if (follow_ahead)
      address_target = compare_target;
    else
      address_target = buffer_pick;
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_n || clear_start)
      compare_valid <= 1'b0;
    else
      compare_valid <= address_valid;
  end

  always_ff @(posedge bank_clk) begin
    compare_bucket <= address_bucket;
    compare_key <= address_key;
    compare_pred_base <= address_pred_base;
    compare_has_pred <= address_has_pred;
    compare_is_ref <= address_is_ref;
    compare_probe_count <= address_probe_count;
    compare_target <= address_target;
    compare_forward <= follow_ahead || (|buffer_match);
    compare_forward_image <= follow_ahead ? inserted_image : selected_image;
    compare_count_forward <= write_valid && write_update && (write_bucket == address_bucket);
    compare_count_word <= write_word;
  end

  // Cycle 7: bucket image and key compare
  logic [127:0] bucket_image;
  logic [63:0]  slot0;
  logic [63:0]  slot1;
  logic [62:0]  new_entry;
  logic         hit0;
  logic         hit1;
  logic         insert0;
  logic         insert1;
  logic         bucket_full;
  logic         drop;
  logic [63:0]  new_slot1;

  // Compare the macro word and the forwarded image apart, so that only a
  // small mux follows the macro's clock-to-output delay.
  logic [127:0] forward_image;
  logic         stored_hit0;
  logic         stored_hit1;
  logic         forward_hit0;
  logic         forward_hit1;

  assign forward_image = {compare_forward_image[126:63], 1'b1, compare_forward_image[62:0]};
  assign stored_hit0 = node_read_data[63] && (node_read_data[61:0] == compare_key);
  assign stored_hit1 = node_read_data[127] && (node_read_data[125:64] == compare_key);
  assign forward_hit0 = forward_image[61:0] == compare_key;
  assign forward_hit1 = forward_image[127] && (forward_image[125:64] == compare_key);

  assign bucket_image = compare_forward ? forward_image : node_read_data;
  assign slot0 = bucket_image[63:0];
  assign slot1 = bucket_image[127:64];
  assign hit0 = compare_forward ? forward_hit0 : stored_hit0;
  assign hit1 = compare_forward ? forward_hit1 : stored_hit1;

  // Slot 1 is never filled before slot 0, so an empty slot 0 means an empty
  // bucket and needs no compare.
  assign insert0 = !slot0[63];
  assign insert1 = slot0[63] && !slot1[63] && !hit0;
  assign bucket_full = slot0[63] && slot1[63] && !hit0 && !hit1;
  assign drop = bucket_full && (compare_probe_count == LAST_PROBE);

  // Slot 1 takes the key whenever it is empty behind a filled slot 0, and only
  // its valid bit waits for the compare, to keep the compare's fan-out small.
  // A hit in slot 0 then leaves an invalid copy of the key in slot 1, which the
  // drain clears.
  assign new_entry = {compare_is_ref, compare_key};
  assign new_slot1[62:0] = (slot0[63] && !slot1[63]) ? new_entry : slot1[62:0];
  assign new_slot1[63] = slot1[63] || insert1;
  assign inserted_image = {new_slot1, insert0 ? new_entry : slot0[62:0]};

  // Count word base
  logic        count_from_write;
  logic [63:0] stored_count_word;
  logic [63:0] base_count_word;

  assign count_from_write = write_valid && write_update && (write_bucket == compare_bucket);
  assign stored_count_word = compare_bucket[0] ? count_table_data[1] : count_table_data[0];

  always_comb begin
    if (count_from_write)
      base_count_word = write_word;
    else if (compare_count_forward)
      base_count_word = compare_count_word;
    else
      base_count_word = stored_count_word;
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_n || clear_start)
      count_valid <= 1'b0;
    else
      count_valid <= compare_valid;
  end

  always_ff @(posedge bank_clk) begin
    count_found <= !bucket_full;
    count_probe <= bucket_full && !drop;
    count_drop <= drop;
    count_slot <= hit1 || insert1;
    count_bucket <= compare_bucket;
    count_key <= compare_key;
    count_pred_base <= compare_pred_base;
    count_has_pred <= compare_has_pred;
    count_is_ref <= compare_is_ref;
    count_probe_count <= compare_probe_count;
    count_chain <= count_valid && count_found && count_has_pred && (count_bucket == compare_bucket);
    count_word <= base_count_word;
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_n || clear_start)
      table_full <= 1'b0;
    else if (count_valid && count_drop)
      table_full <= 1'b1;
  end

  // Cycle 8: count select and saturating increment
  logic [63:0] chained_word;
  logic [2:0]  count_byte;
  logic [7:0]  old_count;
  logic [7:0]  new_count;
  logic [63:0] updated_word;

  assign chained_word = count_chain ? write_word : count_word;
  assign count_byte = {count_slot, count_pred_base};

  always_comb begin
    old_count = '0;
    for (int j = 0; j < 8; j++) begin
      if (count_byte == 3'(j))
        old_count = chained_word[8*j +: 8];
    end
    new_count = (&old_count) ? old_count : old_count + 8'd1;
    updated_word = chained_word;
    for (int j = 0; j < 8; j++) begin
      if (count_byte == 3'(j))
        updated_word[8*j +: 8] = new_count;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_n || clear_start)
      write_valid <= 1'b0;
    else
      write_valid <= count_valid && !count_probe;
  end

  always_ff @(posedge bank_clk) begin
    write_update <= count_found && count_has_pred;
    write_bucket <= count_bucket;
    write_word <= updated_word;
  end

  // Cycle 9: retire and count write
  assign retire = write_valid;

  // Insert write buffer
  // An entry is loaded whenever its target k-mer leaves the compare stage,
  // with the image unchanged on a hit or a probe, but it only turns valid on
  // an insert. One entry drains in every cycle that the address stage leaves
  // the port free, so a k-mer that skips its read may see its own entry drain.
  // Its image is taken in the same cycle, and an insert that meets the drain
  // of its entry leaves the entry valid with the new image.
  //
  // The entry to drain is picked a cycle ahead, to keep the priority pick off
  // the path to the macro: the lowest entry that is valid and not draining in
  // this cycle. Such an entry is still valid in the next, and an entry that
  // turns valid in this cycle waits one cycle longer.
  logic                    drain_enable;
  logic [127:0]            drain_image;
  logic [126:0]            drain_source;
  logic [BUFFER_DEPTH-1:0] drain_select;
  logic [BUFFER_DEPTH-1:0] buffer_load;
  logic [7:0]              drain_bucket;

  always_ff @(posedge bank_clk) begin
    if (!reset_n || clear_start)
      drain_select <= '0;
    else
      drain_select <= lowest_set(buffer_valid & ~(drain_select & {BUFFER_DEPTH{drain_enable}}));
  end

  always_comb begin
    drain_enable = (|drain_select) && (!address_valid || address_skip) && !clearing;

    selected_image = '0;
    drain_bucket = '0;
    drain_source = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      selected_image = selected_image | (buffer_image[i] & {127{buffer_match[i]}});
      drain_bucket = drain_bucket | (buffer_bucket[i] & {8{drain_select[i]}});
      drain_source = drain_source | (buffer_image[i] & {127{drain_select[i]}});
    end
    drain_image[127] = drain_source[126];
    drain_image[126:64] = drain_source[125:63] & {63{drain_source[126]}};
    drain_image[63] = 1'b1;
    drain_image[62:0] = drain_source[62:0];

    buffer_load = compare_target & {BUFFER_DEPTH{compare_valid}};
  end

  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (!reset_n || clear_start)
        buffer_valid[i] <= 1'b0;
      else if (buffer_load[i] && (insert0 || insert1))
        buffer_valid[i] <= 1'b1;
      else if (drain_enable && drain_select[i])
        buffer_valid[i] <= 1'b0;
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic         entry_clk;
    logic [7:0]   entry_bucket;
    logic [126:0] entry_image;

    lre_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (buffer_load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bucket <= compare_bucket;
      entry_image <= inserted_image;
    end

    assign buffer_bucket[i] = entry_bucket;
    assign buffer_image[i] = entry_image;
  end

  // Clear sequence
  always_ff @(posedge bank_clk) begin
    if (!reset_n) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && !clear_start && (clear_address == 8'hff);
      if (clear_start)
        clearing <= 1'b1;
      else if (clear_address == 8'hff)
        clearing <= 1'b0;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (clear_start || !clearing)
      clear_address <= '0;
    else
      clear_address <= clear_address + 8'd1;
  end

  // Node table port
  // The build is drained in search mode, so the mux selects come from the
  // bank's own registers and search_mode only qualifies the enable.
  always_comb begin
    if (clearing) begin
      node_enable = 1'b1;
      node_write = 1'b1;
      node_address = clear_address;
      node_write_data = '0;
    end else if (address_valid && !address_skip) begin
      node_enable = 1'b1;
      node_write = 1'b0;
      node_address = address_bucket;
      node_write_data = drain_image;
    end else if (drain_enable) begin
      node_enable = 1'b1;
      node_write = 1'b1;
      node_address = drain_bucket;
      node_write_data = drain_image;
    end else begin
      node_enable = search_mode && search_node_enable;
      node_write = search_node_write;
      node_address = search_node_address;
      node_write_data = search_node_write_data;
    end
  end

  lre_sram_256x128 u_node_table (
    .clk        (core_clk),
    .enable     (node_enable),
    .write      (node_write),
    .address    (node_address),
    .write_data (node_write_data),
    .read_data  (node_read_data)
  );

  // Edge-count register files
  // The count write carries the whole forwarded word, so the bit mask stays
  // open.
  logic search_count_read;

  assign search_count_read = search_mode && search_count_enable;

  always_ff @(posedge bank_clk) begin
    if (search_count_read)
      search_count_select <= search_count_address[0];
  end

  always_comb begin
    count_read_enable[0] = (address_valid && address_has_pred && !address_bucket[0])
                           || (search_count_read && !search_count_address[0]);
    count_read_enable[1] = (address_valid && address_has_pred && address_bucket[0])
                           || (search_count_read && search_count_address[0]);
    count_read_address = address_valid ? address_bucket[7:1] : search_count_address[7:1];

    if (clearing) begin
      count_write_enable = {2{!clear_address[7]}};
      count_write_address = clear_address[6:0];
      count_write_data = '0;
    end else begin
      count_write_enable[0] = write_valid && write_update && !write_bucket[0];
      count_write_enable[1] = write_valid && write_update && write_bucket[0];
      count_write_address = write_bucket[7:1];
      count_write_data = write_word;
    end
    count_write_mask = '1;
  end

  for (genvar r = 0; r < 2; r++) begin : g_count
    lre_rf_128x64 u_count_table (
      .clk           (core_clk),
      .read_enable   (count_read_enable[r]),
      .read_address  (count_read_address),
      .read_data     (count_table_data[r]),
      .write_enable  (count_write_enable[r]),
      .write_address (count_write_address),
      .write_data    (count_write_data),
      .write_mask    (count_write_mask)
    );
  end

  assign count_read_data = search_count_select ? count_table_data[1] : count_table_data[0];

  // Score table port
  always_comb begin
    if (clearing) begin
      score_enable = 1'b1;
      score_write = 1'b1;
      score_address = clear_address;
      score_write_data = '0;
    end else begin
      score_enable = search_mode && search_score_enable;
      score_write = search_score_write;
      score_address = search_score_address;
      score_write_data = search_score_write_data;
    end
  end

  lre_sram_256x64 u_score_table (
    .clk        (core_clk),
    .enable     (score_enable),
    .write      (score_write),
    .address    (score_address),
    .write_data (score_write_data),
    .read_data  (score_read_data)
  );

endmodule
