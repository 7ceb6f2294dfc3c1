// -----------------------------------------------------------------------------
// rlm_top.sv : dual-connectivity radio link monitor
// -----------------------------------------------------------------------------
module rlm_top
  import rlm_pkg::*;
(
  input  logic        core_clk,
  input  logic        fe1_clk,
  input  logic        fe2_clk,
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        fe1_rst_n,
  input  logic        fe2_rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        fe1_pilot_valid,
  output logic        fe1_pilot_ready,
  input  logic [63:0] fe1_pilot_data,
  input  logic [2:0]  fe1_pilot_resource,
  input  logic [6:0]  fe1_pilot_slot,
  input  logic [3:0]  fe1_pilot_symbol,
  input  logic        fe1_pilot_last,
  input  logic        fe1_frame_start,

  input  logic        fe2_pilot_valid,
  output logic        fe2_pilot_ready,
  input  logic [63:0] fe2_pilot_data,
  input  logic [2:0]  fe2_pilot_resource,
  input  logic [6:0]  fe2_pilot_slot,
  input  logic [3:0]  fe2_pilot_symbol,
  input  logic        fe2_pilot_last,
  input  logic        fe2_frame_start,

  output logic        ind1_valid,
  input  logic        ind1_ready,
  output logic [31:0] ind1_data,
  output logic        ind2_valid,
  input  logic        ind2_ready,
  output logic [31:0] ind2_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clock;
  logic fe1_clock;
  logic fe2_clock;
  logic ring_clock;
  logic core_rst;
  logic fe1_rst;
  logic fe2_rst;
  logic ring_rst;

  rlm_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  rlm_clock_mux u_fe1_clk_mux (
    .clk_func  (fe1_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fe1_clock)
  );

  rlm_clock_mux u_fe2_clk_mux (
    .clk_func  (fe2_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fe2_clock)
  );

  rlm_clock_mux u_ring_clk_mux (
    .clk_func  (ring_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  rlm_reset_sync #(.STAGES(3)) u_core_rst_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  rlm_reset_sync #(.STAGES(2)) u_fe1_rst_sync (
    .clk         (fe1_clock),
    .rst_n_async (fe1_rst_n),
    .rst         (fe1_rst)
  );

  rlm_reset_sync #(.STAGES(2)) u_fe2_rst_sync (
    .clk         (fe2_clock),
    .rst_n_async (fe2_rst_n),
    .rst         (fe2_rst)
  );

  rlm_reset_sync #(.STAGES(2)) u_ring_rst_sync (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Core register bank outputs
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0]             group_enable;
  logic [DEADLINE_W-1:0]         budget1;
  logic [DEADLINE_W-1:0]         budget2;
  logic [GROUPS-1:0][7:0]        ind_period;
  logic [GROUPS-1:0][7:0]        ind_n310;
  logic [GROUPS-1:0][7:0]        ind_n311;
  logic [GROUPS-1:0][15:0]       ind_t310;
  logic [2:0]                    filter_k1;
  logic [2:0]                    filter_k2;
  logic [BLER_W-1:0]             qout;
  logic [BLER_W-1:0]             qin;
  res_cfg_t [RESOURCES-1:0]      res_cfg1;
  res_cfg_t [RESOURCES-1:0]      res_cfg2;
  logic [BLER_POINTS*BLER_W-1:0] bler_table;
  logic [GROUPS-1:0]             status_clear;
  logic [GROUPS-1:0]             t310_running;
  logic [GROUPS-1:0]             event_overflow;
  logic [GROUPS-1:0][7:0]        n310_count;
  logic [GROUPS-1:0][7:0]        n311_count;
  logic [GROUPS-1:0][15:0]       drop_count;
  logic [DEADLINE_W-1:0]         timebase;

  // ---------------------------------------------------------------------------
  // Group 1 front end
  // ---------------------------------------------------------------------------
  logic                    fe1_enable;
  logic                    fe1_clear;
  logic [3:0]              fe1_error_flags;
  logic [15:0]             fe1_error_count;
  logic [15:0]             fe1_occasion_count;
  logic [15:0]             fe1_discard_count;
  logic                    fe1_wr_en;
  logic [BEAT_W-1:0]       fe1_wr_beat;
  logic [63:0]             fe1_wr_data;
  logic                    hand1_start;
  logic                    hand1_busy;
  logic                    hand1_done;
  logic                    hand1_peer_rst;
  logic                    hand1_peer_busy;
  run_desc_t [RUNS-1:0]    run_desc1;
  logic [RUN_W-1:0]        run_count1;
  logic [BEAT_COUNT_W-1:0] beat_count1;
  logic [GROUPS-1:0]       frame_toggle;

  rlm_ingest u_ingest1 (
    .clk            (fe1_clock),
    .rst            (fe1_rst),
    .scan_en        (scan_en),
    .pilot_valid    (fe1_pilot_valid),
    .pilot_ready    (fe1_pilot_ready),
    .pilot_data     (fe1_pilot_data),
    .pilot_resource (fe1_pilot_resource),
    .pilot_slot     (fe1_pilot_slot),
    .pilot_symbol   (fe1_pilot_symbol),
    .pilot_last     (fe1_pilot_last),
    .frame_start    (fe1_frame_start),
    .frame_toggle   (frame_toggle[0]),
    .wr_en          (fe1_wr_en),
    .wr_beat        (fe1_wr_beat),
    .wr_data        (fe1_wr_data),
    .hand_start     (hand1_start),
    .hand_busy      (hand1_busy),
    .hand_done      (hand1_done),
    .core_in_reset  (hand1_peer_rst),
    .core_busy      (hand1_peer_busy),
    .run_desc       (run_desc1),
    .run_count      (run_count1),
    .beat_count     (beat_count1),
    .enable         (fe1_enable),
    .clear          (fe1_clear),
    .error_flags    (fe1_error_flags),
    .error_count    (fe1_error_count),
    .occasion_count (fe1_occasion_count),
    .discard_count  (fe1_discard_count)
  );

  // ---------------------------------------------------------------------------
  // Group 2 front end
  // ---------------------------------------------------------------------------
  logic                    fe2_enable;
  logic                    fe2_clear;
  logic [3:0]              fe2_error_flags;
  logic [15:0]             fe2_error_count;
  logic [15:0]             fe2_occasion_count;
  logic [15:0]             fe2_discard_count;
  logic                    fe2_wr_en;
  logic [BEAT_W-1:0]       fe2_wr_beat;
  logic [63:0]             fe2_wr_data;
  logic                    hand2_start;
  logic                    hand2_busy;
  logic                    hand2_done;
  logic                    hand2_peer_rst;
  logic                    hand2_peer_busy;
  run_desc_t [RUNS-1:0]    run_desc2;
  logic [RUN_W-1:0]        run_count2;
  logic [BEAT_COUNT_W-1:0] beat_count2;

  rlm_ingest u_ingest2 (
    .clk            (fe2_clock),
    .rst            (fe2_rst),
    .scan_en        (scan_en),
    .pilot_valid    (fe2_pilot_valid),
    .pilot_ready    (fe2_pilot_ready),
    .pilot_data     (fe2_pilot_data),
    .pilot_resource (fe2_pilot_resource),
    .pilot_slot     (fe2_pilot_slot),
    .pilot_symbol   (fe2_pilot_symbol),
    .pilot_last     (fe2_pilot_last),
    .frame_start    (fe2_frame_start),
    .frame_toggle   (frame_toggle[1]),
    .wr_en          (fe2_wr_en),
    .wr_beat        (fe2_wr_beat),
    .wr_data        (fe2_wr_data),
    .hand_start     (hand2_start),
    .hand_busy      (hand2_busy),
    .hand_done      (hand2_done),
    .core_in_reset  (hand2_peer_rst),
    .core_busy      (hand2_peer_busy),
    .run_desc       (run_desc2),
    .run_count      (run_count2),
    .beat_count     (beat_count2),
    .enable         (fe2_enable),
    .clear          (fe2_clear),
    .error_flags    (fe2_error_flags),
    .error_count    (fe2_error_count),
    .occasion_count (fe2_occasion_count),
    .discard_count  (fe2_discard_count)
  );

  // ---------------------------------------------------------------------------
  // Buffer handovers, front end to core
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0] hand_dst_start;
  logic [GROUPS-1:0] hand_dst_req;
  logic [GROUPS-1:0] hand_ack;
  logic [GROUPS-1:0] hand_busy;
  logic [GROUPS-1:0] fe_in_reset;

  rlm_handshake #(
    .SRC_STAGES (2),
    .DST_STAGES (3)
  ) u_hand1 (
    .src_clk       (fe1_clock),
    .src_rst       (fe1_rst),
    .src_start     (hand1_start),
    .src_busy      (hand1_busy),
    .src_done      (hand1_done),
    .src_peer_rst  (hand1_peer_rst),
    .src_peer_busy (hand1_peer_busy),
    .dst_clk       (core_clock),
    .dst_rst       (core_rst),
    .dst_start     (hand_dst_start[0]),
    .dst_req       (hand_dst_req[0]),
    .dst_ack       (hand_ack[0]),
    .dst_busy      (hand_busy[0]),
    .dst_peer_rst  (fe_in_reset[0])
  );

  rlm_handshake #(
    .SRC_STAGES (2),
    .DST_STAGES (3)
  ) u_hand2 (
    .src_clk       (fe2_clock),
    .src_rst       (fe2_rst),
    .src_start     (hand2_start),
    .src_busy      (hand2_busy),
    .src_done      (hand2_done),
    .src_peer_rst  (hand2_peer_rst),
    .src_peer_busy (hand2_peer_busy),
    .dst_clk       (core_clock),
    .dst_rst       (core_rst),
    .dst_start     (hand_dst_start[1]),
    .dst_req       (hand_dst_req[1]),
    .dst_ack       (hand_ack[1]),
    .dst_busy      (hand_busy[1]),
    .dst_peer_rst  (fe_in_reset[1])
  );

  // ---------------------------------------------------------------------------
  // Pilot buffers
  // ---------------------------------------------------------------------------
  logic                     rd1_en;
  logic [BEAT_W-1:0]        rd1_beat;
  logic [READ_BEATS*64-1:0] rd1_data;
  logic                     rd2_en;
  logic [BEAT_W-1:0]        rd2_beat;
  logic [READ_BEATS*64-1:0] rd2_data;

  rlm_pilot_buffer u_buffer1 (
    .wr_clk  (fe1_clock),
    .wr_en   (fe1_wr_en),
    .wr_beat (fe1_wr_beat),
    .wr_data (fe1_wr_data),
    .rd_clk  (core_clock),
    .rd_rst  (core_rst),
    .scan_en (scan_en),
    .rd_en   (rd1_en),
    .rd_beat (rd1_beat),
    .rd_data (rd1_data)
  );

  rlm_pilot_buffer u_buffer2 (
    .wr_clk  (fe2_clock),
    .wr_en   (fe2_wr_en),
    .wr_beat (fe2_wr_beat),
    .wr_data (fe2_wr_data),
    .rd_clk  (core_clock),
    .rd_rst  (core_rst),
    .scan_en (scan_en),
    .rd_en   (rd2_en),
    .rd_beat (rd2_beat),
    .rd_data (rd2_data)
  );

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  logic       grant_valid;
  logic       grant_group;
  logic       est_idle;
  logic       est_done;
  logic       est_done_group;
  logic [1:0] abort;

  rlm_arbiter u_arbiter (
    .clk            (core_clock),
    .rst            (core_rst),
    .hand_start     (hand_dst_start),
    .hand_req       (hand_dst_req),
    .fe_in_reset    (fe_in_reset),
    .hand_ack       (hand_ack),
    .hand_busy      (hand_busy),
    .group_enable   (group_enable),
    .budget1        (budget1),
    .budget2        (budget2),
    .grant_valid    (grant_valid),
    .grant_group    (grant_group),
    .est_idle       (est_idle),
    .est_done       (est_done),
    .est_done_group (est_done_group),
    .abort          (abort),
    .timebase       (timebase)
  );

  // ---------------------------------------------------------------------------
  // Estimator
  // ---------------------------------------------------------------------------
  logic                            last_read;
  logic                            last_read_group;
  logic                            res_valid;
  logic                            res_group;
  logic [2:0]                      res_resource;
  logic                            res_last;
  logic [ACC_W-1:0]                res_power;
  logic signed [ACC_W-1:0]         res_corr_re;
  logic signed [ACC_W-1:0]         res_corr_im;
  logic [PILOT_COUNT_W-1:0]        res_pilots;
  logic [PILOT_COUNT_W-1:0]        res_pairs;

  rlm_estimator u_estimator (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .grant_valid     (grant_valid),
    .grant_group     (grant_group),
    .abort           (abort),
    .est_idle        (est_idle),
    .est_done        (est_done),
    .est_done_group  (est_done_group),
    .last_read       (last_read),
    .last_read_group (last_read_group),
    .run_desc1       (run_desc1),
    .run_count1      (run_count1),
    .beat_count1     (beat_count1),
    .run_desc2       (run_desc2),
    .run_count2      (run_count2),
    .beat_count2     (beat_count2),
    .rd1_en          (rd1_en),
    .rd1_beat        (rd1_beat),
    .rd1_data        (rd1_data),
    .rd2_en          (rd2_en),
    .rd2_beat        (rd2_beat),
    .rd2_data        (rd2_data),
    .res_cfg1        (res_cfg1),
    .res_cfg2        (res_cfg2),
    .res_valid       (res_valid),
    .res_group       (res_group),
    .res_resource    (res_resource),
    .res_last        (res_last),
    .res_power       (res_power),
    .res_corr_re     (res_corr_re),
    .res_corr_im     (res_corr_im),
    .res_pilots      (res_pilots),
    .res_pairs       (res_pairs)
  );

  // ---------------------------------------------------------------------------
  // Mapper
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0] decision_valid;
  logic [GROUPS-1:0] decision_oos;
  logic [GROUPS-1:0] decision_is;
  logic [GROUPS-1:0] report_valid;
  logic [63:0]       report_data;

  rlm_mapper u_mapper (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_group      (res_group),
    .res_resource   (res_resource),
    .res_last       (res_last),
    .res_power      (res_power),
    .res_corr_re    (res_corr_re),
    .res_corr_im    (res_corr_im),
    .res_pilots     (res_pilots),
    .res_pairs      (res_pairs),
    .clear_group    (fe_in_reset),
    .res_cfg1       (res_cfg1),
    .res_cfg2       (res_cfg2),
    .filter_k1      (filter_k1),
    .filter_k2      (filter_k2),
    .qout           (qout),
    .qin            (qin),
    .bler_table     (bler_table),
    .decision_valid (decision_valid),
    .decision_oos   (decision_oos),
    .decision_is    (decision_is),
    .report_valid   (report_valid),
    .report_data    (report_data)
  );

  // ---------------------------------------------------------------------------
  // Indication units
  // ---------------------------------------------------------------------------
  logic [GROUPS-1:0]        ind_valid;
  logic [GROUPS-1:0]        ind_ready;
  logic [GROUPS-1:0][31:0]  ind_data;

  assign ind_ready = {ind2_ready, ind1_ready};

  for (genvar g = 0; g < GROUPS; g++) begin : g_indication
    rlm_indication u_indication (
      .clk            (core_clock),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .fe_in_reset    (fe_in_reset[g]),
      .frame_toggle   (frame_toggle[g]),
      .period         (ind_period[g]),
      .n310           (ind_n310[g]),
      .n311           (ind_n311[g]),
      .t310           (ind_t310[g]),
      .clear          (status_clear[g]),
      .decision_valid (decision_valid[g]),
      .decision_oos   (decision_oos[g]),
      .decision_is    (decision_is[g]),
      .report_valid   (report_valid[g]),
      .report_data    (report_data[32*g +: 32]),
      .ind_valid      (ind_valid[g]),
      .ind_ready      (ind_ready[g]),
      .ind_data       (ind_data[g]),
      .t310_running   (t310_running[g]),
      .event_overflow (event_overflow[g]),
      .n310_count     (n310_count[g]),
      .n311_count     (n311_count[g]),
      .drop_count     (drop_count[g])
    );
  end

  assign ind1_valid = ind_valid[0];
  assign ind1_data  = ind_data[0];
  assign ind2_valid = ind_valid[1];
  assign ind2_data  = ind_data[1];

  // ---------------------------------------------------------------------------
  // Register ring and mailboxes
  // ---------------------------------------------------------------------------
  logic [2:0]       mb_start;
  logic [2:0]       mb_busy;
  logic [2:0]       mb_done;
  logic [2:0]       mb_target_in_reset;
  logic             mb_write;
  logic [5:0]       mb_addr;
  logic [31:0]      mb_wdata;
  logic [2:0][31:0] mb_rdata;
  logic [2:0]       mb_error;
  logic [2:0]       bank_start;
  logic [2:0]       bank_ack;

  rlm_ring_node u_ring (
    .clk                (ring_clock),
    .rst                (ring_rst),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .mb_start           (mb_start),
    .mb_busy            (mb_busy),
    .mb_done            (mb_done),
    .mb_target_in_reset (mb_target_in_reset),
    .mb_write           (mb_write),
    .mb_addr            (mb_addr),
    .mb_wdata           (mb_wdata),
    .mb_rdata           (mb_rdata),
    .mb_error           (mb_error)
  );

  // The banks read the mailbox word only in their start cycle, so no
  // destination busy level is needed. The request level is unused for the
  // same reason.
  rlm_handshake #(
    .SRC_STAGES (2),
    .DST_STAGES (3)
  ) u_mb_core (
    .src_clk       (ring_clock),
    .src_rst       (ring_rst),
    .src_start     (mb_start[SPACE_CORE]),
    .src_busy      (mb_busy[SPACE_CORE]),
    .src_done      (mb_done[SPACE_CORE]),
    .src_peer_rst  (mb_target_in_reset[SPACE_CORE]),
    .src_peer_busy (),
    .dst_clk       (core_clock),
    .dst_rst       (core_rst),
    .dst_start     (bank_start[SPACE_CORE]),
    .dst_req       (),
    .dst_ack       (bank_ack[SPACE_CORE]),
    .dst_busy      (1'b0),
    .dst_peer_rst  ()
  );

  rlm_handshake #(
    .SRC_STAGES (2),
    .DST_STAGES (2)
  ) u_mb_fe1 (
    .src_clk       (ring_clock),
    .src_rst       (ring_rst),
    .src_start     (mb_start[SPACE_FE1]),
    .src_busy      (mb_busy[SPACE_FE1]),
    .src_done      (mb_done[SPACE_FE1]),
    .src_peer_rst  (mb_target_in_reset[SPACE_FE1]),
    .src_peer_busy (),
    .dst_clk       (fe1_clock),
    .dst_rst       (fe1_rst),
    .dst_start     (bank_start[SPACE_FE1]),
    .dst_req       (),
    .dst_ack       (bank_ack[SPACE_FE1]),
    .dst_busy      (1'b0),
    .dst_peer_rst  ()
  );

  rlm_handshake #(
    .SRC_STAGES (2),
    .DST_STAGES (2)
  ) u_mb_fe2 (
    .src_clk       (ring_clock),
    .src_rst       (ring_rst),
    .src_start     (mb_start[SPACE_FE2]),
    .src_busy      (mb_busy[SPACE_FE2]),
    .src_done      (mb_done[SPACE_FE2]),
    .src_peer_rst  (mb_target_in_reset[SPACE_FE2]),
    .src_peer_busy (),
    .dst_clk       (fe2_clock),
    .dst_rst       (fe2_rst),
    .dst_start     (bank_start[SPACE_FE2]),
    .dst_req       (),
    .dst_ack       (bank_ack[SPACE_FE2]),
    .dst_busy      (1'b0),
    .dst_peer_rst  ()
  );

  // ---------------------------------------------------------------------------
  // Register banks
  // ---------------------------------------------------------------------------
  rlm_core_regs u_core_regs (
    .clk            (core_clock),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .mb_start       (bank_start[SPACE_CORE]),
    .mb_write       (mb_write),
    .mb_addr        (mb_addr),
    .mb_wdata       (mb_wdata),
    .mb_ack         (bank_ack[SPACE_CORE]),
    .mb_rdata       (mb_rdata[SPACE_CORE]),
    .mb_error       (mb_error[SPACE_CORE]),
    .group_enable   (group_enable),
    .budget1        (budget1),
    .budget2        (budget2),
    .ind_period     (ind_period),
    .ind_n310       (ind_n310),
    .ind_n311       (ind_n311),
    .ind_t310       (ind_t310),
    .filter_k1      (filter_k1),
    .filter_k2      (filter_k2),
    .qout           (qout),
    .qin            (qin),
    .res_cfg1       (res_cfg1),
    .res_cfg2       (res_cfg2),
    .bler_table     (bler_table),
    .status_clear   (status_clear),
    .t310_running   (t310_running),
    .event_overflow (event_overflow),
    .n310_count     (n310_count),
    .n311_count     (n311_count),
    .drop_count     (drop_count),
    .timebase       (timebase)
  );

  rlm_fe_regs u_fe1_regs (
    .clk            (fe1_clock),
    .rst            (fe1_rst),
    .scan_en        (scan_en),
    .mb_start       (bank_start[SPACE_FE1]),
    .mb_write       (mb_write),
    .mb_addr        (mb_addr),
    .mb_wdata       (mb_wdata),
    .mb_ack         (bank_ack[SPACE_FE1]),
    .mb_rdata       (mb_rdata[SPACE_FE1]),
    .mb_error       (mb_error[SPACE_FE1]),
    .enable         (fe1_enable),
    .clear          (fe1_clear),
    .error_flags    (fe1_error_flags),
    .error_count    (fe1_error_count),
    .occasion_count (fe1_occasion_count),
    .discard_count  (fe1_discard_count)
  );

  rlm_fe_regs u_fe2_regs (
    .clk            (fe2_clock),
    .rst            (fe2_rst),
    .scan_en        (scan_en),
    .mb_start       (bank_start[SPACE_FE2]),
    .mb_write       (mb_write),
    .mb_addr        (mb_addr),
    .mb_wdata       (mb_wdata),
    .mb_ack         (bank_ack[SPACE_FE2]),
    .mb_rdata       (mb_rdata[SPACE_FE2]),
    .mb_error       (mb_error[SPACE_FE2]),
    .enable         (fe2_enable),
    .clear          (fe2_clear),
    .error_flags    (fe2_error_flags),
    .error_count    (fe2_error_count),
    .occasion_count (fe2_occasion_count),
    .discard_count  (fe2_discard_count)
  );

  // ---------------------------------------------------------------------------
  // Decision bound
  // ---------------------------------------------------------------------------
  // A grid's decision follows its last read within 19 core cycles, unless the
  // grid was aborted or its front end was reset.
  logic [GROUPS-1:0] grid_settled;

  assign grid_settled = decision_valid | abort | fe_in_reset;

  for (genvar g = 0; g < GROUPS; g++) begin : g_decision_bound
    assert property (@(posedge core_clock) disable iff (core_rst)
                     $past(last_read && (last_read_group == 1'(g)), 19) |->
                       grid_settled[g] || $past(grid_settled[g], 1) || $past(grid_settled[g], 2)
                       || $past(grid_settled[g], 3) || $past(grid_settled[g], 4)
                       || $past(grid_settled[g], 5) || $past(grid_settled[g], 6)
                       || $past(grid_settled[g], 7) || $past(grid_settled[g], 8)
                       || $past(grid_settled[g], 9) || $past(grid_settled[g], 10)
                       || $past(grid_settled[g], 11) || $past(grid_settled[g], 12)
                       || $past(grid_settled[g], 13) || $past(grid_settled[g], 14)
                       || $past(grid_settled[g], 15) || $past(grid_settled[g], 16)
                       || $past(grid_settled[g], 17) || $past(grid_settled[g], 18)
                       || $past(grid_settled[g], 19))
      else $error("group %0d decision later than 19 cycles after its last read", g + 1);
  end

endmodule
