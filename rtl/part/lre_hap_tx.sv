// Result words onto the partition's result stream
// We send the header, the insertion and build-cycle counts, and then for each haplotype its length and score word
// followed by its bases, sixteen to a word. The search supplies the haplotype words and bases. Each word passes a
// staging register before the output register, so the port's ready reaches no logic but the output register.
module lre_hap_tx (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,

  input  logic        start,
  input  logic [7:0]  tag,
  input  logic [2:0]  status,
  input  logic [3:0]  count,
  input  logic [4:0]  kmer_length,
  input  logic [7:0]  prune_count,
  input  logic        truncated,
  input  logic [31:0] insertions,
  input  logic [31:0] build_cycles,
  output logic        done,

  input  logic        path_valid,
  output logic        path_ready,
  input  logic [15:0] path_length,
  input  logic [15:0] path_score,
  input  logic        base_valid,
  output logic        base_ready,
  input  logic [1:0]  base_code,

  output logic        hap_valid,
  input  logic        hap_ready,
  output logic [31:0] hap_data,
  output logic        hap_last
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    INSERTIONS,
    CYCLES,
    PATH,
    BASES,
    DRAIN
  } state_t;

  state_t state;

  logic        out_free;
  logic        stage_valid;
  logic [31:0] stage_data;
  logic        stage_last;
  logic [3:0]  paths_left;
  logic [15:0] bases_left;
  logic [31:0] packed_bases;
  logic [4:0]  fill;
  logic        word_full;
  logic        load;
  logic [31:0] load_data;
  logic        load_last;

  assign out_free = !hap_valid || hap_ready;
  assign word_full = (fill == 5'd16) || ((fill != 5'd0) && (bases_left == 16'd0));
  assign path_ready = (state == PATH) && !stage_valid;
  assign base_ready = (state == BASES) && !word_full && (bases_left != 16'd0);

  // Next word
  always_comb begin
    load = 1'b0;
    load_data = packed_bases;
    load_last = 1'b0;
    case (state)
      HEADER: begin
        load = 1'b1;
        load_data = {3'b000, truncated, prune_count, kmer_length, count, status, tag};
      end
      INSERTIONS: begin
        load = 1'b1;
        load_data = insertions;
      end
      CYCLES: begin
        load = 1'b1;
        load_data = build_cycles;
        load_last = (paths_left == 4'd0);
      end
      PATH: begin
        load = path_valid;
        load_data = {path_score, path_length};
      end
      BASES: begin
        load = word_full;
        load_last = (bases_left == 16'd0) && (paths_left == 4'd0);
      end
      default: begin
        load = 1'b0;
      end
    endcase
  end

  // Staging register
  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else if (!stage_valid)
      stage_valid <= load;
    else if (out_free)
      stage_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!stage_valid && load) begin
      stage_data <= load_data;
      stage_last <= load_last;
    end
  end

  // Output register, cleared straight from the reset pin
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      hap_valid <= 1'b0;
      hap_last <= 1'b0;
    end else if (out_free) begin
      hap_valid <= stage_valid;
      hap_last <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free)
      hap_data <= stage_data;
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      done <= 1'b0;
      fill <= 5'd0;
      bases_left <= 16'd0;
      paths_left <= 4'd0;
    end else begin
      done <= hap_valid && hap_ready && hap_last;

      // Each base position is written under its own compare. A part-select write at a variable offset comes back
      // from the synthesis front end as a select at a negative offset, which the simulator evaluates wrongly.
      if (base_valid && base_ready) begin
        for (int i = 0; i < 16; i++) begin
          if (fill[3:0] == 4'(i))
            packed_bases[2 * i +: 2] <= base_code;
        end
        fill <= fill + 5'd1;
        bases_left <= bases_left - 16'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            paths_left <= count;
            state <= HEADER;
          end
        end
        HEADER: begin
          if (!stage_valid)
            state <= INSERTIONS;
        end
        INSERTIONS: begin
          if (!stage_valid)
            state <= CYCLES;
        end
        CYCLES: begin
          if (!stage_valid)
            state <= (paths_left == 4'd0) ? DRAIN : PATH;
        end
        PATH: begin
          if (path_valid && !stage_valid) begin
            bases_left <= path_length;
            paths_left <= paths_left - 4'd1;
            packed_bases <= 32'd0;
            fill <= 5'd0;
            state <= BASES;
          end
        end
        BASES: begin
          if (word_full && !stage_valid) begin
            packed_bases <= 32'd0;
            fill <= 5'd0;
            if (bases_left == 16'd0)
              state <= (paths_left == 4'd0) ? DRAIN : PATH;
          end
        end
        DRAIN: begin
          if (hap_valid && hap_ready && hap_last)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
