// -----------------------------------------------------------------------------
// rlm_handshake.sv : four-phase request and acknowledge crossing
// -----------------------------------------------------------------------------
module rlm_handshake #(
  parameter int SRC_STAGES = 2,
  parameter int DST_STAGES = 2
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_start,
  output logic src_busy,
  output logic src_done,
  output logic src_peer_rst,
  output logic src_peer_busy,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_start,
  output logic dst_req,
  input  logic dst_ack,
  input  logic dst_busy,
  output logic dst_peer_rst
);

  logic request;
  logic src_reset_launch;
  logic ack_seen;
  logic acknowledge;
  logic dst_reset_launch;
  logic dst_busy_launch;
  logic request_seen;
  logic request_previous;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  // Launch registers keep every crossing level free of glitches
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_reset_launch <= 1'b1;
    end else begin
      src_reset_launch <= 1'b0;
    end
  end

  // The acknowledge and the peer levels reset high, so that a source leaving
  // reset reports busy until it has seen the true levels.
  rlm_sync #(
    .STAGES      (SRC_STAGES),
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  rlm_sync #(
    .STAGES      (SRC_STAGES),
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_peer_sync_src (
    .clk (src_clk),
    .rst (src_rst),
    .d   ({dst_reset_launch, dst_busy_launch}),
    .q   ({src_peer_rst, src_peer_busy})
  );

  // Request level. A start is ignored while the destination is seen in
  // reset, and a request is dropped when the reset is seen while it waits.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else if (request && ack_seen) begin
      request <= 1'b0;
    end else if (request && src_peer_rst) begin
      request <= 1'b0;
    end else if (src_start && !src_busy && !src_peer_rst) begin
      request <= 1'b1;
    end
  end

  assign src_busy = request | ack_seen;
  assign src_done = request & ack_seen;

  // ---------------------------------------------------------------------------
  // Destination side
  // ---------------------------------------------------------------------------

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_busy_launch <= 1'b0;
    end else begin
      dst_busy_launch <= dst_busy;
    end
  end

  // The request synchronizer resets high, so that a request raised before
  // this reset gives no start.
  rlm_sync #(
    .STAGES      (DST_STAGES),
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request),
    .q   (request_seen)
  );

  // The reset level sent to the source is held until the request is seen
  // low after the reset. A source that missed a short reset still sees it
  // and cancels its request, so that no request is left without an
  // acknowledge.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_reset_launch <= 1'b1;
    end else if (!request_seen) begin
      dst_reset_launch <= 1'b0;
    end
  end

  rlm_sync #(
    .STAGES      (DST_STAGES),
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_peer_sync_dst (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (src_reset_launch),
    .q   (dst_peer_rst)
  );

  // Edge reference, held high in reset and low while the source is seen in
  // reset, so that a request raised just after a source reset still starts
  // once the reset level has cleared.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      request_previous <= 1'b1;
    end else if (dst_peer_rst) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_seen;
    end
  end

  assign dst_start = request_seen & ~request_previous & ~dst_peer_rst & ~dst_rst;
  assign dst_req   = request_seen;

  // Acknowledge level
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
    end else if (dst_ack && request_seen) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
