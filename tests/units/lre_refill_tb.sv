`timescale 1ns/1ps

// Unit bench of the intake, read store and dispatchers, with the band's slices when BAND is set
// Each partition is a stand-in that takes its base stream and checks every beat against the
// regions that the bench sent on the read port, worked out from the interface specification.
// When a dispatcher loads a region's last beat, its stand-in may hold ready low for a long
// time, so that the intake can open, fill and close new regions in both of that partition's
// slots while the beat waits.
module lre_refill_tb #(
  parameter bit BAND = 1'b0
);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [2:0]   user;
    logic [7:0]   id;
  } beat_t;

  logic clk = 1'b0;
  logic port_reset_n = 1'b0;

  always #0.435 clk = ~clk;

  // Random numbers
  // The bench keeps its own generator, so that a seed gives the same run in any simulator.

  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Settings of the run

  int seed = 1;
  int regions_wanted = 2000;
  bit whole_beats = 1'b0;
  int gap_percent;
  int hold_percent;
  int hold_shortest;
  int hold_longest;
  int ready_percent [4];

  // Design under test

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [2:0]   s_axis_tuser = '0;
  logic [7:0]   s_axis_tid = '0;
  logic [4:0]   kmer_length = 5'd21;
  logic [5:0]   quality_threshold = 6'd10;
  logic [7:0]   prune_count = 8'd2;
  logic [3:0]   partition_busy = 4'd0;

  logic             store_write_valid;
  logic [2:0]       store_write_slot;
  logic [6:0]       store_write_word;
  logic [255:0]     store_write_data;
  logic [7:0]       slot_complete;
  logic [7:0][7:0]  slot_tag;
  logic [7:0][4:0]  slot_kmer_length;
  logic [7:0][7:0]  slot_prune_count;
  logic [7:0][9:0]  slot_reference_start;
  logic [7:0][10:0] slot_reference_end;
  logic [7:0]       slot_reference_complete;
  logic [7:0]       slot_truncated;
  logic [7:0][10:0] slot_end;
  logic [7:0]       slot_release;
  logic [7:0]       slot_occupied;
  logic             region_open;
  logic             region_started;

  lre_intake u_intake (
    .clk                     (clk),
    .port_reset_n            (port_reset_n),
    .scan_en                 (1'b0),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tready           (s_axis_tready),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tkeep            (s_axis_tkeep),
    .s_axis_tlast            (s_axis_tlast),
    .s_axis_tuser            (s_axis_tuser),
    .s_axis_tid              (s_axis_tid),
    .enable                  (1'b1),
    .kmer_length             (kmer_length),
    .quality_threshold       (quality_threshold),
    .prune_count             (prune_count),
    .partition_busy          (partition_busy),
    .store_write_valid       (store_write_valid),
    .store_write_slot        (store_write_slot),
    .store_write_word        (store_write_word),
    .store_write_data        (store_write_data),
    .slot_complete           (slot_complete),
    .slot_tag                (slot_tag),
    .slot_kmer_length        (slot_kmer_length),
    .slot_prune_count        (slot_prune_count),
    .slot_reference_start    (slot_reference_start),
    .slot_reference_end      (slot_reference_end),
    .slot_reference_complete (slot_reference_complete),
    .slot_truncated          (slot_truncated),
    .slot_end                (slot_end),
    .slot_release            (slot_release),
    .slot_occupied           (slot_occupied),
    .region_open             (region_open),
    .region_started          (region_started)
  );

  logic [3:0]        read_request;
  logic [3:0][7:0]   read_address;
  logic [3:0]        read_grant;
  logic [3:0][255:0] read_data;

  lre_read_store u_read_store (
    .clk          (clk),
    .write_valid  (store_write_valid),
    .write_slot   (store_write_slot),
    .write_word   (store_write_word),
    .write_data   (store_write_data),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data)
  );

  logic [3:0]       dispatch_valid;
  logic [3:0]       dispatch_ready;
  logic [3:0][31:0] dispatch_data;
  logic [3:0]       dispatch_last;
  logic [3:0]       region_sent;

  lre_dispatch u_dispatch [3:0] (
    .clk                     (clk),
    .port_reset_n            (port_reset_n),
    .scan_en                 (1'b0),
    .slot_complete           (slot_complete),
    .slot_tag                (slot_tag),
    .slot_kmer_length        (slot_kmer_length),
    .slot_prune_count        (slot_prune_count),
    .slot_reference_start    (slot_reference_start),
    .slot_reference_end      (slot_reference_end),
    .slot_reference_complete (slot_reference_complete),
    .slot_truncated          (slot_truncated),
    .slot_end                (slot_end),
    .slot_release            (slot_release),
    .read_request            (read_request),
    .read_address            (read_address),
    .read_grant              (read_grant),
    .read_data               (read_data),
    .base_valid              (dispatch_valid),
    .base_ready              (dispatch_ready),
    .base_data               (dispatch_data),
    .base_last               (dispatch_last),
    .region_sent             (region_sent)
  );

  // Streams to the stand-ins
  // With BAND set, partition p gets p + 1 slices, and slice k > 0 leaves reset one edge after
  // the core, as in the top.

  logic [3:0]       part_valid;
  logic [3:0]       part_ready = 4'd0;
  logic [3:0][32:0] part_data;
  logic [3:0]       band_reset_n;

  for (genvar p = 0; p < 4; p++) begin : g_stream
    lre_reset_pipe u_reset_pipe (
      .clk          (clk),
      .reset_n      (port_reset_n),
      .band_reset_n (band_reset_n[p])
    );

    if (BAND) begin : g_band
      localparam int SLICES = p + 1;

      logic [SLICES:0]       valid;
      logic [SLICES:0]       ready;
      logic [SLICES:0][32:0] data;
      logic [SLICES-1:0]     reset_n;

      assign valid[0] = dispatch_valid[p];
      assign dispatch_ready[p] = ready[0];
      assign data[0] = {dispatch_last[p], dispatch_data[p]};
      assign part_valid[p] = valid[SLICES];
      assign ready[SLICES] = part_ready[p];
      assign part_data[p] = data[SLICES];

      for (genvar k = 0; k < SLICES; k++) begin : g_slice
        assign reset_n[k] = k == 0 ? port_reset_n : band_reset_n[k];

        lre_stream_slice #(.WIDTH(33)) u_slice (
          .clk     (clk),
          .reset_n (reset_n[k]),
          .s_valid (valid[k]),
          .s_ready (ready[k]),
          .s_data  (data[k]),
          .m_valid (valid[k + 1]),
          .m_ready (ready[k + 1]),
          .m_data  (data[k + 1])
        );
      end
    end else begin : g_direct
      assign part_valid[p] = dispatch_valid[p];
      assign dispatch_ready[p] = part_ready[p];
      assign part_data[p] = {dispatch_last[p], dispatch_data[p]};
    end
  end

  // Stimulus
  // Regions of several sizes, with partial beats inside reads, ignored keep lanes, beats
  // dropped for a clear tkeep[0], beats outside any region, and regions cut by the next start.

  beat_t beats [$];
  int    regions_made = 0;
  bit    sending_done = 1'b0;

  function automatic beat_t random_beat();
    beat_t beat;

    for (int lane = 0; lane < 8; lane++)
      beat.data[32*lane +: 32] = random32();
    beat.keep = random32();
    beat.last = random32() % 2 == 1;
    beat.user = 3'(random32());
    beat.id = 8'(random32());
    return beat;
  endfunction

  task automatic make_region(input bit final_region);
    int  kind;
    int  reads;
    int  reference_read;
    int  shortest;
    int  longest;
    bit  cut;
    bit  first_of_region;

    kind = below(100);
    if (kind < 45) begin
      reads = 1 + below(2);
      shortest = 1;
      longest = 24;
    end else if (kind < 88) begin
      reads = 1 + below(6);
      shortest = 1;
      longest = 100;
    end else if (kind < 98) begin
      reads = 4 + below(17);
      shortest = 20;
      longest = 300;
    end else begin
      reads = 14 + below(10);
      shortest = 300;
      longest = 700;
    end
    reference_read = chance(15) ? -1 : below(reads);
    cut = !final_region && chance(5);
    first_of_region = 1'b1;

    for (int read = 0; read < reads; read++) begin
      int length;
      int left;
      bit partial_inside;
      bit first_of_read;

      length = shortest + below(longest - shortest + 1);
      left = length;
      partial_inside = !whole_beats && chance(20);
      first_of_read = 1'b1;

      // A cut region stops inside its last read, or just after it
      if (cut && read == reads - 1 && length > 1 && chance(70))
        left = length - 1 - below(length - 1);

      while (left > 0) begin
        beat_t beat;
        int    bases;

        if (chance(3)) begin
          beat = random_beat();
          beat.keep[0] = 1'b0;
          beats.push_back(beat);
        end

        bases = partial_inside ? 1 + below(left < 32 ? left : 32) : (left < 32 ? left : 32);
        beat = random_beat();
        beat.keep = bases == 32 ? '1 : (32'(1) << bases) - 1;
        if (bases < 31 && chance(20))
          beat.keep = beat.keep | (random32() << (bases + 1));
        beat.user[2] = first_of_region;
        beat.user[0] = first_of_read ? (read == reference_read) || chance(5) : beat.user[0];
        beat.last = left == bases && !(cut && read == reads - 1);
        beat.user[1] = left == bases && read == reads - 1 && !cut;
        beat.id = 8'(regions_made);
        beats.push_back(beat);
        left -= bases;
        first_of_region = 1'b0;
        first_of_read = 1'b0;
      end
    end

    regions_made++;

    // Beats outside a region, which the intake discards
    if (!final_region && !cut && chance(5)) begin
      int junk;

      junk = 1 + below(3);
      for (int index = 0; index < junk; index++) begin
        beat_t beat;

        beat = random_beat();
        beat.user[2] = 1'b0;
        beats.push_back(beat);
      end
    end
  endtask

  // Drive on the falling edge

  logic accepted = 1'b0;
  int   hold_left [4] = '{0, 0, 0, 0};

  always @(negedge clk) begin
    if (port_reset_n) begin
      if (accepted) begin
        void'(beats.pop_front());
        s_axis_tvalid <= 1'b0;
      end

      if (!s_axis_tvalid || accepted) begin
        if (beats.size() == 0 && regions_made < regions_wanted)
          make_region(regions_made == regions_wanted - 1);
        if (beats.size() == 0 && regions_made == regions_wanted)
          sending_done <= 1'b1;
        if (beats.size() != 0 && !chance(gap_percent)) begin
          s_axis_tvalid <= 1'b1;
          {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser, s_axis_tid} <= beats[0];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end

      // Settings change at any time, and each region keeps those of its first beat
      if (chance(1)) begin
        kmer_length <= 5'(15 + below(17));
        prune_count <= 8'(random32());
        quality_threshold <= 6'(random32());
      end

      for (int p = 0; p < 4; p++) begin
        if (below(300) == 0)
          partition_busy[p] <= ~partition_busy[p];
      end

      // Ready at the stand-ins, held low after some of the last beats a dispatcher loads
      for (int p = 0; p < 4; p++) begin
        if (hold_left[p] > 0)
          hold_left[p]--;
        if (slot_release[2*p +: 2] != 2'b00 && dispatch_valid[p] && dispatch_last[p] && chance(hold_percent))
          hold_left[p] = hold_shortest + below(hold_longest - hold_shortest + 1);
        part_ready[p] <= hold_left[p] == 0 && chance(ready_percent[p]);
      end
    end
  end

  // Reference model of the intake
  // It follows the accepted beats as the interface specification frames them, and writes out
  // each region's beats on the base stream when the region closes.

  logic [32:0] region_beats [int][$];
  bit          region_refilled [int];

  bit          model_inside = 1'b0;
  bit          model_in_read = 1'b0;
  bit          model_reference_seen = 1'b0;
  bit          model_reading_reference = 1'b0;
  bit          model_overflow = 1'b0;
  int          model_region = -1;
  int          regions_accepted = 0;
  logic [31:0] model_header;
  logic [5:0]  model_threshold;
  logic [3:0]  read_codes [$];
  logic [31:0] region_groups [$];
  int          reference_start;
  int          reference_end;
  bit          reference_complete;
  int          regions_overflowed = 0;
  int          regions_cut = 0;
  int          regions_header_only = 0;

  task automatic model_finish_read();
    int position;
    int groups;

    while (read_codes.size() % 8 != 0)
      read_codes.push_back(4'b0000);
    position = region_groups.size();
    groups = read_codes.size() / 8;
    if (!model_overflow && position + groups <= 1024) begin
      for (int group = 0; group < groups; group++) begin
        logic [31:0] word;

        for (int code = 0; code < 8; code++)
          word[4*code +: 4] = read_codes[8*group + code];
        region_groups.push_back(word);
      end
      if (model_reading_reference) begin
        reference_start = position;
        reference_end = position + groups;
        reference_complete = 1'b1;
      end
    end else begin
      model_overflow = 1'b1;
    end
    read_codes.delete();
  endtask

  task automatic model_close(input bit whole);
    logic [31:0] header;
    int          order [$];

    header = model_header;
    header[22] = model_overflow || !whole;
    regions_overflowed += int'(model_overflow);
    regions_cut += int'(!whole);
    regions_header_only += int'(!reference_complete);
    header[21] = reference_complete;
    if (!reference_complete) begin
      region_beats[model_region].push_back({1'b1, header});
    end else begin
      region_beats[model_region].push_back({1'b0, header});
      for (int group = reference_start; group < reference_end; group++)
        order.push_back(group);
      for (int group = 0; group < reference_start; group++)
        order.push_back(group);
      for (int group = reference_end; group < region_groups.size(); group++)
        order.push_back(group);
      foreach (order[index])
        region_beats[model_region].push_back({index == order.size() - 1, region_groups[order[index]]});
    end
    model_inside = 1'b0;
  endtask

  task automatic model_beat(input beat_t beat, input logic [4:0] k, input logic [7:0] prune,
                            input logic [5:0] threshold);
    int bases;
    bit start;
    bit read_end;

    bases = 0;
    while (bases < 32 && beat.keep[bases])
      bases++;
    start = beat.user[2];
    if (bases == 0 || (!model_inside && !start))
      return;

    if (start) begin
      if (model_inside)
        model_close(1'b0);
      model_region = regions_accepted++;
      region_beats[model_region] = {};
      model_header = {9'd0, 2'b00, prune, k, beat.id};
      model_threshold = threshold;
      model_inside = 1'b1;
      model_in_read = 1'b0;
      model_overflow = 1'b0;
      reference_complete = 1'b0;
      region_groups.delete();
      read_codes.delete();
    end

    if (start || !model_in_read) begin
      read_codes.delete();
      model_reading_reference = beat.user[0] && (start || !model_reference_seen);
      model_reference_seen = start ? beat.user[0] : model_reference_seen || beat.user[0];
    end

    read_end = beat.last || beat.user[1];
    for (int lane = 0; lane < bases; lane++) begin
      bit masked;

      masked = !model_reading_reference && beat.data[8*lane+2 +: 6] < model_threshold;
      read_codes.push_back({read_end && lane == bases - 1, masked, beat.data[8*lane +: 2]});
    end
    if (read_end)
      model_finish_read();
    model_in_read = !read_end;
    if (beat.user[1])
      model_close(1'b1);
  endtask

  // Checks at the stand-ins

  int          partition_regions [4][$];
  int          beat_index [4] = '{0, 0, 0, 0};
  int          regions_opened = 0;
  int          regions_checked = 0;
  longint      beats_checked = 0;
  longint      cycles = 0;
  longint      last_transfer = 0;
  bit          failed = 1'b0;

  // Refill events
  // A slot is waiting from its release until the last beat of its region, held in the
  // dispatcher's output register, is taken. A refill is a slot that turns complete again while
  // it waits.
  bit          waiting [4][2];
  bit          refill_seen [4][2];
  bit          other_opened [4][2];
  bit          other_seen [4][2];
  int          waits = 0;
  int          refills = 0;
  int          refills_other_too = 0;
  int          other_completions = 0;
  int          refilled_opened = 0;
  int          refilled_checked = 0;
  longint      refused_reads = 0;
  int          longest_wait = 0;
  int          wait_length [4];

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycles, reason);
    failed = 1'b1;
  endtask

  always @(posedge clk) begin
    if (!port_reset_n) begin
      accepted <= 1'b0;
    end else begin
      cycles++;
      accepted <= s_axis_tvalid && s_axis_tready;
      if (s_axis_tvalid && s_axis_tready) begin
        model_beat(beats[0], kmer_length, prune_count, quality_threshold);
        last_transfer = cycles;
      end

      // Each slot opened takes the next region, in the order the regions started
      if (u_intake.operation_open) begin
        int p;
        int s;

        p = int'(u_intake.choice_slot[2:1]);
        s = int'(u_intake.choice_slot[0]);
        partition_regions[p].push_back(regions_opened);
        region_refilled[regions_opened] = waiting[p][s];
        if (waiting[p][s])
          refilled_opened++;
        if (waiting[p][1 - s])
          other_opened[p][1 - s] = 1'b1;
        regions_opened++;
      end

      for (int p = 0; p < 4; p++) begin
        refused_reads += longint'(read_request[p] && !read_grant[p]);

        for (int s = 0; s < 2; s++) begin
          if (waiting[p][s] && slot_complete[2*p + s] && !refill_seen[p][s]) begin
            refill_seen[p][s] = 1'b1;
            refills++;
            if (other_seen[p][s])
              refills_other_too++;
          end
          if (waiting[p][s] && other_opened[p][s] && slot_complete[2*p + 1 - s] && !other_seen[p][s]) begin
            other_seen[p][s] = 1'b1;
            other_completions++;
          end
        end

        if (dispatch_valid[p] && dispatch_ready[p]) begin
          for (int s = 0; s < 2; s++) begin
            if (waiting[p][s] && wait_length[p] > longest_wait)
              longest_wait = wait_length[p];
            waiting[p][s] = 1'b0;
          end
        end
        for (int s = 0; s < 2; s++) begin
          if (slot_release[2*p + s] && dispatch_valid[p] && dispatch_last[p] && !dispatch_ready[p]) begin
            waiting[p][s] = 1'b1;
            refill_seen[p][s] = 1'b0;
            other_opened[p][s] = 1'b0;
            other_seen[p][s] = 1'b0;
            wait_length[p] = 0;
            waits++;
          end
        end
        wait_length[p]++;

        if (part_valid[p] && part_ready[p]) begin
          last_transfer = cycles;
          if (partition_regions[p].size() == 0) begin
            fail($sformatf("partition %0d: beat %h with no region owed", p, part_data[p]));
          end else begin
            int          region;
            logic [32:0] expected;

            region = partition_regions[p][0];
            if (!region_beats.exists(region) || beat_index[p] >= region_beats[region].size()) begin
              fail($sformatf("partition %0d: beat %0d of region %0d, which has %0d", p, beat_index[p], region,
                             region_beats.exists(region) ? region_beats[region].size() : 0));
            end else begin
              string note;

              note = region_refilled[region] ? ", in a refilled slot" : "";
              expected = region_beats[region][beat_index[p]];
              if (part_data[p] !== expected)
                fail($sformatf("partition %0d: region %0d (tag %0d) beat %0d of %0d: got %h, expected %h%s", p,
                               region, region % 256, beat_index[p], region_beats[region].size(), part_data[p],
                               expected, note));
              beats_checked++;
              beat_index[p]++;
              if (expected[32]) begin
                void'(partition_regions[p].pop_front());
                beat_index[p] = 0;
                regions_checked++;
                if (region_refilled[region])
                  refilled_checked++;
                region_beats.delete(region);
              end
            end
          end
        end
      end
    end
  end

  // Run

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("regions=%d", regions_wanted));
    whole_beats = $test$plusargs("whole_beats");
    random_state = random_state ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    for (int warm = 0; warm < 8; warm++)
      void'(random32());
    gap_percent = below(40);
    hold_percent = 10 + below(60);
    hold_shortest = 20 + below(80);
    hold_longest = hold_shortest + 100 + below(900);
    for (int p = 0; p < 4; p++)
      ready_percent[p] = 20 + below(80);

    repeat (4)
      @(posedge clk);
    @(negedge clk);
    port_reset_n = 1'b1;

    forever begin
      @(posedge clk);
      if (failed)
        break;
      if (cycles - last_transfer > 50000) begin
        fail($sformatf("no transfer for 50000 cycles, %0d of %0d regions checked", regions_checked,
                       regions_accepted));
        break;
      end
      if (sending_done && regions_checked == regions_accepted && regions_opened == regions_accepted
          && cycles - last_transfer > 200)
        break;
    end

    if (!failed && (regions_accepted != regions_opened || regions_checked != regions_accepted))
      fail($sformatf("%0d regions accepted, %0d opened, %0d checked", regions_accepted, regions_opened,
                     regions_checked));
    $display("REFILL seed %0d band %0d gap %0d hold %0d%% %0d-%0d ready %0d/%0d/%0d/%0d: %0d regions (%0d past a full slot, %0d cut, %0d header only), %0d beats checked, %0d waits, %0d refills, %0d other slot filled, %0d refills after the other slot filled, %0d refilled regions opened, %0d checked, %0d refused reads, longest wait %0d, %0d cycles",
             seed, BAND, gap_percent, hold_percent, hold_shortest, hold_longest, ready_percent[0], ready_percent[1],
             ready_percent[2], ready_percent[3], regions_checked, regions_overflowed, regions_cut, regions_header_only,
             beats_checked, waits, refills, other_completions,
             refills_other_too,
             refilled_opened, refilled_checked, refused_reads, longest_wait, cycles);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
