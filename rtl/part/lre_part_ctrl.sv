// Partition phases: clear, idle, build, search and emit
// After reset and after each result has left, every bank clears its tables. The build of the next region starts
// when base_rx takes its header and ends when the region's input is done, every issued k-mer has retired in a bank
// and no bank is busy. The status follows from the header, the banks' table-full flags and the search.
module lre_part_ctrl #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset_n,

  output logic             start_allowed,
  input  logic             header_taken,
  input  logic             region_reference_present,
  input  logic             region_input_done,
  input  logic             reference_has_kmer,
  input  logic [31:0]      insertions,

  input  logic [LANES-1:0] bank_busy,
  input  logic [LANES-1:0] bank_table_full,
  input  logic [LANES-1:0] bank_retire,
  input  logic [LANES-1:0] bank_clear_done,
  output logic             clear_start,
  output logic             search_mode,

  output logic             search_start,
  input  logic             search_done,
  input  logic             search_cycle,
  input  logic [3:0]       search_count,

  output logic             tx_start,
  output logic [2:0]       tx_status,
  output logic [3:0]       tx_count,
  output logic [31:0]      tx_insertions,
  output logic [31:0]      tx_build_cycles,
  input  logic             tx_done
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_CYCLE = 3'd1;
  localparam logic [2:0] STATUS_TABLE_FULL = 3'd2;
  localparam logic [2:0] STATUS_NO_REFERENCE = 3'd3;

  // A region holds at most 8,192 codes, so its k-mer and build-cycle counts fit these widths
  localparam int RETIRE_WIDTH = 16;
  localparam int ELAPSED_WIDTH = 20;

  typedef enum logic [2:0] {
    CLEAR,
    CLEAR_WAIT,
    IDLE,
    BUILD,
    SEARCH,
    EMIT
  } phase_t;

  phase_t phase;

  logic [LANES-1:0]         cleared;
  logic                     input_done;
  logic [RETIRE_WIDTH-1:0]  retired;
  logic [2:0]               retire_count;
  logic [ELAPSED_WIDTH-1:0] elapsed;
  logic [ELAPSED_WIDTH-1:0] last_retire;
  logic                     table_full;
  logic                     build_end;
  logic                     no_reference;

  always_comb begin
    retire_count = 3'd0;
    for (int i = 0; i < LANES; i++)
      retire_count = retire_count + 3'(bank_retire[i]);
  end

  assign build_end = input_done && (retired == insertions[RETIRE_WIDTH-1:0]) && (bank_busy == '0);
  assign no_reference = !region_reference_present || !reference_has_kmer;

  // base_rx registers header_taken a cycle after the take, so the permission drops with it to avoid taking a
  // second header that follows a header-only region straight away
  assign start_allowed = (phase == IDLE) && !header_taken;
  assign search_mode = (phase == SEARCH) || (phase == EMIT);
  assign tx_insertions = (tx_status == STATUS_NO_REFERENCE) ? 32'd0 : insertions;
  assign tx_build_cycles = (tx_status == STATUS_NO_REFERENCE) ? 32'd0 : 32'(last_retire);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= CLEAR;
      clear_start <= 1'b0;
      search_start <= 1'b0;
      tx_start <= 1'b0;
      cleared <= '0;
    end else begin
      clear_start <= 1'b0;
      search_start <= 1'b0;
      tx_start <= 1'b0;

      case (phase)
        CLEAR: begin
          clear_start <= 1'b1;
          cleared <= '0;
          phase <= CLEAR_WAIT;
        end

        CLEAR_WAIT: begin
          cleared <= cleared | bank_clear_done;
          if ((cleared | bank_clear_done) == '1)
            phase <= IDLE;
        end

        IDLE: begin
          if (header_taken)
            phase <= BUILD;
        end

        BUILD: begin
          if (build_end) begin
            tx_count <= 4'd0;
            if (no_reference) begin
              tx_status <= STATUS_NO_REFERENCE;
              tx_start <= 1'b1;
              phase <= EMIT;
            end else if (table_full) begin
              tx_status <= STATUS_TABLE_FULL;
              tx_start <= 1'b1;
              phase <= EMIT;
            end else begin
              search_start <= 1'b1;
              phase <= SEARCH;
            end
          end
        end

        SEARCH: begin
          if (search_done) begin
            tx_status <= search_cycle ? STATUS_CYCLE : STATUS_OK;
            tx_count <= search_count;
            tx_start <= 1'b1;
            phase <= EMIT;
          end
        end

        EMIT: begin
          if (tx_done)
            phase <= CLEAR;
        end

        default: phase <= CLEAR;
      endcase
    end
  end

  // Build accounting
  // The header is taken in the cycle before header_taken, so the count is 3 in the cycle after it, and the last
  // retire latches the cycles from the header to itself, both counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_done <= 1'b0;
      table_full <= 1'b0;
    end else if (phase == IDLE && header_taken) begin
      input_done <= 1'b0;
      table_full <= 1'b0;
      retired <= '0;
      elapsed <= ELAPSED_WIDTH'(3);
      last_retire <= '0;
    end else if (phase == BUILD) begin
      if (region_input_done)
        input_done <= 1'b1;
      if (bank_table_full != '0)
        table_full <= 1'b1;
      retired <= retired + RETIRE_WIDTH'(retire_count);
      elapsed <= elapsed + ELAPSED_WIDTH'(1);
      if (bank_retire != '0)
        last_retire <= elapsed;
    end
  end

endmodule
