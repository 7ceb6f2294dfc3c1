// -----------------------------------------------------------------------------
// rlm_pilot_source.sv : front-end pilot stream and frame strobe driver
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module rlm_pilot_source (
  input  logic        clk,
  input  logic        ready,
  output logic        valid,
  output logic [63:0] data,
  output logic [2:0]  resource,
  output logic [6:0]  slot,
  output logic [3:0]  symbol,
  output logic        last,
  output logic        frame_start
);

  import rlm_model_pkg::*;
  import rlm_tb_pkg::*;

  beat_t   pending[$];
  int      gap_percent;
  bit      hold_last;
  bit      pause;
  longint  accepted;
  longint  lasts_accepted;
  int      frame_requests;
  longint  frames_sent;

  initial begin
    valid             = 1'b0;
    data              = '0;
    resource          = '0;
    slot              = '0;
    symbol            = '0;
    last              = 1'b0;
    frame_start       = 1'b0;
    gap_percent       = 0;
    hold_last         = 1'b0;
    pause             = 1'b0;
    accepted          = 0;
    lasts_accepted    = 0;
    frame_requests    = 0;
    frames_sent       = 0;
  end

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------
  // An offered beat stays offered until accepted; pause and hold_last act on
  // the next beat only.
  always @(posedge clk) begin
    if (valid === 1'b1 && ready === 1'b1) begin
      accepted++;
      if (last) lasts_accepted++;
      void'(pending.pop_front());
      valid <= #(DRIVE_DELAY) 1'b0;
      if (pending.size() > 0 && !pause && !(pending[0].last && hold_last)
          && $urandom_range(99) >= gap_percent) begin
        offer(pending[0]);
      end
    end else if (valid !== 1'b1) begin
      if (pending.size() > 0 && !pause && !(pending[0].last && hold_last)
          && $urandom_range(99) >= gap_percent) begin
        offer(pending[0]);
      end
    end
  end

  task automatic offer(beat_t beat);
    valid    <= #(DRIVE_DELAY) 1'b1;
    data     <= #(DRIVE_DELAY) beat.data;
    resource <= #(DRIVE_DELAY) beat.resource;
    slot     <= #(DRIVE_DELAY) beat.slot;
    symbol   <= #(DRIVE_DELAY) beat.symbol;
    last     <= #(DRIVE_DELAY) beat.last;
  endtask

  // ---------------------------------------------------------------------------
  // Frame strobes, one-cycle pulses
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (frame_requests > 0 && frame_start !== 1'b1) begin
      frame_start <= #(DRIVE_DELAY) 1'b1;
      frame_requests--;
      frames_sent++;
    end else begin
      frame_start <= #(DRIVE_DELAY) 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  task automatic send(beat_t beats[$]);
    foreach (beats[i]) pending.push_back(beats[i]);
  endtask

  // Drop what is not yet offered, as a sender does after its own reset
  task automatic flush();
    while (pending.size() > (valid === 1'b1 ? 1 : 0)) void'(pending.pop_back());
  endtask

  // Withdraw the offered beat too
  task automatic withdraw();
    @(posedge clk);
    pending.delete();
    valid <= #(DRIVE_DELAY) 1'b0;
  endtask

  task automatic wait_idle();
    while (pending.size() > 0 || valid === 1'b1) @(posedge clk);
  endtask

  task automatic strobe();
    frame_requests++;
    while (frame_requests > 0 || frame_start === 1'b1) @(posedge clk);
  endtask

endmodule
