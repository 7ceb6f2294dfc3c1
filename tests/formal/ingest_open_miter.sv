// -----------------------------------------------------------------------------
// ingest_open_miter.sv : group 1 front end against mutant 111
// -----------------------------------------------------------------------------
module ingest_open_miter
  import rlm_pkg::*;
#(
  parameter int FE_RESET_EDGES   = 24,
  parameter int CORE_RESET_EDGES = 50
) (
  input  logic                  fe_clk,
  input  logic                  core_clk,
  input  logic                  fe_rst_n,
  input  logic                  core_rst_n,
  input  logic                  pilot_valid,
  input  logic [63:0]           pilot_data,
  input  logic [2:0]            pilot_resource,
  input  logic [6:0]            pilot_slot,
  input  logic [3:0]            pilot_symbol,
  input  logic                  pilot_last,
  input  logic                  frame_start,
  input  logic                  enable,
  input  logic                  clear,
  input  logic                  group_enable,
  input  logic [DEADLINE_W-1:0] budget,
  input  logic                  est_idle,
  input  logic                  est_done,
  input  logic                  est_done_group
);

  logic                    pilot_ready [2];
  logic                    frame_toggle [2];
  logic                    wr_en [2];
  logic [BEAT_W-1:0]       wr_beat [2];
  logic [63:0]             wr_data [2];
  run_desc_t [RUNS-1:0]    run_desc [2];
  logic [RUN_W-1:0]        run_count [2];
  logic [BEAT_COUNT_W-1:0] beat_count [2];
  logic [3:0]              error_flags [2];
  logic [15:0]             error_count [2];
  logic [15:0]             occasion_count [2];
  logic [15:0]             discard_count [2];
  logic                    grant_valid [2];
  logic                    grant_group [2];
  logic [1:0]              abort [2];
  logic [1:0]              hand_ack [2];
  logic [1:0]              hand_busy [2];
  logic                    fe_in_reset [2];
  logic [DEADLINE_W-1:0]   timebase [2];

  logic fe_rst;
  logic core_rst;
  logic ingest_open;
  logic ingest_core_in_reset;
  logic ingest_core_busy;
  logic ingest_hand_busy;

  front_end_path original (
    .fe_rst               (fe_rst),
    .core_rst             (core_rst),
    .ingest_open          (ingest_open),
    .ingest_core_in_reset (ingest_core_in_reset),
    .ingest_core_busy     (ingest_core_busy),
    .ingest_hand_busy     (ingest_hand_busy),
    .pilot_ready    (pilot_ready[0]),
    .frame_toggle   (frame_toggle[0]),
    .wr_en          (wr_en[0]),
    .wr_beat        (wr_beat[0]),
    .wr_data        (wr_data[0]),
    .run_desc       (run_desc[0]),
    .run_count      (run_count[0]),
    .beat_count     (beat_count[0]),
    .error_flags    (error_flags[0]),
    .error_count    (error_count[0]),
    .occasion_count (occasion_count[0]),
    .discard_count  (discard_count[0]),
    .grant_valid    (grant_valid[0]),
    .grant_group    (grant_group[0]),
    .abort          (abort[0]),
    .hand_ack       (hand_ack[0]),
    .hand_busy      (hand_busy[0]),
    .fe_in_reset    (fe_in_reset[0]),
    .timebase       (timebase[0]),
    .*
  );

  mut_front_end_path mutant (
    .fe_rst               (),
    .core_rst             (),
    .ingest_open          (),
    .ingest_core_in_reset (),
    .ingest_core_busy     (),
    .ingest_hand_busy     (),
    .pilot_ready    (pilot_ready[1]),
    .frame_toggle   (frame_toggle[1]),
    .wr_en          (wr_en[1]),
    .wr_beat        (wr_beat[1]),
    .wr_data        (wr_data[1]),
    .run_desc       (run_desc[1]),
    .run_count      (run_count[1]),
    .beat_count     (beat_count[1]),
    .error_flags    (error_flags[1]),
    .error_count    (error_count[1]),
    .occasion_count (occasion_count[1]),
    .discard_count  (discard_count[1]),
    .grant_valid    (grant_valid[1]),
    .grant_group    (grant_group[1]),
    .abort          (abort[1]),
    .hand_ack       (hand_ack[1]),
    .hand_busy      (hand_busy[1]),
    .fe_in_reset    (fe_in_reset[1]),
    .timebase       (timebase[1]),
    .*
  );

  // ---------------------------------------------------------------------------
  // Clocks and reset lengths
  // ---------------------------------------------------------------------------
  // Both resets are asserted at power-up, and each synchronizer holds its
  // domain in reset until its port has risen, so that no domain runs from
  // its power-up state. The port levels are counted in edges of their own
  // clocks, and 50 ns is at least 24 fe1_clk and 50 core_clk periods (RLM
  // block specification, section 9.5).
  logic [1:0] core_edges;
  logic [1:0] core_edges_seen;
  logic [1:0] core_edges_before;
  logic [4:0] fe_reset_edges = '0;
  logic [5:0] core_reset_edges = '0;
  logic       fe_started = 1'b0;
  logic       core_started = 1'b0;
  logic       fe_released = 1'b0;
  logic       core_released = 1'b0;

  always_ff @(posedge core_clk) begin
    core_edges   <= core_edges + 2'd1;
    core_started <= 1'b1;
    if (core_rst_n) begin
      core_released    <= 1'b1;
      core_reset_edges <= '0;
    end else if (core_reset_edges != 6'd63) begin
      core_reset_edges <= core_reset_edges + 6'd1;
    end
  end

  always_ff @(posedge fe_clk) begin
    core_edges_seen   <= core_edges;
    core_edges_before <= core_edges_seen;
    fe_started        <= 1'b1;
    if (fe_rst_n) begin
      fe_released    <= 1'b1;
      fe_reset_edges <= '0;
    end else if (fe_reset_edges != 5'd31) begin
      fe_reset_edges <= fe_reset_edges + 5'd1;
    end
  end

  always_comb begin
    if (!fe_started) begin
      assume (!fe_rst_n);
    end
    if (!fe_released) begin
      assume (fe_rst);
    end
    if (!core_started) begin
      assume (!core_rst_n);
    end
    if (!core_released) begin
      assume (core_rst);
    end

    // A 491.52 MHz fe1_clk period holds two or three 1 GHz core_clk edges.
    // One to three are allowed.
    if (fe_started) begin
      assume (core_edges_seen != core_edges_before);
    end

    if (fe_rst_n && fe_reset_edges != '0) begin
      assume (fe_reset_edges >= 5'(FE_RESET_EDGES));
    end
    if (core_rst_n && core_reset_edges != '0) begin
      assume (core_reset_edges >= 6'(CORE_RESET_EDGES));
    end
  end

  // ---------------------------------------------------------------------------
  // Ingest open level
  // ---------------------------------------------------------------------------
  // Out of its reset and not yet open, the ingest unit sees its own
  // handshake busy only while it also sees the core busy or in reset, so
  // the busy term never decides. The lemma task proves this on the original
  // alone, and the miter task assumes it.
  logic busy_decides;

  assign busy_decides = !fe_rst && !ingest_open && !ingest_core_in_reset
                        && !ingest_core_busy && ingest_hand_busy;

`ifdef LEMMA
  always_comb begin
    assert (!busy_decides);
  end
`else
  always_comb begin
    assume (!busy_decides);
  end

  // ---------------------------------------------------------------------------
  // Outputs of each domain once its clock has run
  // ---------------------------------------------------------------------------
  always_comb begin
    if (fe_started) begin
      assert (pilot_ready[0]    == pilot_ready[1]);
      assert (frame_toggle[0]   == frame_toggle[1]);
      assert (wr_en[0]          == wr_en[1]);
      assert (wr_beat[0]        == wr_beat[1]);
      assert (wr_data[0]        == wr_data[1]);
      assert (run_desc[0]       == run_desc[1]);
      assert (run_count[0]      == run_count[1]);
      assert (beat_count[0]     == beat_count[1]);
      assert (error_flags[0]    == error_flags[1]);
      assert (error_count[0]    == error_count[1]);
      assert (occasion_count[0] == occasion_count[1]);
      assert (discard_count[0]  == discard_count[1]);
    end
    if (core_started) begin
      assert (grant_valid[0]    == grant_valid[1]);
      assert (grant_group[0]    == grant_group[1]);
      assert (abort[0]          == abort[1]);
      assert (hand_ack[0]       == hand_ack[1]);
      assert (hand_busy[0]      == hand_busy[1]);
      assert (fe_in_reset[0]    == fe_in_reset[1]);
      assert (timebase[0]       == timebase[1]);
    end
  end
`endif

endmodule
