// -----------------------------------------------------------------------------
// front_end_path.sv : group 1 intake, handover and arbiter as in rlm_top
// -----------------------------------------------------------------------------
module front_end_path
  import rlm_pkg::*;
(
  input  logic                    fe_clk,
  input  logic                    core_clk,
  input  logic                    fe_rst_n,
  input  logic                    core_rst_n,
  output logic                    fe_rst,
  output logic                    core_rst,

  input  logic                    pilot_valid,
  output logic                    pilot_ready,
  input  logic [63:0]             pilot_data,
  input  logic [2:0]              pilot_resource,
  input  logic [6:0]              pilot_slot,
  input  logic [3:0]              pilot_symbol,
  input  logic                    pilot_last,
  input  logic                    frame_start,
  output logic                    frame_toggle,
  input  logic                    enable,
  input  logic                    clear,

  output logic                    wr_en,
  output logic [BEAT_W-1:0]       wr_beat,
  output logic [63:0]             wr_data,
  output run_desc_t [RUNS-1:0]    run_desc,
  output logic [RUN_W-1:0]        run_count,
  output logic [BEAT_COUNT_W-1:0] beat_count,
  output logic [3:0]              error_flags,
  output logic [15:0]             error_count,
  output logic [15:0]             occasion_count,
  output logic [15:0]             discard_count,

  input  logic                    group_enable,
  input  logic [DEADLINE_W-1:0]   budget,
  input  logic                    est_idle,
  input  logic                    est_done,
  input  logic                    est_done_group,
  output logic                    grant_valid,
  output logic                    grant_group,
  output logic [1:0]              abort,
  output logic [1:0]              hand_ack,
  output logic [1:0]              hand_busy,
  output logic                    fe_in_reset,
  output logic [DEADLINE_W-1:0]   timebase,

  output logic                    ingest_open,
  output logic                    ingest_core_in_reset,
  output logic                    ingest_core_busy,
  output logic                    ingest_hand_busy
);

  logic hand_start;
  logic src_busy;
  logic src_done;
  logic core_in_reset;
  logic core_busy;
  logic dst_start;
  logic dst_req;

  // Ingest levels for the proofs
  assign ingest_open          = u_ingest1.open;
  assign ingest_core_in_reset = core_in_reset;
  assign ingest_core_busy     = core_busy;
  assign ingest_hand_busy     = src_busy;

  rlm_reset_sync #(.STAGES(2)) u_fe1_rst_sync (
    .clk         (fe_clk),
    .rst_n_async (fe_rst_n),
    .rst         (fe_rst)
  );

  rlm_reset_sync #(.STAGES(3)) u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  rlm_ingest u_ingest1 (
    .clk            (fe_clk),
    .rst            (fe_rst),
    .scan_en        (1'b0),
    .pilot_valid    (pilot_valid),
    .pilot_ready    (pilot_ready),
    .pilot_data     (pilot_data),
    .pilot_resource (pilot_resource),
    .pilot_slot     (pilot_slot),
    .pilot_symbol   (pilot_symbol),
    .pilot_last     (pilot_last),
    .frame_start    (frame_start),
    .frame_toggle   (frame_toggle),
    .wr_en          (wr_en),
    .wr_beat        (wr_beat),
    .wr_data        (wr_data),
    .hand_start     (hand_start),
    .hand_busy      (src_busy),
    .hand_done      (src_done),
    .core_in_reset  (core_in_reset),
    .core_busy      (core_busy),
    .run_desc       (run_desc),
    .run_count      (run_count),
    .beat_count     (beat_count),
    .enable         (enable),
    .clear          (clear),
    .error_flags    (error_flags),
    .error_count    (error_count),
    .occasion_count (occasion_count),
    .discard_count  (discard_count)
  );

  rlm_handshake #(
    .SRC_STAGES (2),
    .DST_STAGES (3)
  ) u_hand1 (
    .src_clk       (fe_clk),
    .src_rst       (fe_rst),
    .src_start     (hand_start),
    .src_busy      (src_busy),
    .src_done      (src_done),
    .src_peer_rst  (core_in_reset),
    .src_peer_busy (core_busy),
    .dst_clk       (core_clk),
    .dst_rst       (core_rst),
    .dst_start     (dst_start),
    .dst_req       (dst_req),
    .dst_ack       (hand_ack[0]),
    .dst_busy      (hand_busy[0]),
    .dst_peer_rst  (fe_in_reset)
  );

  // Group 2 stays idle, since the free estimator inputs already give any grant
  // order
  rlm_arbiter u_arbiter (
    .clk            (core_clk),
    .rst            (core_rst),
    .hand_start     ({1'b0, dst_start}),
    .hand_req       ({1'b0, dst_req}),
    .fe_in_reset    ({1'b0, fe_in_reset}),
    .hand_ack       (hand_ack),
    .hand_busy      (hand_busy),
    .group_enable   ({1'b0, group_enable}),
    .budget1        (budget),
    .budget2        ('0),
    .grant_valid    (grant_valid),
    .grant_group    (grant_group),
    .est_idle       (est_idle),
    .est_done       (est_done),
    .est_done_group (est_done_group),
    .abort          (abort),
    .timebase       (timebase)
  );

endmodule
