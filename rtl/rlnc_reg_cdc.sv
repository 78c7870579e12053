// ============================================================================
// rlnc_reg_cdc.sv  Register access crossing, four-phase handshake
// ============================================================================

module rlnc_reg_cdc (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        response,
  output logic [1:0]  response_status,
  output logic [31:0] response_read_data,

  input  logic        core_clk,
  input  logic        core_reset,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_unknown
);

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  logic        pending;
  logic        ring_request;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        acknowledge_seen;
  logic        core_reset_seen;

  logic        acknowledge;
  logic [31:0] read_hold;
  logic        unknown_hold;

  rlnc_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Core reset in the ring domain
  // The core reset sets this synchronizer asynchronously, so the ring side
  // sees every core reset, however short, before its next edge, and keeps
  // seeing it until two ring cycles after the core reset ends.
  rlnc_reset_sync u_core_reset_sync (
    .clk        (ring_clk),
    .reset_in_n (!core_reset),
    .reset_out  (core_reset_seen)
  );

  // Hold registers
  // They change only while ring_request is low, and the core side samples them
  // only in its access cycle, which follows a synchronized rise of the request.
  always_ff @(posedge ring_clk) begin
    if (request) begin
      hold_write      <= request_write;
      hold_address    <= request_address;
      hold_write_data <= request_write_data;
    end
  end

  // Handshake
  // A core reset cancels the request in flight with status bit 0. The core
  // side never runs a request that was raised before its reset ended, so
  // both sides agree on every cancelled request.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending      <= 1'b0;
      ring_request <= 1'b0;
      response     <= 1'b0;
    end else begin
      response <= 1'b0;

      if (request) begin
        pending <= 1'b1;
      end

      if (pending && !ring_request && !acknowledge_seen) begin
        pending <= 1'b0;
        if (!core_reset_seen) begin
          ring_request <= 1'b1;
        end else begin
          response <= 1'b1;
        end
      end

      if (ring_request && (acknowledge_seen || core_reset_seen)) begin
        ring_request <= 1'b0;
        response     <= 1'b1;
      end
    end
  end

  // Response data
  // Read data is taken only once the synchronized acknowledge is high, so the
  // core-side hold register is stable.
  always_ff @(posedge ring_clk) begin
    if (ring_request && acknowledge_seen && !core_reset_seen) begin
      response_status    <= {unknown_hold, 1'b0};
      response_read_data <= read_hold;
    end else begin
      response_status    <= 2'b01;
      response_read_data <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic request_armed;

  // The synchronized request reads high through reset, so a request raised
  // before the reset ended is never taken: it must be seen low first.
  rlnc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (ring_request),
    .data_out (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access        <= 1'b0;
      acknowledge   <= 1'b0;
      request_armed <= 1'b0;
    end else begin
      if (!request_seen) begin
        request_armed <= 1'b1;
      end
      access <= request_armed && request_seen && !acknowledge && !access;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      read_hold    <= access_read_data;
      unknown_hold <= access_unknown;
    end
  end

  assign access_write      = hold_write;
  assign access_address    = hold_address;
  assign access_write_data = hold_write_data;

endmodule
