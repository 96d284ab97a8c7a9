// Assertions bound into the top bench's dispatchers and intake (RTL runs only)
module lre_dispatch_checks (
  input logic             clk,
  input logic             port_reset_n,
  input logic             reset_n,
  input logic [1:0]       state,
  input logic             turn,

  input logic [1:0][7:0]  slot_tag,
  input logic [1:0][4:0]  slot_kmer_length,
  input logic [1:0][7:0]  slot_prune_count,
  input logic [1:0][9:0]  slot_reference_start,
  input logic [1:0][10:0] slot_reference_end,
  input logic [1:0]       slot_reference_complete,
  input logic [1:0]       slot_truncated,
  input logic [1:0][10:0] slot_end,
  input logic [1:0]       slot_release,

  input logic             start_header_only,
  input logic             send_header,
  input logic [1:0]       entry_fill,
  input logic [1:0]       entry_valid,

  input logic             base_valid,
  input logic             base_ready,
  input logic [31:0]      base_data,
  input logic             base_last
);

  localparam logic [1:0] IDLE = 2'd0;

  logic        active;
  logic [54:0] descriptor;

  assign active = port_reset_n & reset_n;
  assign descriptor = {slot_tag[turn], slot_kmer_length[turn], slot_prune_count[turn], slot_reference_start[turn],
                       slot_reference_end[turn], slot_reference_complete[turn], slot_truncated[turn], slot_end[turn]};

  // descriptor held from load to release
  always @(posedge clk)
    if (active && state != IDLE && $past(active) && $past(state) != IDLE && descriptor != $past(descriptor))
      lre_top_tb.fail($sformatf("%m: descriptor of slot %0d changes from %h to %h while the dispatcher has it",
                                turn, $past(descriptor), descriptor));

  // prefetch entries
  always @(posedge clk)
    if (active && |(entry_fill & entry_valid))
      lre_top_tb.fail($sformatf("%m: prefetch entries %b filled while they hold a word", entry_fill & entry_valid));

  // output held while it waits
  always @(posedge clk)
    if (active && $past(active) && $past(base_valid) && !$past(base_ready)
        && !(base_valid && base_data == $past(base_data) && base_last == $past(base_last)))
      lre_top_tb.fail($sformatf("%m: base beat changes or drops valid before ready"));

  // Code beats of each region against its slot's end
  // The count is taken when the header is loaded, because a header-only region releases its
  // slot in that cycle. The output register holds one beat, so a header leaves before the next
  // header is loaded.
  logic [11:0] loaded_count;
  logic [11:0] region_count;
  logic [11:0] sent;
  logic        in_region;

  always @(posedge clk) begin
    if (!active) begin
      in_region <= 1'b0;
      sent <= '0;
    end else begin
      if (start_header_only)
        loaded_count <= '0;
      else if (send_header)
        loaded_count <= {1'b0, slot_end[turn]};
      if (base_valid && base_ready) begin
        if (!in_region) begin
          region_count <= loaded_count;
          sent <= '0;
          in_region <= !base_last;
          if (base_last && loaded_count != '0)
            lre_top_tb.fail($sformatf("%m: region tag %0d ends at its header, but its slot holds %0d groups",
                                      base_data[7:0], loaded_count));
        end else begin
          sent <= sent + 12'd1;
          if (base_last) begin
            in_region <= 1'b0;
            if (sent + 12'd1 != region_count)
              lre_top_tb.fail($sformatf("%m: region sends %0d code beats, but its slot holds %0d groups",
                                        sent + 12'd1, region_count));
          end
        end
      end
    end
  end

endmodule

bind lre_dispatch lre_dispatch_checks u_checks (.*);

// Starts of region that wait for a slot
// Every start counted in port_pending still sits in the capture register, the beat queue or
// the decode register until the pack stage claims its slot, so the count never exceeds the
// beats held there, and it is zero whenever the intake holds no beat.
module lre_intake_checks (
  input logic       clk,
  input logic       port_reset_n,
  input logic       reset_n,
  input logic [3:0] port_pending,
  input logic       capture_valid,
  input logic       head_valid,
  input logic       tail_valid,
  input logic       decode_valid
);

  logic [3:0] held;

  assign held = 4'(capture_valid) + 4'(head_valid) + 4'(tail_valid) + 4'(decode_valid);

  always @(posedge clk)
    if (port_reset_n && reset_n && port_pending > held)
      lre_top_tb.fail($sformatf("%m: %0d starts of region wait for a slot, but the intake holds %0d beats",
                                port_pending, held));

endmodule

bind lre_intake lre_intake_checks u_checks (.*);
