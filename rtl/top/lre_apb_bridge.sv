// APB slave and register bridge into core_clk
// The APB side holds each access's address and data, raises a request and
// waits, with pready low, for the acknowledge from the core side. Request and
// acknowledge cross through two-flop synchronizers under a four-phase handshake,
// and the held data and the held response are only sampled while the other
// side keeps them stable. A request that is already high when a core reset ends
// is answered with an error and never reaches the registers.
module lre_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_port_reset_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_port_reset_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [7:0]  access_write_data,
  output logic        access_strobe,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // APB side

  logic        apb_reset_n;
  logic        request;
  logic        pending;
  logic        acknowledge_sync;
  logic [9:0]  held_address;
  logic        held_write;
  logic [7:0]  held_write_data;
  logic        held_strobe;

  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  always_ff @(posedge apb_clk)
    apb_reset_n <= apb_port_reset_n;

  // The acknowledge synchronizer runs through resets so that a handshake still
  // open on the core side is seen to finish before the next request.
  lre_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .reset_n  (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The access phase is accepted as a start too, so that an access left open
  // across a reset of this side is still answered.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n)
      pending <= 1'b0;
    else if (apb_psel && !apb_pready && !pending && !request)
      pending <= 1'b1;
    else if (pending && !acknowledge_sync)
      pending <= 1'b0;
  end

  // Only byte 0 of the write data is held, because every writable field lies in it
  always_ff @(posedge apb_clk) begin
    if (apb_psel && !apb_pready && !pending && !request) begin
      held_address <= apb_paddr[11:2];
      held_write <= apb_pwrite;
      held_write_data <= apb_pwdata[7:0];
      held_strobe <= apb_pstrb[0];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_port_reset_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= request & acknowledge_sync;
      if (pending && !acknowledge_sync)
        request <= 1'b1;
      else if (acknowledge_sync)
        request <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (request && acknowledge_sync) begin
      apb_prdata <= response_data;
      apb_pslverr <= response_error;
    end
  end

  // Core side

  logic core_reset_n;
  logic request_sync;
  logic request_stale;
  logic access_done;

  always_ff @(posedge core_clk)
    core_reset_n <= core_port_reset_n;

  // The request synchronizer keeps running during a core reset, so the core
  // side knows at its end whether a request was already waiting.
  lre_sync u_request_sync (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The response is taken one cycle after the access, when the register block's
  // read data has been registered.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      request_stale <= 1'b1;
      access_valid <= 1'b0;
      access_done <= 1'b0;
      response_data <= 32'd0;
      response_error <= 1'b1;
    end else begin
      access_valid <= 1'b0;
      access_done <= access_valid;
      if (!request_sync)
        request_stale <= 1'b0;
      if (access_done) begin
        acknowledge <= 1'b1;
        response_data <= access_read_data;
        response_error <= access_error;
      end else if (request_sync && !acknowledge && request_stale) begin
        acknowledge <= 1'b1;
      end else if (request_sync && !acknowledge && !access_valid) begin
        access_valid <= 1'b1;
      end else if (!request_sync && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The held fields are stable while the request is up, so they are reloaded
  // until the acknowledge rises.
  always_ff @(posedge core_clk) begin
    if (request_sync && !acknowledge) begin
      access_address <= held_address;
      access_write <= held_write;
      access_write_data <= held_write_data;
      access_strobe <= held_strobe;
    end
  end

endmodule
