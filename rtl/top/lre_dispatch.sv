// Region dispatch to one partition
// The dispatcher takes its two slots in the order they were filled. For a
// complete region it waits one cycle for the read positions to settle in
// registers, starts fetching the slot's words into a two-word prefetch queue,
// sends the header beat once the first word is on its way, and then sends the
// reference read followed by the other reads in arrival order, one group of eight
// codes a beat. The slot is released when its last beat is loaded.
module lre_dispatch (
  input  logic             clk,
  input  logic             port_reset_n,
  input  logic             scan_en,

  input  logic [1:0]       slot_complete,
  input  logic [1:0][7:0]  slot_tag,
  input  logic [1:0][4:0]  slot_kmer_length,
  input  logic [1:0][7:0]  slot_prune_count,
  input  logic [1:0][9:0]  slot_reference_start,
  input  logic [1:0][10:0] slot_reference_end,
  input  logic [1:0]       slot_reference_complete,
  input  logic [1:0]       slot_truncated,
  input  logic [1:0][10:0] slot_end,
  output logic [1:0]       slot_release,

  output logic             read_request,
  output logic [7:0]       read_address,
  input  logic             read_grant,
  input  logic [255:0]     read_data,

  output logic             base_valid,
  input  logic             base_ready,
  output logic [31:0]      base_data,
  output logic             base_last,

  output logic             region_sent
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] PREPARE = 2'd2;
  localparam logic [1:0] STREAM = 2'd3;

  logic reset_n;
  logic gated_clk;
  logic gate_enable;

  always_ff @(posedge clk)
    reset_n <= port_reset_n;

  logic [1:0] state;
  logic       turn;

  assign gate_enable = ~port_reset_n | ~reset_n | (state != IDLE) | base_valid | (|slot_complete)
                     | (|slot_release) | region_sent;

  lre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Descriptor of the slot in turn

  logic [31:0] header;
  logic        start_fetch;

  assign header = {9'd0, slot_truncated[turn], slot_reference_complete[turn], slot_prune_count[turn],
                   slot_kmer_length[turn], slot_tag[turn]};

  // Fetch: the reference, then the reads before it, then the reads after it
  // While no fetch is active the position registers follow the reference's position in the
  // slot in turn, so a fetch starts from registers. During a fetch they hold the position as
  // it was before the last cycle's read, and fetch_advanced steps it past that word. The read
  // request, which waits for the prefetch queue, therefore drives a few flops only. The
  // bounds of the other reads come straight from the descriptor, which stays put until the
  // slot is released.

  logic        position_active;
  logic [9:0]  position_group;
  logic [9:0]  position_last;
  logic        position_others_pending;
  logic        position_tail_pending;
  logic        position_word_last;
  logic        fetch_advanced;

  logic        fetch_active;
  logic [9:0]  fetch_group;
  logic [9:0]  fetch_last;
  logic        others_pending;
  logic [9:0]  others_last;
  logic        tail_pending;
  logic [9:0]  tail_first;
  logic [9:0]  tail_last;
  logic        issued;

  logic [1:0]  entry_fill;
  logic        inflight;
  logic [2:0]  inflight_first;
  logic [2:0]  inflight_last;
  logic        inflight_final;

  logic [1:0]  allocated;
  logic        pop;
  logic        start_header_only;
  logic        send_header;

  assign position_word_last = position_last[9:3] == position_group[9:3];
  assign others_last = slot_reference_start[turn] - 10'd1;
  assign tail_first = slot_reference_end[turn][9:0];
  assign tail_last = 10'(slot_end[turn] - 11'd1);

  always_comb begin
    fetch_active = position_active;
    fetch_group = position_group;
    fetch_last = position_last;
    others_pending = position_others_pending;
    tail_pending = position_tail_pending;
    if (!position_active) begin
      fetch_group = slot_reference_start[turn];
      fetch_last = 10'(slot_reference_end[turn] - 11'd1);
      others_pending = slot_reference_start[turn] != 10'd0;
      tail_pending = slot_end[turn] != slot_reference_end[turn];
    end else if (fetch_advanced) begin
      if (!position_word_last) begin
        fetch_group = {position_group[9:3] + 7'd1, 3'd0};
      end else if (position_others_pending) begin
        fetch_group = 10'd0;
        fetch_last = others_last;
        others_pending = 1'b0;
      end else if (position_tail_pending) begin
        fetch_group = tail_first;
        fetch_last = tail_last;
        tail_pending = 1'b0;
      end else begin
        fetch_active = 1'b0;
      end
    end
  end

  assign read_request = fetch_active & ((allocated != 2'd2) | pop);
  assign read_address = {turn, fetch_group[9:3]};
  assign issued = read_request & read_grant;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      start_fetch <= 1'b0;
      position_active <= 1'b0;
      fetch_advanced <= 1'b0;
    end else begin
      start_fetch <= (state == IDLE) & slot_complete[turn] & slot_reference_complete[turn];
      position_active <= start_fetch | fetch_active;
      fetch_advanced <= issued;
    end
  end

  always_ff @(posedge gated_clk) begin
    position_group <= fetch_group;
    position_last <= fetch_last;
    position_others_pending <= others_pending;
    position_tail_pending <= tail_pending;
  end

  // In the cycle a word arrives, the position registers still describe that word
  assign inflight_first = position_group[2:0];
  assign inflight_last = position_word_last ? position_last[2:0] : 3'd7;
  assign inflight_final = position_word_last & ~position_others_pending & ~position_tail_pending;

  // Prefetch queue
  // Each entry keeps a flag for its last group, and the entry that a word will land in is
  // registered when the word is read, so neither the pop nor the wide load waits for a
  // compare behind the read pointer.

  logic [255:0] entry_data [2];
  logic [2:0]   entry_cursor [2];
  logic [2:0]   entry_last [2];
  logic         entry_final [2];
  logic [1:0]   entry_done;
  logic [1:0]   entry_valid;
  logic         entry_write_pointer;
  logic         entry_read_pointer;
  logic         head_valid;
  logic [31:0]  head_word;
  logic [2:0]   head_cursor;
  logic         head_done;
  logic         head_final;
  logic         can_load;
  logic         beat;

  assign inflight = entry_fill[0] | entry_fill[1];
  assign head_valid = entry_valid[entry_read_pointer];
  assign head_cursor = entry_cursor[entry_read_pointer];
  assign head_done = entry_done[entry_read_pointer];
  assign head_final = entry_final[entry_read_pointer];

  assign can_load = ~base_valid | base_ready;
  assign beat = (state == STREAM) & can_load & head_valid;
  assign pop = beat & head_done;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      entry_fill <= 2'b00;
      entry_valid <= 2'b00;
      entry_write_pointer <= 1'b0;
      entry_read_pointer <= 1'b0;
      allocated <= 2'd0;
    end else begin
      entry_fill[0] <= issued & (entry_write_pointer == inflight);
      entry_fill[1] <= issued & (entry_write_pointer != inflight);
      allocated <= allocated + {1'b0, issued} - {1'b0, pop};
      if (inflight) begin
        entry_valid[entry_write_pointer] <= 1'b1;
        entry_write_pointer <= ~entry_write_pointer;
      end
      if (pop) begin
        entry_valid[entry_read_pointer] <= 1'b0;
        entry_read_pointer <= ~entry_read_pointer;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (entry_fill[entry]) begin
        entry_data[entry] <= read_data;
        entry_cursor[entry] <= inflight_first;
        entry_last[entry] <= inflight_last;
        entry_final[entry] <= inflight_final;
        entry_done[entry] <= inflight_first == inflight_last;
      end
    end
    if (beat && !head_done) begin
      entry_cursor[entry_read_pointer] <= head_cursor + 3'd1;
      entry_done[entry_read_pointer] <= head_cursor + 3'd1 == entry_last[entry_read_pointer];
    end
  end

  // Region sequence

  assign start_header_only = (state == LOAD) & ~start_fetch & can_load;
  assign send_header = (state == PREPARE) & can_load & (inflight | head_valid);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      turn <= 1'b0;
      slot_release <= 2'b00;
      region_sent <= 1'b0;
    end else begin
      slot_release <= 2'b00;
      region_sent <= 1'b0;
      case (state)
        IDLE: begin
          if (slot_complete[turn])
            state <= LOAD;
        end
        LOAD: begin
          if (start_fetch) begin
            state <= PREPARE;
          end else if (start_header_only) begin
            state <= IDLE;
            slot_release[turn] <= 1'b1;
            turn <= ~turn;
            region_sent <= 1'b1;
          end
        end
        PREPARE: begin
          if (send_header) begin
            state <= STREAM;
            region_sent <= 1'b1;
          end
        end
        default: begin
          if (pop && head_final) begin
            state <= IDLE;
            slot_release[turn] <= 1'b1;
            turn <= ~turn;
          end
        end
      endcase
    end
  end

  // Output register

  always_ff @(posedge gated_clk) begin
    if (!port_reset_n)
      base_valid <= 1'b0;
    else if (start_header_only || send_header || beat)
      base_valid <= 1'b1;
    else if (base_ready)
      base_valid <= 1'b0;
  end

  // The data register loads whenever the output may advance, and base_valid marks the loads
  // that are beats. The group is picked inside each entry before the read pointer chooses.
  assign head_word = entry_read_pointer ? entry_data[1][32*entry_cursor[1] +: 32]
                                        : entry_data[0][32*entry_cursor[0] +: 32];

  always_ff @(posedge gated_clk) begin
    if (can_load) begin
      if (state == LOAD || state == PREPARE) begin
        base_data <= header;
        base_last <= state == LOAD;
      end else begin
        base_data <= head_word;
        base_last <= head_final & head_done;
      end
    end
  end

endmodule
