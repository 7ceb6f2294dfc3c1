// -----------------------------------------------------------------------------
// rlm_arbiter.sv : deadline arbiter for the two buffer handovers
// -----------------------------------------------------------------------------
module rlm_arbiter
  import rlm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            hand_start,
  input  logic [1:0]            hand_req,
  input  logic [1:0]            fe_in_reset,
  output logic [1:0]            hand_ack,
  output logic [1:0]            hand_busy,

  input  logic [1:0]            group_enable,
  input  logic [DEADLINE_W-1:0] budget1,
  input  logic [DEADLINE_W-1:0] budget2,

  output logic                  grant_valid,
  output logic                  grant_group,
  input  logic                  est_idle,
  input  logic                  est_done,
  input  logic                  est_done_group,
  output logic [1:0]            abort,

  output logic [DEADLINE_W-1:0] timebase
);

  logic [1:0]            pending;
  logic [1:0]            active;
  logic [DEADLINE_W-1:0] deadline [2];
  logic [DEADLINE_W-1:0] budget [2];
  logic [1:0]            discard;
  logic [1:0]            refused;
  logic [1:0]            finished;
  logic [1:0]            candidate;
  logic                  first_earlier;
  logic                  chosen;
  logic                  grant_now;

  assign budget[0] = budget1;
  assign budget[1] = budget2;

  // ---------------------------------------------------------------------------
  // Timebase
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      timebase <= '0;
    end else begin
      timebase <= timebase + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-group events
  // ---------------------------------------------------------------------------
  // A front-end reset or a falling request ends the group's occasion without
  // an acknowledge, since the source has already given the buffer up.
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      discard[group]  = (fe_in_reset[group] || !hand_req[group]) && (pending[group] || active[group]);
      refused[group]  = !group_enable[group] && (hand_start[group] || (pending[group] && !discard[group]));
      finished[group] = est_done && (est_done_group == 1'(group)) && active[group] && !discard[group];
      candidate[group] = pending[group] && group_enable[group] && !discard[group];
    end
  end

  assign hand_ack  = refused | finished;
  assign hand_busy = pending | active;
  assign abort     = discard & active;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------
  // Group 2 wins a tie
  assign first_earlier = $signed(deadline[0] - deadline[1]) < 0;
  assign chosen        = (candidate == 2'b01) || ((candidate == 2'b11) && first_earlier) ? 1'b0 : 1'b1;
  assign grant_now     = est_idle && !grant_valid && (candidate != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_group <= 1'b0;
    end else begin
      grant_valid <= grant_now;
      if (grant_now) begin
        grant_group <= chosen;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occasion state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      active  <= '0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (discard[group] || refused[group] || finished[group]) begin
          pending[group] <= 1'b0;
          active[group]  <= 1'b0;
        end else if (grant_now && (chosen == 1'(group))) begin
          pending[group] <= 1'b0;
          active[group]  <= 1'b1;
        end else if (hand_start[group]) begin
          pending[group] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deadline[0] <= '0;
      deadline[1] <= '0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (hand_start[group]) begin
          deadline[group] <= timebase + budget[group];
        end
      end
    end
  end

endmodule
