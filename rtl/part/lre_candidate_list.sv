// Path candidates of the search, best first
// An insert goes behind every entry of equal or higher score, so among equal scores the earlier candidate stays
// ahead. The list holds seven entries and drops whatever falls off its end.
module lre_candidate_list (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        clear,
  input  logic        insert,
  input  logic [15:0] insert_score,
  input  logic [15:0] insert_length,
  input  logic [2:0]  insert_parent,
  input  logic [11:0] insert_position,
  input  logic [1:0]  insert_base,

  input  logic        pop,
  output logic        empty,
  output logic [15:0] top_score,
  output logic [15:0] top_length,
  output logic [2:0]  top_parent,
  output logic [11:0] top_position,
  output logic [1:0]  top_base
);

  localparam int DEPTH = 7;

  logic [DEPTH-1:0] valid;
  logic [15:0]      score    [DEPTH];
  logic [15:0]      length   [DEPTH];
  logic [2:0]       parent   [DEPTH];
  logic [11:0]      position [DEPTH];
  logic [1:0]       base     [DEPTH];

  // Entries that stay ahead of the new one
  logic [DEPTH-1:0] ahead;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      ahead[i] = valid[i] && ($signed(score[i]) >= $signed(insert_score));
  end

  // Shift and fill
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      valid <= '0;
    end else if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++)
        valid[i] <= valid[i + 1];
      valid[DEPTH - 1] <= 1'b0;
    end else if (insert) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (!ahead[i]) begin
          if (i == 0)
            valid[i] <= 1'b1;
          else if (ahead[i - 1])
            valid[i] <= 1'b1;
          else
            valid[i] <= valid[i - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        score[i]    <= score[i + 1];
        length[i]   <= length[i + 1];
        parent[i]   <= parent[i + 1];
        position[i] <= position[i + 1];
        base[i]     <= base[i + 1];
      end
    end else if (insert) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (!ahead[i]) begin
          if (i == 0 || ahead[i - 1]) begin
            score[i]    <= insert_score;
            length[i]   <= insert_length;
            parent[i]   <= insert_parent;
            position[i] <= insert_position;
            base[i]     <= insert_base;
          end else begin
            score[i]    <= score[i - 1];
            length[i]   <= length[i - 1];
            parent[i]   <= parent[i - 1];
            position[i] <= position[i - 1];
            base[i]     <= base[i - 1];
          end
        end
      end
    end
  end

  assign empty        = !valid[0];
  assign top_score    = score[0];
  assign top_length   = length[0];
  assign top_parent   = parent[0];
  assign top_position = position[0];
  assign top_base     = base[0];

endmodule
