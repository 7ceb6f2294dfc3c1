// -----------------------------------------------------------------------------
// estimator_product_parity_miter.sv : core grid path against mutant 90
// -----------------------------------------------------------------------------
module estimator_product_parity_miter
  import rlm_pkg::*;
#(
  parameter bit [1:0] LEMMAS = 2'b11
) (
  input  logic                          clk,
  input  logic                          rst,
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

  // Probes into both copies and the input rules
  (* probe = "original.u_estimator.valid_address" *)
  input  logic             valid_address,
  (* probe = "original.u_estimator.valid_data" *)
  input  logic             valid_data,
  (* probe = "original.u_estimator.valid_input" *)
  input  logic             valid_input,
  (* probe = "original.u_estimator.valid_partial" *)
  input  logic             valid_partial,
  (* probe = "original.u_estimator.valid_product" *)
  input  logic             valid_product,
  (* probe = "original.u_estimator.valid_sum" *)
  input  logic             valid_sum,
  (* probe = "original.u_estimator.valid_total" *)
  input  logic             valid_total,
  (* probe = "original.u_estimator.drop_address" *)
  input  logic             drop_address,
  (* probe = "original.u_estimator.drop_data" *)
  input  logic             drop_data,
  (* probe = "original.u_estimator.drop_input" *)
  input  logic             drop_input,
  (* probe = "original.u_estimator.drop_partial" *)
  input  logic             drop_partial,
  (* probe = "original.u_estimator.drop_product" *)
  input  logic             drop_product,
  (* probe = "original.u_estimator.tag_sum" *)
  input  logic [10:0]      tag_sum,
  (* probe = "original.u_estimator.res_power" *)
  input  logic [ACC_W-1:0] power,
  (* probe = "original.u_estimator.res_corr_re" *)
  input  logic [ACC_W-1:0] corr_re,
  (* probe = "original.u_estimator.res_corr_im" *)
  input  logic [ACC_W-1:0] corr_im,
  (* probe = "original.u_estimator.res_pilots" *)
  input  logic [10:0]      pilots,
  (* probe = "original.u_estimator.res_pairs" *)
  input  logic [10:0]      pairs,
  (* probe = "original.u_estimator.total_group" *)
  input  logic             total_group,
  (* probe = "original.u_estimator.total_parity" *)
  input  logic             total_parity,
  (* probe = "original.u_estimator.tag_product" *)
  input  logic [10:0]      tag_product,
  (* probe = "original.u_estimator.grid_parity" *)
  input  logic [1:0]       grid_parity,
  (* probe = "original.abort" *)
  input  logic [1:0]       abort,
  (* probe = "original.u_estimator.tag_address" *)
  input  logic [10:0]      tag_address,
  (* probe = "original.u_estimator.tag_data" *)
  input  logic [10:0]      tag_data,
  (* probe = "original.u_estimator.tag_input" *)
  input  logic [10:0]      tag_input,
  (* probe = "original.u_estimator.tag_partial" *)
  input  logic [10:0]      tag_partial,
  (* probe = "original.u_estimator.runs_left" *)
  input  logic [RUN_W-1:0] runs_left,
  (* probe = "original.u_estimator.grid_group" *)
  input  logic             grid_group,
  (* probe = "original.u_estimator.next_valid" *)
  input  logic             next_valid,
  (* probe = "original.u_estimator.next_group" *)
  input  logic             next_group,
  (* probe = "original.u_estimator.next_parity" *)
  input  logic             next_parity,
  (* probe = "original.u_estimator.next_last_run" *)
  input  logic             next_last_run,
  (* probe = "original.u_estimator.read_en" *)
  input  logic [1:0]       read_en,
  (* probe = "original.u_estimator.read_tag" *)
  input  logic [10:0]      read_tag,
  (* probe = "original.u_estimator.read_last_of_run" *)
  input  logic             read_last_of_run,
  (* probe = "original.u_estimator.run_last_run" *)
  input  logic             run_last_run,
  (* probe = "original.grant_valid" *)
  input  logic             grant_valid,
  (* probe = "original.grant_group" *)
  input  logic             grant_group,
  (* probe = "original.u_arbiter.pending" *)
  input  logic [1:0]       pending,
  (* probe = "original.u_arbiter.active" *)
  input  logic [1:0]       active,
  (* probe = "u_rules.request_previous" *)
  input  logic [1:0]       request_previous,
  (* probe = "mutant.u_estimator.total_parity" *)
  input  logic             mutant_total_parity,
  (* probe = "original.u_mapper.stage_valid" *)
  input  logic [10:1]      stage_valid,
  (* probe = "original.u_mapper.stage_group" *)
  input  logic [10:1]      stage_group,
  (* probe = "mutant.u_mapper.stage_valid" *)
  input  logic [10:1]      mutant_stage_valid,
  (* probe = "mutant.u_estimator.tag_sum" *)
  input  logic [10:0]      mutant_tag_sum,
  (* probe = "mutant.u_estimator.valid_sum" *)
  input  logic             mutant_valid_sum,
  (* probe = "mutant.u_estimator.valid_total" *)
  input  logic             mutant_valid_total,
  (* probe = "mutant.u_estimator.res_power" *)
  input  logic [ACC_W-1:0] mutant_power,
  (* probe = "mutant.u_estimator.res_corr_re" *)
  input  logic [ACC_W-1:0] mutant_corr_re,
  (* probe = "mutant.u_estimator.res_corr_im" *)
  input  logic [ACC_W-1:0] mutant_corr_im,
  (* probe = "mutant.u_estimator.res_pilots" *)
  input  logic [10:0]      mutant_pilots,
  (* probe = "mutant.u_estimator.res_pairs" *)
  input  logic [10:0]      mutant_pairs
);

  logic [1:0]            hand_start;
  logic [4:0]            reset_age [2];
  logic [1:0]            hand_ack [2];
  logic [1:0]            hand_busy [2];
  logic [DEADLINE_W-1:0] timebase [2];
  logic                  rd1_en [2];
  logic [BEAT_W-1:0]     rd1_beat [2];
  logic                  rd2_en [2];
  logic [BEAT_W-1:0]     rd2_beat [2];
  logic [1:0]            decision_valid [2];
  logic [1:0]            decision_oos [2];
  logic [1:0]            decision_is [2];
  logic [1:0]            report_valid [2];
  logic [63:0]           report_data [2];

  handover_rules u_rules (
    .clk         (clk),
    .rst         (rst),
    .hand_req    (hand_req),
    .fe_in_reset (fe_in_reset),
    .hand_busy   (hand_busy[0]),
    .hand_start  (hand_start),
    .reset_age   (reset_age)
  );

  core_grid_path original (
    .hand_ack       (hand_ack[0]),
    .hand_busy      (hand_busy[0]),
    .timebase       (timebase[0]),
    .rd1_en         (rd1_en[0]),
    .rd1_beat       (rd1_beat[0]),
    .rd2_en         (rd2_en[0]),
    .rd2_beat       (rd2_beat[0]),
    .decision_valid (decision_valid[0]),
    .decision_oos   (decision_oos[0]),
    .decision_is    (decision_is[0]),
    .report_valid   (report_valid[0]),
    .report_data    (report_data[0]),
    .*
  );

  mut_core_grid_path mutant (
    .hand_ack       (hand_ack[1]),
    .hand_busy      (hand_busy[1]),
    .timebase       (timebase[1]),
    .rd1_en         (rd1_en[1]),
    .rd1_beat       (rd1_beat[1]),
    .rd2_en         (rd2_en[1]),
    .rd2_beat       (rd2_beat[1]),
    .decision_valid (decision_valid[1]),
    .decision_oos   (decision_oos[1]),
    .decision_is    (decision_is[1]),
    .report_valid   (report_valid[1]),
    .report_data    (report_data[1]),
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

  // ---------------------------------------------------------------------------
  // Reload after a cancelled read
  // ---------------------------------------------------------------------------
  // A read cancelled by an abort leaves a gap that moves down the original's
  // pipeline. Once the gap has passed the sum stage, the next read summed
  // starts a resource, which reloads the resource sums.
  logic [5:1] gap;
  logic       reload_due;
  logic       reload;

  assign reload = valid_sum && tag_sum[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      gap        <= '0;
      reload_due <= 1'b0;
    end else begin
      gap[1]     <= valid_address && drop_address;
      gap[2]     <= gap[1] || (valid_data && drop_data);
      gap[3]     <= gap[2] || (valid_input && drop_input);
      gap[4]     <= gap[3] || (valid_partial && drop_partial);
      gap[5]     <= gap[4] || (valid_product && drop_product);
      reload_due <= (reload_due || gap[5]) && !reload;
    end
  end

  // An abort finds the later stages empty or holding the aborted group's
  // latest grid, whose reads carry the group's current grant parity. The
  // lemma tasks prove these facts on the original alone, and the other tasks
  // assume them.
  logic [3:0] facts;

  assign facts[0] = !valid_product || !abort[tag_product[10]]
                    || (tag_product[9] == grid_parity[tag_product[10]]);
  assign facts[1] = !valid_sum || !abort[tag_sum[10]]
                    || (tag_sum[9] == grid_parity[tag_sum[10]]);
  assign facts[2] = !valid_total || !abort[total_group]
                    || (total_parity == grid_parity[total_group]);
  assign facts[3] = !reload_due || !valid_sum || tag_sum[2];

`ifdef LEMMA
  // ---------------------------------------------------------------------------
  // Pipeline invariant
  // ---------------------------------------------------------------------------
  // Every entry of the read pipeline carries its group's current grant
  // parity, which gives the first three facts for any abort.
  if (LEMMAS[0]) begin : g_pipeline
    read_pipeline_invariant u_invariant (.*);

    always_comb begin
      if (started) begin
        pipeline_facts : assert (&facts[2:0]);
      end
    end
  end

  if (LEMMAS[1]) begin : g_reload
    always_comb begin
      if (started) begin
        reload_fact : assert (facts[3]);
      end
    end
  end
`else
  always_comb begin
    if (started) begin
      assume (&facts);
    end
  end

  // ---------------------------------------------------------------------------
  // Mutant's own reads and sums
  // ---------------------------------------------------------------------------
  // The mutant sums a cancelled read that the original drops, and its sums
  // stay apart until the next reload.
  logic apart_sums;

  always_ff @(posedge clk) begin
    if (rst) begin
      apart_sums <= 1'b0;
    end else begin
      apart_sums <= (apart_sums || (mutant_valid_sum && !valid_sum)) && !reload;
    end
  end

  always_comb begin
    if (started) begin
      estimator_sum    : assert (!valid_sum || mutant_valid_sum);
      estimator_total  : assert (!valid_total || mutant_valid_total);
      estimator_gap    : assert (!(mutant_valid_sum && !valid_sum) || gap[5]);
      estimator_reload : assert (!apart_sums || reload_due);
      estimator_held   : assert (!apart_sums || !valid_total);
      if (!apart_sums) begin
        estimator_power   : assert (power == mutant_power);
        estimator_corr_re : assert (corr_re == mutant_corr_re);
        estimator_corr_im : assert (corr_im == mutant_corr_im);
        estimator_pilots  : assert (pilots == mutant_pilots);
        estimator_pairs   : assert (pairs == mutant_pairs);
      end

      // Extra reads and results come within a few cycles of the front-end
      // reset that aborted their grid, and the arbiter holds nothing then.
      estimator_arbiter_0 : assert (reset_age[0] == '0 || !hand_busy[0][0]);
      estimator_arbiter_1 : assert (reset_age[1] == '0 || !hand_busy[0][1]);
      estimator_extra_sum :
      assert (!(mutant_valid_sum && !valid_sum)
              || (fe_in_reset[tag_sum[10]] && reset_age[tag_sum[10]] <= 5'd2));
      estimator_extra_total :
      assert (!(mutant_valid_total && !valid_total)
              || (fe_in_reset[total_group] && reset_age[total_group] <= 5'd3));
      estimator_sum_parity   : assert (!mutant_valid_sum || mutant_tag_sum[9]);
      estimator_total_parity : assert (!mutant_valid_total || mutant_total_parity);
      estimator_group        : assert (mutant_tag_sum[10] == tag_sum[10]);
      estimator_tag          : assert (mutant_tag_sum[8:0] == tag_sum[8:0]);

      // The mapper drops an extra result at its first stage
      mapper_first : assert (!stage_valid[1] || mutant_stage_valid[1]);
      mapper_extra :
      assert (!(mutant_stage_valid[1] && !stage_valid[1])
              || (fe_in_reset[stage_group[1]] && reset_age[stage_group[1]] <= 5'd4));
      mapper_later : assert (mutant_stage_valid[10:2] == stage_valid[10:2]);
    end
  end

  // Outputs of the grid path in every cycle
  always_comb begin
    if (started) begin
      outputs_hand_ack       : assert (hand_ack[0]       == hand_ack[1]);
      outputs_hand_busy      : assert (hand_busy[0]      == hand_busy[1]);
      outputs_timebase       : assert (timebase[0]       == timebase[1]);
      outputs_rd1_en         : assert (rd1_en[0]         == rd1_en[1]);
      outputs_rd1_beat       : assert (rd1_beat[0]       == rd1_beat[1]);
      outputs_rd2_en         : assert (rd2_en[0]         == rd2_en[1]);
      outputs_rd2_beat       : assert (rd2_beat[0]       == rd2_beat[1]);
      outputs_decision_valid : assert (decision_valid[0] == decision_valid[1]);
      outputs_decision_oos   : assert (decision_oos[0]   == decision_oos[1]);
      outputs_decision_is    : assert (decision_is[0]    == decision_is[1]);
      outputs_report_valid   : assert (report_valid[0]   == report_valid[1]);
      outputs_report_data    : assert (report_data[0]    == report_data[1]);
    end
  end
`endif

endmodule
