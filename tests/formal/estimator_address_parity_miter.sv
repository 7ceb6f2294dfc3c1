// -----------------------------------------------------------------------------
// estimator_address_parity_miter.sv : arbiter and estimator against mutant 21
// -----------------------------------------------------------------------------
module estimator_address_parity_miter
  import rlm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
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

  // Probes into the original and the input rules
  (* probe = "original.u_estimator.valid_address" *)
  input  logic                     valid_address,
  (* probe = "original.u_estimator.valid_data" *)
  input  logic                     valid_data,
  (* probe = "original.u_estimator.valid_input" *)
  input  logic                     valid_input,
  (* probe = "original.u_estimator.valid_partial" *)
  input  logic                     valid_partial,
  (* probe = "original.u_estimator.valid_product" *)
  input  logic                     valid_product,
  (* probe = "original.u_estimator.valid_sum" *)
  input  logic                     valid_sum,
  (* probe = "original.u_estimator.valid_total" *)
  input  logic                     valid_total,
  (* probe = "original.u_estimator.tag_address" *)
  input  logic [10:0]              tag_address,
  (* probe = "original.u_estimator.tag_data" *)
  input  logic [10:0]              tag_data,
  (* probe = "original.u_estimator.tag_input" *)
  input  logic [10:0]              tag_input,
  (* probe = "original.u_estimator.tag_partial" *)
  input  logic [10:0]              tag_partial,
  (* probe = "original.u_estimator.tag_product" *)
  input  logic [10:0]              tag_product,
  (* probe = "original.u_estimator.tag_sum" *)
  input  logic [10:0]              tag_sum,
  (* probe = "original.u_estimator.total_group" *)
  input  logic                     total_group,
  (* probe = "original.u_estimator.total_parity" *)
  input  logic                     total_parity,
  (* probe = "original.u_estimator.grid_parity" *)
  input  logic [1:0]               grid_parity,
  (* probe = "original.u_estimator.runs_left" *)
  input  logic [RUN_W-1:0]         runs_left,
  (* probe = "original.u_estimator.grid_group" *)
  input  logic                     grid_group,
  (* probe = "original.u_estimator.next_valid" *)
  input  logic                     next_valid,
  (* probe = "original.u_estimator.next_group" *)
  input  logic                     next_group,
  (* probe = "original.u_estimator.next_parity" *)
  input  logic                     next_parity,
  (* probe = "original.u_estimator.next_last_run" *)
  input  logic                     next_last_run,
  (* probe = "original.u_estimator.read_en" *)
  input  logic [1:0]               read_en,
  (* probe = "original.u_estimator.read_tag" *)
  input  logic [10:0]              read_tag,
  (* probe = "original.u_estimator.read_last_of_run" *)
  input  logic                     read_last_of_run,
  (* probe = "original.u_estimator.run_last_run" *)
  input  logic                     run_last_run,
  (* probe = "original.u_arbiter.pending" *)
  input  logic [1:0]               pending,
  (* probe = "original.u_arbiter.active" *)
  input  logic [1:0]               active,
  (* probe = "u_rules.request_previous" *)
  input  logic [1:0]               request_previous
);

  logic [1:0]               hand_start;
  logic                     address_valid;
  logic                     address_group;
  logic                     address_parity;
  logic [1:0]               grant_parity;
  logic [1:0]               hand_ack [2];
  logic [1:0]               hand_busy [2];
  logic [DEADLINE_W-1:0]    timebase [2];
  logic                     grant_valid [2];
  logic                     grant_group [2];
  logic [1:0]               abort [2];
  logic                     est_idle [2];
  logic                     est_done [2];
  logic                     est_done_group [2];
  logic                     last_read [2];
  logic                     last_read_group [2];
  logic                     rd1_en [2];
  logic [BEAT_W-1:0]        rd1_beat [2];
  logic                     rd2_en [2];
  logic [BEAT_W-1:0]        rd2_beat [2];
  logic                     res_valid [2];
  logic                     res_group [2];
  logic [2:0]               res_resource [2];
  logic                     res_last [2];
  logic [ACC_W-1:0]         res_power [2];
  logic [ACC_W-1:0]         res_corr_re [2];
  logic [ACC_W-1:0]         res_corr_im [2];
  logic [PILOT_COUNT_W-1:0] res_pilots [2];
  logic [PILOT_COUNT_W-1:0] res_pairs [2];

  handover_rules #(.SOURCE_RESET(1'b0)) u_rules (
    .clk         (clk),
    .rst         (rst),
    .hand_req    (hand_req),
    .fe_in_reset (fe_in_reset),
    .hand_busy   (hand_busy[0]),
    .hand_start  (hand_start)
  );

  core_grant_path original (
    .address_valid   (address_valid),
    .address_group   (address_group),
    .address_parity  (address_parity),
    .grant_parity    (grant_parity),
    .hand_ack        (hand_ack[0]),
    .hand_busy       (hand_busy[0]),
    .timebase        (timebase[0]),
    .grant_valid     (grant_valid[0]),
    .grant_group     (grant_group[0]),
    .abort           (abort[0]),
    .est_idle        (est_idle[0]),
    .est_done        (est_done[0]),
    .est_done_group  (est_done_group[0]),
    .last_read       (last_read[0]),
    .last_read_group (last_read_group[0]),
    .rd1_en          (rd1_en[0]),
    .rd1_beat        (rd1_beat[0]),
    .rd2_en          (rd2_en[0]),
    .rd2_beat        (rd2_beat[0]),
    .res_valid       (res_valid[0]),
    .res_group       (res_group[0]),
    .res_resource    (res_resource[0]),
    .res_last        (res_last[0]),
    .res_power       (res_power[0]),
    .res_corr_re     (res_corr_re[0]),
    .res_corr_im     (res_corr_im[0]),
    .res_pilots      (res_pilots[0]),
    .res_pairs       (res_pairs[0]),
    .*
  );

  mut_core_grant_path mutant (
    .address_valid   (),
    .address_group   (),
    .address_parity  (),
    .grant_parity    (),
    .hand_ack        (hand_ack[1]),
    .hand_busy       (hand_busy[1]),
    .timebase        (timebase[1]),
    .grant_valid     (grant_valid[1]),
    .grant_group     (grant_group[1]),
    .abort           (abort[1]),
    .est_idle        (est_idle[1]),
    .est_done        (est_done[1]),
    .est_done_group  (est_done_group[1]),
    .last_read       (last_read[1]),
    .last_read_group (last_read_group[1]),
    .rd1_en          (rd1_en[1]),
    .rd1_beat        (rd1_beat[1]),
    .rd2_en          (rd2_en[1]),
    .rd2_beat        (rd2_beat[1]),
    .res_valid       (res_valid[1]),
    .res_group       (res_group[1]),
    .res_resource    (res_resource[1]),
    .res_last        (res_last[1]),
    .res_power       (res_power[1]),
    .res_corr_re     (res_corr_re[1]),
    .res_corr_im     (res_corr_im[1]),
    .res_pilots      (res_pilots[1]),
    .res_pairs       (res_pairs[1]),
    .*
  );

  // Power-up reset (RLM block specification, section 9.4)
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // An abort finds the address stage empty or holding the aborted group's
  // latest grid, so the parity compare there never decides. The pipeline
  // task proves this on the original alone, and the miter task assumes it.
  logic parity_decides;

  assign parity_decides = address_valid && abort[0][address_group]
                          && (address_parity != grant_parity[address_group]);

