// Region dispatch to one partition
// The dispatcher takes its two slots in the order they were filled. For a
// complete region it starts fetching the slot's words into a two-word prefetch
// queue, sends the header beat once the first word is on its way, and then sends
// the reference read followed by the other reads in arrival order, one group of
// eight codes a beat. The slot is released when its last beat is loaded.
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
  localparam logic [1:0] PREPARE = 2'd1;
  localparam logic [1:0] STREAM = 2'd2;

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
  logic [9:0]  reference_start;
  logic [10:0] reference_end;
  logic [10:0] region_end;
  logic        reference_complete;

  assign header = {9'd0, slot_truncated[turn], slot_reference_complete[turn], slot_prune_count[turn],
                   slot_kmer_length[turn], slot_tag[turn]};
  assign reference_start = slot_reference_start[turn];
  assign reference_end = slot_reference_end[turn];
  assign region_end = slot_end[turn];
  assign reference_complete = slot_reference_complete[turn];

  // Fetch: the reference, then the reads before it, then the reads after it

  logic        fetch_active;
  logic [9:0]  fetch_group;
  logic [9:0]  fetch_last;
  logic        others_pending;
  logic [9:0]  others_last;
  logic        tail_pending;
  logic [9:0]  tail_first;
  logic [9:0]  tail_last;
  logic        fetch_word_last;
  logic [2:0]  fetch_last_group;
  logic        fetch_final;
  logic        issued;

  logic        inflight;
  logic [2:0]  inflight_first;
  logic [2:0]  inflight_last;
  logic        inflight_final;

  logic [1:0]  allocated;
  logic        pop;
  logic        start_fetch;
  logic        start_header_only;
  logic        send_header;

  assign fetch_word_last = fetch_last[9:3] == fetch_group[9:3];
  assign fetch_last_group = fetch_word_last ? fetch_last[2:0] : 3'd7;
  assign fetch_final = fetch_word_last & ~others_pending & ~tail_pending;

  assign read_request = fetch_active & ((allocated != 2'd2) | pop);
  assign read_address = {turn, fetch_group[9:3]};
  assign issued = read_request & read_grant;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      fetch_active <= 1'b0;
      inflight <= 1'b0;
    end else begin
      inflight <= issued;
      if (start_fetch)
        fetch_active <= 1'b1;
      else if (issued && fetch_final)
        fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_fetch) begin
      fetch_group <= reference_start;
      fetch_last <= 10'(reference_end - 11'd1);
      others_pending <= reference_start != 10'd0;
      others_last <= reference_start - 10'd1;
      tail_pending <= region_end != reference_end;
      tail_first <= reference_end[9:0];
      tail_last <= 10'(region_end - 11'd1);
    end else if (issued) begin
      if (!fetch_word_last) begin
        fetch_group <= {fetch_group[9:3] + 7'd1, 3'd0};
      end else if (others_pending) begin
        fetch_group <= 10'd0;
        fetch_last <= others_last;
        others_pending <= 1'b0;
      end else if (tail_pending) begin
        fetch_group <= tail_first;
        fetch_last <= tail_last;
        tail_pending <= 1'b0;
      end
    end
    if (issued) begin
      inflight_first <= fetch_group[2:0];
      inflight_last <= fetch_last_group;
      inflight_final <= fetch_final;
    end
  end

  // Prefetch queue

  logic [255:0] entry_data [2];
  logic [2:0]   entry_cursor [2];
  logic [2:0]   entry_last [2];
  logic         entry_final [2];
  logic [1:0]   entry_valid;
  logic         entry_write_pointer;
  logic         entry_read_pointer;
  logic         head_valid;
  logic [255:0] head_data;
  logic [2:0]   head_cursor;
  logic         head_done;
  logic         head_final;
  logic         can_load;
  logic         beat;

  assign head_valid = entry_valid[entry_read_pointer];
  assign head_data = entry_data[entry_read_pointer];
  assign head_cursor = entry_cursor[entry_read_pointer];
  assign head_done = head_cursor == entry_last[entry_read_pointer];
  assign head_final = entry_final[entry_read_pointer];

  assign can_load = ~base_valid | base_ready;
  assign beat = (state == STREAM) & can_load & head_valid;
  assign pop = beat & head_done;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      entry_write_pointer <= 1'b0;
      entry_read_pointer <= 1'b0;
      allocated <= 2'd0;
    end else begin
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
    if (inflight) begin
      entry_data[entry_write_pointer] <= read_data;
      entry_cursor[entry_write_pointer] <= inflight_first;
      entry_last[entry_write_pointer] <= inflight_last;
      entry_final[entry_write_pointer] <= inflight_final;
    end
    if (beat && !head_done)
      entry_cursor[entry_read_pointer] <= head_cursor + 3'd1;
  end

  // Region sequence

  assign start_fetch = (state == IDLE) & slot_complete[turn] & reference_complete;
  assign start_header_only = (state == IDLE) & slot_complete[turn] & ~reference_complete & can_load;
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
          if (start_fetch) begin
            state <= PREPARE;
          end else if (start_header_only) begin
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
        STREAM: begin
          if (pop && head_final) begin
            state <= IDLE;
            slot_release[turn] <= 1'b1;
            turn <= ~turn;
          end
        end
        default: begin
          state <= IDLE;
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

  always_ff @(posedge gated_clk) begin
    if (start_header_only || send_header) begin
      base_data <= header;
      base_last <= start_header_only;
    end else if (beat) begin
      base_data <= head_data[32*head_cursor +: 32];
      base_last <= head_final & head_done;
    end
  end

endmodule
