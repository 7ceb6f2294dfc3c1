// -----------------------------------------------------------------------------
// core_grid_path.sv : arbiter, estimator and mapper as wired in rlm_top
// -----------------------------------------------------------------------------
module core_grid_path
  import rlm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [1:0]                    hand_start,
  input  logic [1:0]                    hand_req,
  input  logic [1:0]                    fe_in_reset,
  input  logic [1:0]                    group_enable,
  input  logic [DEADLINE_W-1:0]         budget1,
  input  logic [DEADLINE_W-1:0]         budget2,
  input  run_desc_t [RUNS-1:0]          run_desc1,
  input  logic [RUN_W-1:0]              run_count1,
  input  logic [BEAT_COUNT_W-1:0]       beat_count1,
  input  run_desc_t [RUNS-1:0]          run_desc2,
  input  logic [RUN_W-1:0]              run_count2,
  input  logic [BEAT_COUNT_W-1:0]       beat_count2,
  input  logic [READ_BEATS*64-1:0]      rd1_data,
  input  logic [READ_BEATS*64-1:0]      rd2_data,
  input  res_cfg_t [RESOURCES-1:0]      res_cfg1,
  input  res_cfg_t [RESOURCES-1:0]      res_cfg2,
  input  logic [2:0]                    filter_k1,
  input  logic [2:0]                    filter_k2,
  input  logic [BLER_W-1:0]             qout,
  input  logic [BLER_W-1:0]             qin,
  input  logic [BLER_POINTS*BLER_W-1:0] bler_table,

  output logic [1:0]                    hand_ack,
  output logic [1:0]                    hand_busy,
  output logic [DEADLINE_W-1:0]         timebase,
  output logic                          rd1_en,
  output logic [BEAT_W-1:0]             rd1_beat,
  output logic                          rd2_en,
  output logic [BEAT_W-1:0]             rd2_beat,
  output logic [1:0]                    decision_valid,
  output logic [1:0]                    decision_oos,
  output logic [1:0]                    decision_is,
  output logic [1:0]                    report_valid,
  output logic [63:0]                   report_data
);

  logic                     grant_valid;
  logic                     grant_group;
  logic                     est_idle;
  logic                     est_done;
  logic                     est_done_group;
  logic [1:0]               abort;
  logic                     last_read;
  logic                     last_read_group;
  logic                     res_valid;
  logic                     res_group;
  logic [2:0]               res_resource;
  logic                     res_last;
  logic [ACC_W-1:0]         res_power;
  logic signed [ACC_W-1:0]  res_corr_re;
  logic signed [ACC_W-1:0]  res_corr_im;
  logic [PILOT_COUNT_W-1:0] res_pilots;
  logic [PILOT_COUNT_W-1:0] res_pairs;

  rlm_arbiter u_arbiter (
    .clk            (clk),
    .rst            (rst),
    .hand_start     (hand_start),
    .hand_req       (hand_req),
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

  rlm_estimator u_estimator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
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

  rlm_mapper u_mapper (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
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

endmodule
