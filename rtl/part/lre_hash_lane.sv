// Hash lane: input register, key hash to bank and home bucket, offer to the crossbar
module lre_hash_lane #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        kmer_valid,
  input  logic [61:0] kmer_key,
  input  logic [1:0]  kmer_pred_base,
  input  logic        kmer_has_pred,
  input  logic        kmer_is_ref,
  output logic        lane_stall,

  output logic        lane_valid,
  output logic [2:0]  lane_bank,
  output logic [7:0]  lane_bucket,
  output logic [61:0] lane_key,
  output logic [1:0]  lane_pred_base,
  output logic        lane_has_pred,
  output logic        lane_is_ref,
  input  logic        lane_ready
);

  logic        input_valid;
  logic [61:0] input_key;
  logic [1:0]  input_pred_base;
  logic        input_has_pred;
  logic        input_is_ref;
  logic        input_advance;
  logic [63:0] hash_source;
  logic [15:0] hash;
  logic [2:0]  bank;
  logic        input_clk;
  logic        hash_clk;

  // Handshakes
  assign input_advance = input_valid && (!lane_valid || lane_ready);
  assign lane_stall = input_valid && lane_valid && !lane_ready;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      input_valid <= kmer_valid || (input_valid && !input_advance);
      lane_valid <= input_advance || (lane_valid && !lane_ready);
    end
  end

  // Input register
  lre_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (kmer_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_key <= kmer_key;
    input_pred_base <= kmer_pred_base;
    input_has_pred <= kmer_has_pred;
    input_is_ref <= kmer_is_ref;
  end

  // Key hash
  assign hash_source = {2'b00, input_key};
  assign hash = hash_source[15:0]
              ^ {hash_source[28:16], hash_source[31:29]}
              ^ {hash_source[40:32], hash_source[47:41]}
              ^ {hash_source[52:48], hash_source[63:53]};

  // For a power-of-two LANES the product is a plain slice of the hash
  assign bank = 3'((11'(hash[15:8]) * 11'(LANES)) >> 8);

  // Crossbar offer register
  lre_clock_gate u_hash_gate (
    .clk         (core_clk),
    .enable      (input_advance),
    .test_enable (test_enable),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    lane_bank <= bank;
    lane_bucket <= hash[7:0];
    lane_key <= input_key;
    lane_pred_base <= input_pred_base;
    lane_has_pred <= input_has_pred;
    lane_is_ref <= input_is_ref;
  end

endmodule
