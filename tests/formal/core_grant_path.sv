// -----------------------------------------------------------------------------
// core_grant_path.sv : arbiter and estimator as wired in rlm_top
// -----------------------------------------------------------------------------
module core_grant_path
  import rlm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [1:0]               hand_start,
  input  logic [1:0]               hand_req,
  input  logic [1:0]               fe_in_reset,
  input  logic [1:0]               group_enable,
  input  logic [DEADLINE_W-1:0]    budget1,
  input  logic [DEADLINE_W-1:0]    budget2,
  input  run_desc_t [RUNS-1:0]     run_desc1,
  input  logic [RUN_W-1:0]         run_count1,
  input  logic [BEAT_COUNT_W-1:0]  beat_count1,
  input  run_desc_t [RUNS-1:0]     run_desc2,
  input  logic [RUN_W-1:0]         run_count2,
  input  logic [BEAT_COUNT_W-1:0]  beat_count2,
  input  logic [READ_BEATS*64-1:0] rd1_data,
  input  logic [READ_BEATS*64-1:0] rd2_data,
  input  res_cfg_t [RESOURCES-1:0] res_cfg1,
  input  res_cfg_t [RESOURCES-1:0] res_cfg2,

  output logic [1:0]               hand_ack,
  output logic [1:0]               hand_busy,
  output logic [DEADLINE_W-1:0]    timebase,
  output logic                     grant_valid,
  output logic                     grant_group,
  output logic [1:0]               abort,
  output logic                     est_idle,
  output logic                     est_done,
  output logic                     est_done_group,
  output logic                     last_read,
  output logic                     last_read_group,
  output logic                     rd1_en,
  output logic [BEAT_W-1:0]        rd1_beat,
  output logic                     rd2_en,
  output logic [BEAT_W-1:0]        rd2_beat,
  output logic                     res_valid,
  output logic                     res_group,
  output logic [2:0]               res_resource,
  output logic                     res_last,
  output logic [ACC_W-1:0]         res_power,
  output logic signed [ACC_W-1:0]  res_corr_re,
  output logic signed [ACC_W-1:0]  res_corr_im,
  output logic [PILOT_COUNT_W-1:0] res_pilots,
  output logic [PILOT_COUNT_W-1:0] res_pairs,

  output logic                     address_valid,
  output logic                     address_group,
  output logic                     address_parity,
  output logic [1:0]               grant_parity
);

  // Address stage and grant parities for the proofs
  assign address_valid  = u_estimator.valid_address;
  assign address_group  = u_estimator.tag_address.group;
  assign address_parity = u_estimator.tag_address.parity;
  assign grant_parity   = u_estimator.grid_parity;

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

endmodule
