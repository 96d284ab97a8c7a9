// Proof harness for the intake's slot states, descriptors and read-store writes
// The intake takes any input on its stream port and settings, and each partition's
// dispatcher is replaced by releases at any time of any complete slot. The claims are those
// that the dispatcher proof assumes of the intake.

module intake_slots #(
  parameter int CHECKS = 31,
  parameter bit LEMMAS = 1'b1
) (
  input  logic         clk,

  input  logic         s_axis_tvalid,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tuser,
  input  logic [7:0]   s_axis_tid,

  input  logic         enable,
  input  logic [4:0]   kmer_length,
  input  logic [5:0]   quality_threshold,
  input  logic [7:0]   prune_count,
  input  logic [3:0]   partition_busy,
  input  logic [7:0]   slot_release
);

  localparam int WRITE = 0;
  localparam int VALID = 1;
  localparam int HELD = 2;
  localparam int TURN = 3;
  localparam int RELEASE = 4;

  clock_toggle u_clock_toggle (.clk(clk));

  // Reset for the first three edges, then never again
  logic [1:0] reset_count = 2'd0;
  logic       port_reset_n;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3)
      reset_count <= reset_count + 2'd1;
    checking <= port_reset_n;
  end

  assign port_reset_n = reset_count == 2'd3;

  // A dispatcher releases only a complete slot, and not while in reset
  logic [7:0] slot_complete;

  always_comb
    assume ((slot_release & ~(slot_complete & {8{checking}})) == 8'd0);

  logic             s_axis_tready;
  logic             store_write_valid;
  logic [2:0]       store_write_slot;
  logic [6:0]       store_write_word;
  logic [255:0]     store_write_data;
  logic [7:0][7:0]  slot_tag;
  logic [7:0][4:0]  slot_kmer_length;
  logic [7:0][7:0]  slot_prune_count;
  logic [7:0][9:0]  slot_reference_start;
  logic [7:0][10:0] slot_reference_end;
  logic [7:0]       slot_reference_complete;
  logic [7:0]       slot_truncated;
  logic [7:0][10:0] slot_end;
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
    .enable                  (enable),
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

  // Last cycle's slot states, releases and descriptors

  logic [7:0]       was_complete;
  logic [7:0]       was_released;
  logic [7:0][54:0] descriptor;
  logic [7:0][54:0] was_descriptor;
  logic [7:0]       rising;
  logic [3:0]       next_slot;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      descriptor[slot] = {slot_tag[slot], slot_kmer_length[slot], slot_prune_count[slot],
                          slot_reference_start[slot], slot_reference_end[slot], slot_reference_complete[slot],
                          slot_truncated[slot], slot_end[slot]};
      rising[slot] = slot_complete[slot] & ~was_complete[slot];
    end
  end

  // next_slot holds each partition's slot that must turn complete next
  always_ff @(posedge clk) begin
    was_complete <= slot_complete;
    was_released <= slot_release;
    was_descriptor <= descriptor;
    if (!checking) begin
      next_slot <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (rising[2*p] || rising[2*p+1])
          next_slot[p] <= ~next_slot[p];
      end
    end
  end

  // Claims
  logic [4:0] holds;

  always_comb begin
    holds = '1;

    // A slot is written up to the cycle in which it turns complete, and not while it stays so
    holds[WRITE] = !(store_write_valid && slot_complete[store_write_slot] && was_complete[store_write_slot]);

    for (int slot = 0; slot < 8; slot++) begin
      // A whole reference lies inside the region, and the region inside the slot
      if (slot_complete[slot] && slot_reference_complete[slot]
          && !({1'b0, slot_reference_start[slot]} < slot_reference_end[slot]
               && slot_reference_end[slot] <= slot_end[slot] && slot_end[slot] <= 11'd1024))
        holds[VALID] = 1'b0;

      // A complete slot's descriptor stays as it was when the slot turned complete
      if (slot_complete[slot] && was_complete[slot] && descriptor[slot] != was_descriptor[slot])
        holds[HELD] = 1'b0;

      // A complete slot stays so until it is released
      if (was_complete[slot] && !slot_complete[slot] && !was_released[slot])
        holds[RELEASE] = 1'b0;
    end

    // The two slots of a partition turn complete in turn, slot 0 first
    for (int p = 0; p < 4; p++) begin
      if ((rising[2*p] && rising[2*p+1]) || (rising[2*p] && next_slot[p]) || (rising[2*p+1] && !next_slot[p]))
        holds[TURN] = 1'b0;
    end
  end

`include "intake_lemmas.svh"

  always_comb begin
    if (checking)
      assert ((holds | ~5'(CHECKS)) == 5'h1f && (lemmas || !LEMMAS));
  end

  // Cases that must be reachable: a region with groups before and after its reference, a
  // closing write in the cycle in which its slot turns complete, and a second region in a
  // partition
  always_comb begin
    cover (checking && rising[0] && slot_reference_complete[0] && slot_reference_start[0] != 10'd0
           && slot_end[0] != slot_reference_end[0]);
    cover (checking && store_write_valid && rising[store_write_slot]);
    cover (checking && (rising & 8'b10101010) != 8'd0);
  end

endmodule
