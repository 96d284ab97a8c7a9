// Lane to bank crossbar
// Every lane has its own queue for every bank, so a lane stalls only when the
// queue for the bank of its current k-mer is full. Each bank takes at most one
// k-mer a cycle from the heads of its queues under a round-robin arbiter, and
// the grant loads the bank's address register in the cycle it is requested.
module lre_xbar #(
  parameter int LANES = 4,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                   core_clk,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][2:0]  lane_bank,
  input  logic [LANES-1:0][7:0]  lane_bucket,
  input  logic [LANES-1:0][61:0] lane_key,
  input  logic [LANES-1:0][1:0]  lane_pred_base,
  input  logic [LANES-1:0]       lane_has_pred,
  input  logic [LANES-1:0]       lane_is_ref,
  output logic [LANES-1:0]       lane_ready,

  input  logic [LANES-1:0]       bank_accept,
  output logic [LANES-1:0]       grant_valid,
  output logic [LANES-1:0][7:0]  grant_bucket,
  output logic [LANES-1:0][61:0] grant_key,
  output logic [LANES-1:0][1:0]  grant_pred_base,
  output logic [LANES-1:0]       grant_has_pred,
  output logic [LANES-1:0]       grant_is_ref,
  output logic [LANES-1:0]       queue_pending,

  // Grants taken, for the partition's latency assertions; synthesis drops them
  output logic [LANES-1:0][LANES-1:0] check_pop
);

  localparam int BANKS = LANES;
  localparam int ENTRY_WIDTH = 74;
  localparam int POINTER_WIDTH = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // Queue state per lane and bank
  logic [POINTER_WIDTH-1:0] write_pointer [LANES][BANKS];
  logic [POINTER_WIDTH-1:0] read_pointer  [LANES][BANKS];
  logic [COUNT_WIDTH-1:0]   fill_count    [LANES][BANKS];
  logic [ENTRY_WIDTH-1:0]   queue_entry   [LANES][BANKS][QUEUE_DEPTH];

  // Full and non-empty are kept as flags beside the count, so that ready
  // and the arbiters start from flops.
  logic [BANKS-1:0] queue_full     [LANES];
  logic [BANKS-1:0] queue_nonempty [LANES];
  logic [BANKS-1:0] push           [LANES];
  logic [LANES-1:0] pop            [BANKS];

  logic [ENTRY_WIDTH-1:0] lane_entry [LANES];
  logic [ENTRY_WIDTH-1:0] queue_head [LANES][BANKS];

  // Lane side
  // Ready is a mux of full flags by the lane's bank field, which the lane
  // holds in a register, so no path runs from the arbiters back to the lanes.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (lane_bank[l] == 3'(b))
          lane_ready[l] = !queue_full[l][b];
      end
      lane_entry[l] = {lane_is_ref[l], lane_has_pred[l], lane_pred_base[l], lane_key[l], lane_bucket[l]};
      for (int b = 0; b < BANKS; b++)
        push[l][b] = lane_valid[l] && lane_ready[l] && (lane_bank[l] == 3'(b));
    end
  end

  // Queue storage
  // Each entry has its own clock gate, opened only in the cycle it is written,
  // to avoid a hold mux on every stored bit.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        logic                   entry_write;
        logic                   entry_clk;
        logic [ENTRY_WIDTH-1:0] entry_data;

        assign entry_write = push[l][b] && (write_pointer[l][b] == POINTER_WIDTH'(i));

        lre_clock_gate u_entry_gate (
          .clk         (core_clk),
          .enable      (entry_write),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk)
          entry_data <= lane_entry[l];

        assign queue_entry[l][b][i] = entry_data;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        queue_head[l][b] = queue_entry[l][b][0];
        for (int i = 1; i < QUEUE_DEPTH; i++) begin
          if (read_pointer[l][b] == POINTER_WIDTH'(i))
            queue_head[l][b] = queue_entry[l][b][i];
        end
      end
    end
  end

  // Pointers and fill counts
  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [COUNT_WIDTH-1:0] new_count;

        new_count = fill_count[l][b];
        if (push[l][b] && !pop[b][l])
          new_count = fill_count[l][b] + 1'b1;
        else if (pop[b][l] && !push[l][b])
          new_count = fill_count[l][b] - 1'b1;

        if (!reset_n) begin
          write_pointer[l][b] <= '0;
          read_pointer[l][b] <= '0;
          fill_count[l][b] <= '0;
          queue_full[l][b] <= 1'b0;
          queue_nonempty[l][b] <= 1'b0;
        end else begin
          if (push[l][b])
            write_pointer[l][b] <= next_pointer(write_pointer[l][b]);
          if (pop[b][l])
            read_pointer[l][b] <= next_pointer(read_pointer[l][b]);
          fill_count[l][b] <= new_count;
          queue_full[l][b] <= (new_count == COUNT_WIDTH'(QUEUE_DEPTH));
          queue_nonempty[l][b] <= (new_count != '0);
        end
      end
    end
  end

  // Round-robin arbiter per bank
  // The priority mask holds the lanes after the last one granted. The grant
  // one-hot does not wait for bank_accept, which only qualifies the pop.
  logic [LANES-1:0] priority_mask [BANKS];
  logic [LANES-1:0] request       [BANKS];
  logic [LANES-1:0] grant         [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] masked;
      logic found_masked;
      logic found_any;

      for (int l = 0; l < LANES; l++)
        request[b][l] = queue_nonempty[l][b];
      masked = request[b] & priority_mask[b];

      grant[b] = '0;
      found_masked = 1'b0;
      found_any = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (masked[l] && !found_masked) begin
          grant[b][l] = 1'b1;
          found_masked = 1'b1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (request[b][l] && !found_masked && !found_any) begin
          grant[b][l] = 1'b1;
          found_any = 1'b1;
        end
      end

      queue_pending[b] = |request[b];
      grant_valid[b] = queue_pending[b] && bank_accept[b];
      pop[b] = grant[b] & {LANES{bank_accept[b]}};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        priority_mask[b] <= '1;
      end else if (grant_valid[b]) begin
        for (int l = 0; l < LANES; l++) begin
          logic after_grant;
          after_grant = 1'b0;
          for (int g = 0; g < l; g++)
            after_grant = after_grant | grant[b][g];
          priority_mask[b][l] <= after_grant;
        end
      end
    end
  end

  // Grant data
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ENTRY_WIDTH-1:0] selected;
      selected = '0;
      for (int l = 0; l < LANES; l++)
        selected = selected | (queue_head[l][b] & {ENTRY_WIDTH{grant[b][l]}});
      grant_bucket[b] = selected[7:0];
      grant_key[b] = selected[69:8];
      grant_pred_base[b] = selected[71:70];
      grant_has_pred[b] = selected[72];
      grant_is_ref[b] = selected[73];
    end
  end

  // Latency check taps
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      check_pop[b] = pop[b];
  end

endmodule
