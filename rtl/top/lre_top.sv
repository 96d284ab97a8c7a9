// Arno-LRE top level: register bridge, intake, read store, dispatch, partitions and merge
module lre_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         s_axis_read_tvalid,
  output logic         s_axis_read_tready,
  input  logic [255:0] s_axis_read_tdata,
  input  logic [31:0]  s_axis_read_tkeep,
  input  logic         s_axis_read_tlast,
  input  logic [2:0]   s_axis_read_tuser,
  input  logic [7:0]   s_axis_read_tid,

  output logic         m_axis_hap_tvalid,
  input  logic         m_axis_hap_tready,
  output logic [127:0] m_axis_hap_tdata,
  output logic [15:0]  m_axis_hap_tkeep,
  output logic         m_axis_hap_tlast,
  output logic [7:0]   m_axis_hap_tid,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LANES = 4;

  // Register slices on each base and result stream, one about every 200 um
  localparam int SLICES_P0 = 1;
  localparam int SLICES_P1 = 2;
  localparam int SLICES_P2 = 3;
  localparam int SLICES_P3 = 4;

  // Resets

  logic core_reset_sync_n;
  logic apb_reset_sync_n;

  lre_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .sync_reset_n  (core_reset_sync_n)
  );

  lre_reset_sync u_apb_reset_sync (
    .clk           (apb_clk),
    .async_reset_n (apb_rst_n),
    .sync_reset_n  (apb_reset_sync_n)
  );

  // Registers

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [7:0]  access_write_data;
  logic        access_strobe;
  logic [31:0] access_read_data;
  logic        access_error;

  logic        enable;
  logic [4:0]  kmer_length;
  logic [5:0]  quality_threshold;
  logic [7:0]  prune_count;
  logic [3:0]  partition_busy;

  logic [7:0]  slot_occupied;
  logic        region_open;
  logic        region_started;
  logic [3:0]  region_sent;
  logic [3:0]  result_taken;
  logic        result_sent;
  logic        result_flagged;
  logic [3:0]  header_valid;
  logic [31:0] header_insertions;
  logic [31:0] header_build_cycles;

  lre_apb_bridge u_apb_bridge (
    .apb_clk           (apb_clk),
    .apb_port_reset_n  (apb_reset_sync_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk),
    .core_port_reset_n (core_reset_sync_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  lre_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (core_clk),
    .port_reset_n        (core_reset_sync_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_strobe       (access_strobe),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .enable              (enable),
    .kmer_length         (kmer_length),
    .quality_threshold   (quality_threshold),
    .prune_count         (prune_count),
    .partition_busy      (partition_busy),
    .slot_occupied       (slot_occupied),
    .region_open         (region_open),
    .region_started      (region_started),
    .region_sent         (region_sent),
    .result_taken        (result_taken),
    .result_sent         (result_sent),
    .result_flagged      (result_flagged),
    .header_valid        (header_valid),
    .header_insertions   (header_insertions),
    .header_build_cycles (header_build_cycles)
  );

  // Intake and read store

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

  lre_intake u_intake (
    .clk                     (core_clk),
    .port_reset_n            (core_reset_sync_n),
    .scan_en                 (scan_en),
    .s_axis_tvalid           (s_axis_read_tvalid),
    .s_axis_tready           (s_axis_read_tready),
    .s_axis_tdata            (s_axis_read_tdata),
    .s_axis_tkeep            (s_axis_read_tkeep),
    .s_axis_tlast            (s_axis_read_tlast),
    .s_axis_tuser            (s_axis_read_tuser),
    .s_axis_tid              (s_axis_read_tid),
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

  logic [3:0]        read_request;
  logic [3:0][7:0]   read_address;
  logic [3:0]        read_grant;
  logic [3:0][255:0] read_data;

  lre_read_store u_read_store (
    .clk          (core_clk),
    .write_valid  (store_write_valid),
    .write_slot   (store_write_slot),
    .write_word   (store_write_word),
    .write_data   (store_write_data),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data)
  );

  // Dispatchers, one for each partition's pair of slots

  logic [3:0]       dispatch_valid;
  logic [3:0]       dispatch_ready;
  logic [3:0][31:0] dispatch_data;
  logic [3:0]       dispatch_last;

  lre_dispatch u_dispatch [3:0] (
    .clk                     (core_clk),
    .port_reset_n            (core_reset_sync_n),
    .scan_en                 (scan_en),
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

  // Band resets
  // The core reset reaches the strip through one register per partition, placed in the band beside
  // it, so that each trip from the synchronizer at the west edge gets a whole cycle. Partition k and
  // slice k of every stream, which lies beside it, take that register's output and enter and leave
  // reset one cycle after the spine. Slice 0, next to the spine, keeps the synchronized reset, so
  // that the streams are closed at their west ends before the band's reset begins.

  logic [3:0] band_reset_n;

  lre_reset_pipe u_reset_pipe_p0 (
    .clk          (core_clk),
    .reset_n      (core_reset_sync_n),
    .band_reset_n (band_reset_n[0])
  );

  lre_reset_pipe u_reset_pipe_p1 (
    .clk          (core_clk),
    .reset_n      (core_reset_sync_n),
    .band_reset_n (band_reset_n[1])
  );

  lre_reset_pipe u_reset_pipe_p2 (
    .clk          (core_clk),
    .reset_n      (core_reset_sync_n),
    .band_reset_n (band_reset_n[2])
  );

  lre_reset_pipe u_reset_pipe_p3 (
    .clk          (core_clk),
    .reset_n      (core_reset_sync_n),
    .band_reset_n (band_reset_n[3])
  );

  logic [3:0] slice_reset_n;

  assign slice_reset_n = {band_reset_n[3:1], core_reset_sync_n};

  // Partitions and their stream slices

  logic [3:0]       merge_valid;
  logic [3:0]       merge_ready;
  logic [3:0][31:0] merge_data;
  logic [3:0]       merge_last;
  logic [3:0][7:0]  part_scan_out;

  // Partition 0

  logic [SLICES_P0:0]       base_valid_p0;
  logic [SLICES_P0:0]       base_ready_p0;
  logic [SLICES_P0:0][32:0] base_data_p0;
  logic [SLICES_P0:0]       hap_valid_p0;
  logic [SLICES_P0:0]       hap_ready_p0;
  logic [SLICES_P0:0][32:0] hap_data_p0;

  assign base_valid_p0[0] = dispatch_valid[0];
  assign dispatch_ready[0] = base_ready_p0[0];
  assign base_data_p0[0] = {dispatch_last[0], dispatch_data[0]};

  lre_stream_slice #(.WIDTH(33)) u_base_slice_p0 [SLICES_P0-1:0] (
    .clk     (core_clk),
    .reset_n (slice_reset_n[SLICES_P0-1:0]),
    .s_valid (base_valid_p0[SLICES_P0-1:0]),
    .s_ready (base_ready_p0[SLICES_P0-1:0]),
    .s_data  (base_data_p0[SLICES_P0-1:0]),
    .m_valid (base_valid_p0[SLICES_P0:1]),
    .m_ready (base_ready_p0[SLICES_P0:1]),
    .m_data  (base_data_p0[SLICES_P0:1])
  );

  lre_partition u_part0 (
    .core_clk   (core_clk),
    .core_rst_n (band_reset_n[0]),
    .base_valid (base_valid_p0[SLICES_P0]),
    .base_ready (base_ready_p0[SLICES_P0]),
    .base_data  (base_data_p0[SLICES_P0][31:0]),
    .base_last  (base_data_p0[SLICES_P0][32]),
    .hap_valid  (hap_valid_p0[SLICES_P0]),
    .hap_ready  (hap_ready_p0[SLICES_P0]),
    .hap_data   (hap_data_p0[SLICES_P0][31:0]),
    .hap_last   (hap_data_p0[SLICES_P0][32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (part_scan_out[0])
  );

  lre_stream_slice #(.WIDTH(33)) u_hap_slice_p0 [SLICES_P0-1:0] (
    .clk     (core_clk),
    .reset_n (slice_reset_n[SLICES_P0-1:0]),
    .s_valid (hap_valid_p0[SLICES_P0:1]),
    .s_ready (hap_ready_p0[SLICES_P0:1]),
    .s_data  (hap_data_p0[SLICES_P0:1]),
    .m_valid (hap_valid_p0[SLICES_P0-1:0]),
    .m_ready (hap_ready_p0[SLICES_P0-1:0]),
    .m_data  (hap_data_p0[SLICES_P0-1:0])
  );

  assign merge_valid[0] = hap_valid_p0[0];
  assign hap_ready_p0[0] = merge_ready[0];
  assign {merge_last[0], merge_data[0]} = hap_data_p0[0];

  // Partition 1

  logic [SLICES_P1:0]       base_valid_p1;
  logic [SLICES_P1:0]       base_ready_p1;
  logic [SLICES_P1:0][32:0] base_data_p1;
  logic [SLICES_P1:0]       hap_valid_p1;
  logic [SLICES_P1:0]       hap_ready_p1;
  logic [SLICES_P1:0][32:0] hap_data_p1;

  assign base_valid_p1[0] = dispatch_valid[1];
  assign dispatch_ready[1] = base_ready_p1[0];
  assign base_data_p1[0] = {dispatch_last[1], dispatch_data[1]};

  lre_stream_slice #(.WIDTH(33)) u_base_slice_p1 [SLICES_P1-1:0] (
    .clk     (core_clk),
    .reset_n (slice_reset_n[SLICES_P1-1:0]),
    .s_valid (base_valid_p1[SLICES_P1-1:0]),
    .s_ready (base_ready_p1[SLICES_P1-1:0]),
    .s_data  (base_data_p1[SLICES_P1-1:0]),
    .m_valid (base_valid_p1[SLICES_P1:1]),
    .m_ready (base_ready_p1[SLICES_P1:1]),
    .m_data  (base_data_p1[SLICES_P1:1])
  );

  lre_partition u_part1 (
    .core_clk   (core_clk),
    .core_rst_n (band_reset_n[1]),
    .base_valid (base_valid_p1[SLICES_P1]),
    .base_ready (base_ready_p1[SLICES_P1]),
    .base_data  (base_data_p1[SLICES_P1][31:0]),
    .base_last  (base_data_p1[SLICES_P1][32]),
    .hap_valid  (hap_valid_p1[SLICES_P1]),
    .hap_ready  (hap_ready_p1[SLICES_P1]),
    .hap_data   (hap_data_p1[SLICES_P1][31:0]),
    .hap_last   (hap_data_p1[SLICES_P1][32]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_out[0]),
    .scan_out   (part_scan_out[1])
  );

  lre_stream_slice #(.WIDTH(33)) u_hap_slice_p1 [SLICES_P1-1:0] (
    .clk     (core_clk),
    .reset_n (slice_reset_n[SLICES_P1-1:0]),
    .s_valid (hap_valid_p1[SLICES_P1:1]),
    .s_ready (hap_ready_p1[SLICES_P1:1]),
    .s_data  (hap_data_p1[SLICES_P1:1]),
    .m_valid (hap_valid_p1[SLICES_P1-1:0]),
    .m_ready (hap_ready_p1[SLICES_P1-1:0]),
    .m_data  (hap_data_p1[SLICES_P1-1:0])
  );

  assign merge_valid[1] = hap_valid_p1[0];
  assign hap_ready_p1[0] = merge_ready[1];
  assign {merge_last[1], merge_data[1]} = hap_data_p1[0];

  // Partition 2

  logic [SLICES_P2:0]       base_valid_p2;
  logic [SLICES_P2:0]       base_ready_p2;
  logic [SLICES_P2:0][32:0] base_data_p2;
  logic [SLICES_P2:0]       hap_valid_p2;
  logic [SLICES_P2:0]       hap_ready_p2;
  logic [SLICES_P2:0][32:0] hap_data_p2;

  assign base_valid_p2[0] = dispatch_valid[2];
  assign dispatch_ready[2] = base_ready_p2[0];
  assign base_data_p2[0] = {dispatch_last[2], dispatch_data[2]};

  lre_stream_slice #(.WIDTH(33)) u_base_slice_p2 [SLICES_P2-1:0] (
    .clk     (core_clk),
    .reset_n (slice_reset_n[SLICES_P2-1:0]),
    .s_valid (base_valid_p2[SLICES_P2-1:0]),
    .s_ready (base_ready_p2[SLICES_P2-1:0]),
    .s_data  (base_data_p2[SLICES_P2-1:0]),
    .m_valid (base_valid_p2[SLICES_P2:1]),
    .m_ready (base_ready_p2[SLICES_P2:1]),
    .m_data  (base_data_p2[SLICES_P2:1])
  );

  lre_partition u_part2 (
    .core_clk   (core_clk),
    .core_rst_n (band_reset_n[2]),
    .base_valid (base_valid_p2[SLICES_P2]),
    .base_ready (base_ready_p2[SLICES_P2]),
    .base_data  (base_data_p2[SLICES_P2][31:0]),
    .base_last  (base_data_p2[SLICES_P2][32]),
    .hap_valid  (hap_valid_p2[SLICES_P2]),
    .hap_ready  (hap_ready_p2[SLICES_P2]),
    .hap_data   (hap_data_p2[SLICES_P2][31:0]),
    .hap_last   (hap_data_p2[SLICES_P2][32]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_out[1]),
    .scan_out   (part_scan_out[2])
  );

  lre_stream_slice #(.WIDTH(33)) u_hap_slice_p2 [SLICES_P2-1:0] (
    .clk     (core_clk),
    .reset_n (slice_reset_n[SLICES_P2-1:0]),
    .s_valid (hap_valid_p2[SLICES_P2:1]),
    .s_ready (hap_ready_p2[SLICES_P2:1]),
    .s_data  (hap_data_p2[SLICES_P2:1]),
    .m_valid (hap_valid_p2[SLICES_P2-1:0]),
    .m_ready (hap_ready_p2[SLICES_P2-1:0]),
    .m_data  (hap_data_p2[SLICES_P2-1:0])
  );

  assign merge_valid[2] = hap_valid_p2[0];
  assign hap_ready_p2[0] = merge_ready[2];
  assign {merge_last[2], merge_data[2]} = hap_data_p2[0];

  // Partition 3

  logic [SLICES_P3:0]       base_valid_p3;
  logic [SLICES_P3:0]       base_ready_p3;
  logic [SLICES_P3:0][32:0] base_data_p3;
  logic [SLICES_P3:0]       hap_valid_p3;
  logic [SLICES_P3:0]       hap_ready_p3;
  logic [SLICES_P3:0][32:0] hap_data_p3;

  assign base_valid_p3[0] = dispatch_valid[3];
  assign dispatch_ready[3] = base_ready_p3[0];
  assign base_data_p3[0] = {dispatch_last[3], dispatch_data[3]};

  lre_stream_slice #(.WIDTH(33)) u_base_slice_p3 [SLICES_P3-1:0] (
    .clk     (core_clk),
    .reset_n (slice_reset_n[SLICES_P3-1:0]),
    .s_valid (base_valid_p3[SLICES_P3-1:0]),
    .s_ready (base_ready_p3[SLICES_P3-1:0]),
    .s_data  (base_data_p3[SLICES_P3-1:0]),
    .m_valid (base_valid_p3[SLICES_P3:1]),
    .m_ready (base_ready_p3[SLICES_P3:1]),
    .m_data  (base_data_p3[SLICES_P3:1])
  );

  lre_partition u_part3 (
    .core_clk   (core_clk),
    .core_rst_n (band_reset_n[3]),
    .base_valid (base_valid_p3[SLICES_P3]),
    .base_ready (base_ready_p3[SLICES_P3]),
    .base_data  (base_data_p3[SLICES_P3][31:0]),
    .base_last  (base_data_p3[SLICES_P3][32]),
    .hap_valid  (hap_valid_p3[SLICES_P3]),
    .hap_ready  (hap_ready_p3[SLICES_P3]),
    .hap_data   (hap_data_p3[SLICES_P3][31:0]),
    .hap_last   (hap_data_p3[SLICES_P3][32]),
    .scan_en    (scan_en),
    .scan_in    (part_scan_out[2]),
    .scan_out   (part_scan_out[3])
  );

  lre_stream_slice #(.WIDTH(33)) u_hap_slice_p3 [SLICES_P3-1:0] (
    .clk     (core_clk),
    .reset_n (slice_reset_n[SLICES_P3-1:0]),
    .s_valid (hap_valid_p3[SLICES_P3:1]),
    .s_ready (hap_ready_p3[SLICES_P3:1]),
    .s_data  (hap_data_p3[SLICES_P3:1]),
    .m_valid (hap_valid_p3[SLICES_P3-1:0]),
    .m_ready (hap_ready_p3[SLICES_P3-1:0]),
    .m_data  (hap_data_p3[SLICES_P3-1:0])
  );

  assign merge_valid[3] = hap_valid_p3[0];
  assign hap_ready_p3[0] = merge_ready[3];
  assign {merge_last[3], merge_data[3]} = hap_data_p3[0];

  // Merge

  lre_merge u_merge (
    .clk                 (core_clk),
    .port_reset_n        (core_reset_sync_n),
    .scan_en             (scan_en),
    .hap_valid           (merge_valid),
    .hap_ready           (merge_ready),
    .hap_data            (merge_data),
    .hap_last            (merge_last),
    .m_axis_tvalid       (m_axis_hap_tvalid),
    .m_axis_tready       (m_axis_hap_tready),
    .m_axis_tdata        (m_axis_hap_tdata),
    .m_axis_tkeep        (m_axis_hap_tkeep),
    .m_axis_tlast        (m_axis_hap_tlast),
    .m_axis_tid          (m_axis_hap_tid),
    .header_valid        (header_valid),
    .header_insertions   (header_insertions),
    .header_build_cycles (header_build_cycles),
    .result_taken        (result_taken),
    .result_sent         (result_sent),
    .result_flagged      (result_flagged)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = 9'd0;

endmodule
