// Configuration, status and counter registers
module lre_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        port_reset_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [7:0]  access_write_data,
  input  logic        access_strobe,
  output logic [31:0] access_read_data,
  output logic        access_error,

  output logic        enable,
  output logic [4:0]  kmer_length,
  output logic [5:0]  quality_threshold,
  output logic [7:0]  prune_count,
  output logic [3:0]  partition_busy,

  input  logic [7:0]  slot_occupied,
  input  logic        region_open,
  input  logic        region_started,
  input  logic [3:0]  region_sent,
  input  logic [3:0]  result_taken,
  input  logic        result_sent,
  input  logic        result_flagged,
  input  logic [3:0]  header_valid,
  input  logic [31:0] header_insertions,
  input  logic [31:0] header_build_cycles
);

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] KMER_LENGTH = 10'h001;
  localparam logic [9:0] QUALITY_THRESHOLD = 10'h002;
  localparam logic [9:0] PRUNE_COUNT = 10'h003;
  localparam logic [9:0] STATUS = 10'h004;
  localparam logic [9:0] REGIONS_ACCEPTED = 10'h005;
  localparam logic [9:0] RESULTS_SENT = 10'h006;
  localparam logic [9:0] RESULTS_FLAGGED = 10'h007;
  localparam logic [9:0] LANES_ADDRESS = 10'h008;
  localparam logic [9:0] PARTITION_BASE = 10'h040;

  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= port_reset_n;

  logic [31:0]      regions_accepted;
  logic [31:0]      results_sent;
  logic [31:0]      results_flagged;
  logic [2:0]       event_step;
  logic [2:0][15:0] event_low;
  logic [2:0][15:0] event_high;
  logic [2:0]       event_low_full;
  logic [3:0][31:0] partition_insertions;
  logic [3:0][31:0] partition_build_cycles;
  logic [3:0][3:0]  outstanding;

  // Decode

  logic        partition_address;
  logic [1:0]  partition_index;
  logic        writable;
  logic        known;
  logic        kmer_write;
  logic        kmer_legal;
  logic [31:0] read_value;

  assign partition_address = access_address[9:3] == PARTITION_BASE[9:3];
  assign partition_index = access_address[2:1];
  assign writable = access_address inside {CONTROL, KMER_LENGTH, QUALITY_THRESHOLD, PRUNE_COUNT};
  assign known = writable | partition_address
               | (access_address inside {STATUS, REGIONS_ACCEPTED, RESULTS_SENT, RESULTS_FLAGGED, LANES_ADDRESS});
  assign kmer_write = access_write & (access_address == KMER_LENGTH) & access_strobe;
  assign kmer_legal = access_write_data[4:0] >= 5'd15;
  assign access_error = ~known | (access_write & ~writable) | (kmer_write & ~kmer_legal);

  always_comb begin
    read_value = 32'd0;
    if (partition_address) begin
      read_value = access_address[0] ? partition_build_cycles[partition_index]
                                     : partition_insertions[partition_index];
    end else begin
      case (access_address)
        CONTROL:           read_value = {31'd0, enable};
        KMER_LENGTH:       read_value = {27'd0, kmer_length};
        QUALITY_THRESHOLD: read_value = {26'd0, quality_threshold};
        PRUNE_COUNT:       read_value = {24'd0, prune_count};
        STATUS:            read_value = {19'd0, region_open, partition_busy, slot_occupied};
        REGIONS_ACCEPTED:  read_value = regions_accepted;
        RESULTS_SENT:      read_value = results_sent;
        RESULTS_FLAGGED:   read_value = results_flagged;
        LANES_ADDRESS:     read_value = 32'(LANES);
        default:           read_value = 32'd0;
      endcase
    end
  end

  // Read data is registered here and taken by the bridge in the next cycle, while the address
  // is still held.
  always_ff @(posedge clk)
    access_read_data <= (access_write || access_error) ? 32'd0 : read_value;

  // Configuration

  logic write_ok;

  assign write_ok = access_valid & access_write & ~access_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b1;
      kmer_length <= 5'd25;
      quality_threshold <= 6'd10;
      prune_count <= 8'd2;
    end else if (write_ok && access_strobe) begin
      case (access_address)
        CONTROL:           enable <= access_write_data[0];
        KMER_LENGTH:       kmer_length <= access_write_data[4:0];
        QUALITY_THRESHOLD: quality_threshold <= access_write_data[5:0];
        PRUNE_COUNT:       prune_count <= access_write_data[7:0];
        default:           ;
      endcase
    end
  end

  // Event counters
  // Each event count is kept in 16-bit halves. A flag registers that the lower half is all
  // ones, so the upper half steps in the same cycle as the carry without a 32-bit chain. The
  // events are registered first, which counts each one a cycle later.

  assign regions_accepted = {event_high[0], event_low[0]};
  assign results_sent = {event_high[1], event_low[1]};
  assign results_flagged = {event_high[2], event_low[2]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_step <= 3'b000;
      event_low <= '0;
      event_high <= '0;
      event_low_full <= 3'b000;
    end else begin
      event_step <= {result_sent & result_flagged, result_sent, region_started};
      for (int counter = 0; counter < 3; counter++) begin
        if (event_step[counter]) begin
          event_low[counter] <= event_low[counter] + 16'd1;
          event_low_full[counter] <= event_low[counter] == 16'hFFFE;
        end
        if (event_step[counter] && event_low_full[counter])
          event_high[counter] <= event_high[counter] + 16'd1;
      end
    end
  end

  // Partition counters

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partition_insertions <= '0;
      partition_build_cycles <= '0;
      outstanding <= '0;
    end else begin
      // One adder for each counter keeps the partition select out of the carry path
      for (int p = 0; p < 4; p++) begin
        if (header_valid[p]) begin
          partition_insertions[p] <= partition_insertions[p] + header_insertions;
          partition_build_cycles[p] <= partition_build_cycles[p] + header_build_cycles;
        end
        outstanding[p] <= outstanding[p] + {3'd0, region_sent[p]} - {3'd0, result_taken[p]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      partition_busy[p] = outstanding[p] != 4'd0;
  end

endmodule