`ifdef LEMMA
  // Every entry of the read pipeline carries its group's current grant
  // parity, the address stage's included.
  read_pipeline_invariant u_invariant (
    .grant_valid (grant_valid[0]),
    .grant_group (grant_group[0]),
    .*
  );

  always_comb begin
    if (started) begin
      address_fact : assert (!parity_decides);
    end
  end
`else
  always_comb begin
    if (started) begin
      assume (!parity_decides);
    end
  end

  // Every output of both units in every cycle
  always_comb begin
    if (started) begin
      assert (hand_ack[0]        == hand_ack[1]);
      assert (hand_busy[0]       == hand_busy[1]);
      assert (timebase[0]        == timebase[1]);
      assert (grant_valid[0]     == grant_valid[1]);
      assert (grant_group[0]     == grant_group[1]);
      assert (abort[0]           == abort[1]);
      assert (est_idle[0]        == est_idle[1]);
      assert (est_done[0]        == est_done[1]);
      assert (est_done_group[0]  == est_done_group[1]);
      assert (last_read[0]       == last_read[1]);
      assert (last_read_group[0] == last_read_group[1]);
      assert (rd1_en[0]          == rd1_en[1]);
      assert (rd1_beat[0]        == rd1_beat[1]);
      assert (rd2_en[0]          == rd2_en[1]);
      assert (rd2_beat[0]        == rd2_beat[1]);
      assert (res_valid[0]       == res_valid[1]);
      assert (res_group[0]       == res_group[1]);
      assert (res_resource[0]    == res_resource[1]);
      assert (res_last[0]        == res_last[1]);
      assert (res_power[0]       == res_power[1]);
      assert (res_corr_re[0]     == res_corr_re[1]);
      assert (res_corr_im[0]     == res_corr_im[1]);
      assert (res_pilots[0]      == res_pilots[1]);
      assert (res_pairs[0]       == res_pairs[1]);
    end
  end
`endif

endmodule
