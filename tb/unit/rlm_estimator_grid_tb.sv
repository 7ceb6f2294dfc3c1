// -----------------------------------------------------------------------------
// rlm_estimator_grid_tb.sv : estimator cycles per back-to-back grid
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module rlm_estimator_grid_tb;

  import rlm_pkg::*;

  // ---------------------------------------------------------------------------
  // Grid shape
  // ---------------------------------------------------------------------------
  localparam int GRIDS         = 12;
  localparam int GRID_RUNS     = 16;
  localparam int RUN_BEATS     = 32;
  localparam int GRID_BEATS    = GRID_RUNS * RUN_BEATS;
  localparam int RUNS_PER_RES  = 2;
  localparam int RES_PILOTS    = RUNS_PER_RES * RUN_BEATS * 2;
  localparam int RES_PAIRS     = RUNS_PER_RES * (RUN_BEATS * 2 - 1);
  localparam int RUN_READS     = (RUN_BEATS + READ_BEATS - 1) / READ_BEATS;

  // The first grids fill the pipeline and are left out of the figure.
  localparam int SETTLE_GRIDS  = 2;
  localparam int TIMEOUT       = GRIDS * GRID_BEATS * 4;

  // ---------------------------------------------------------------------------
  // Clock and unit
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                          grant_valid;
  logic                          grant_group;
  logic                          est_idle;
  logic                          est_done;
  logic                          est_done_group;
  logic                          last_read;
  logic                          last_read_group;
  run_desc_t [RUNS-1:0]          run_desc [2];
  res_cfg_t [RESOURCES-1:0]      res_cfg [2];
  logic [1:0]                    rd_en;
  logic [BEAT_W-1:0]             rd_beat [2];
  logic [READ_BEATS*64-1:0]      rd_data [2];
  logic                          res_valid;
  logic                          res_group;
  logic [2:0]                    res_resource;
  logic                          res_last;
  logic [ACC_W-1:0]              res_power;
  logic signed [ACC_W-1:0]       res_corr_re;
  logic signed [ACC_W-1:0]       res_corr_im;
  logic [PILOT_COUNT_W-1:0]      res_pilots;
  logic [PILOT_COUNT_W-1:0]      res_pairs;

  rlm_estimator dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .grant_valid     (grant_valid),
    .grant_group     (grant_group),
    .abort           (2'b00),
    .est_idle        (est_idle),
    .est_done        (est_done),
    .est_done_group  (est_done_group),
    .last_read       (last_read),
    .last_read_group (last_read_group),
    .run_desc1       (run_desc[0]),
    .run_count1      (RUN_W'(GRID_RUNS)),
    .beat_count1     (BEAT_COUNT_W'(GRID_BEATS)),
    .run_desc2       (run_desc[1]),
    .run_count2      (RUN_W'(GRID_RUNS)),
    .beat_count2     (BEAT_COUNT_W'(GRID_BEATS)),
    .rd1_en          (rd_en[0]),
    .rd1_beat        (rd_beat[0]),
    .rd1_data        (rd_data[0]),
    .rd2_en          (rd_en[1]),
    .rd2_beat        (rd_beat[1]),
    .rd2_data        (rd_data[1]),
    .res_cfg1        (res_cfg[0]),
    .res_cfg2        (res_cfg[1]),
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
  // Occasions
  // ---------------------------------------------------------------------------
  // Two runs per resource, in two symbols. Even resources are PBCH DMRS, so
  // their second run continues the sequence, and odd ones CSI-RS.
  logic [63:0] memory [2][BEATS];
  longint      expected_power [2][RESOURCES];

  initial begin
    for (int group = 0; group < 2; group++) begin
      for (int run = 0; run < RUNS; run++) begin
        run_desc[group][run] = '0;
        if (run < GRID_RUNS) begin
          run_desc[group][run].first_beat = BEAT_W'(run * RUN_BEATS);
          run_desc[group][run].resource   = 3'(run / RUNS_PER_RES);
          run_desc[group][run].slot       = 7'(3 + group);
          run_desc[group][run].symbol     = 4'(2 + run % RUNS_PER_RES);
        end
      end
      for (int resource = 0; resource < RESOURCES; resource++) begin
        res_cfg[group][resource].enable    = 1'b1;
        res_cfg[group][resource].seq_type  = (resource % 2 == 0) ? SEQ_SSB : SEQ_CSIRS;
        res_cfg[group][resource].ssb_index = 3'(resource / 2);
        res_cfg[group][resource].id        = 10'(17 + 101 * resource + 7 * group);
        res_cfg[group][resource].m0        = 11'(resource * 8);
        expected_power[group][resource]    = 0;
      end
      for (int beat = 0; beat < BEATS; beat++) begin
        memory[group][beat] = {$urandom, $urandom};
        for (int half = 0; half < 2; half++) begin
          longint pilot_i;
          longint pilot_q;
          pilot_i = longint'($signed(memory[group][beat][32*half +: 16]));
          pilot_q = longint'($signed(memory[group][beat][32*half + 16 +: 16]));
          expected_power[group][beat / (RUN_BEATS * RUNS_PER_RES)] += pilot_i * pilot_i + pilot_q * pilot_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot buffers
  // ---------------------------------------------------------------------------
  // The address is sampled at the edge after rd_en and the words at the next
  // one, so the estimator sees them two cycles after rd_en.
  logic [BEAT_W-1:0]        sampled_beat [2];
  logic [1:0]               sampled;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      if (rst) begin
        sampled[group] <= 1'b0;
      end else begin
        sampled[group] <= rd_en[group];
        if (rd_en[group]) begin
          sampled_beat[group] <= rd_beat[group];
        end
        if (sampled[group]) begin
          for (int beat = 0; beat < READ_BEATS; beat++) begin
            rd_data[group][64*beat +: 64] <= memory[group][BEAT_W'(sampled_beat[group] + BEAT_W'(beat))];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  // Grants as the core arbiter does, one registered cycle after an idle
  // estimator, with both groups always pending and taking turns.
  int grants;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_group <= 1'b1;
      grants      <= 0;
    end else begin
      grant_valid <= est_idle && !grant_valid && grants < GRIDS;
      if (est_idle && !grant_valid && grants < GRIDS) begin
        grant_group <= !grant_group;
        grants      <= grants + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------
  int  cycle;
  int  first_grant;
  int  first_read;
  int  done_cycle [$];
  int  reads;
  int  results;
  int  errors;

  always @(posedge clk) begin
    if (rst) begin
      cycle       <= 0;
      first_grant <= -1;
      first_read  <= -1;
      reads       <= 0;
      results     <= 0;
      errors      <= 0;
    end else begin
      cycle <= cycle + 1;
      if (grant_valid && first_grant < 0) first_grant <= cycle;
      if (|rd_en && first_read < 0) first_read <= cycle;
      if (|rd_en) reads <= reads + 1;
      if (est_done) done_cycle.push_back(cycle);

      if (res_valid) begin
        results <= results + 1;
        if (res_pilots != PILOT_COUNT_W'(RES_PILOTS) || res_pairs != PILOT_COUNT_W'(RES_PAIRS)
            || res_power != ACC_W'(expected_power[res_group][res_resource])) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("UNIT FAIL group %0d resource %0d: n %0d m %0d P %0d, expected %0d %0d %0d",
                     res_group + 1, res_resource, res_pilots, res_pairs, res_power,
                     RES_PILOTS, RES_PAIRS, expected_power[res_group][res_resource]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run and report
  // ---------------------------------------------------------------------------
  initial begin
    int  limit;
    int  span;
    int  shortest;
    int  longest;
    real per_grid;
    bit  failed;

    if (!$value$plusargs("grid_limit=%d", limit)) begin
      $fatal(1, "no +grid_limit given");
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    while (done_cycle.size() < GRIDS && cycle < TIMEOUT) @(posedge clk);
    repeat (16) @(posedge clk);

    failed = 1'b0;
    if (done_cycle.size() != GRIDS) begin
      $display("UNIT FAIL %0d of %0d grids done after %0d cycles", done_cycle.size(), GRIDS, TIMEOUT);
      $error("grids missing");
      $finish;
    end

    shortest = done_cycle[SETTLE_GRIDS + 1] - done_cycle[SETTLE_GRIDS];
    longest  = shortest;
    for (int grid = SETTLE_GRIDS + 1; grid < GRIDS; grid++) begin
      span = done_cycle[grid] - done_cycle[grid - 1];
      if (span < shortest) shortest = span;
      if (span > longest) longest = span;
    end
    per_grid = real'(done_cycle[GRIDS - 1] - done_cycle[SETTLE_GRIDS])
             / real'(GRIDS - 1 - SETTLE_GRIDS);

    $display("FIGURE grid_cycles %.1f lanes %0d limit %0d min %0d max %0d pilots_per_cycle %.2f",
             per_grid, LANES, limit, shortest, longest, real'(GRID_BEATS * 2) / per_grid);
    $display("FIGURE grid_reads %0d per grid, %0d per run", reads / GRIDS, RUN_READS);
    $display("FIGURE first_read %0d cycles after the grant", first_read - first_grant);

    if (per_grid > real'(limit)) begin
      $display("UNIT FAIL %.1f cycles per grid exceeds %0d", per_grid, limit);
      failed = 1'b1;
    end
    if (reads != GRIDS * GRID_RUNS * RUN_READS) begin
      $display("UNIT FAIL %0d reads, expected %0d", reads, GRIDS * GRID_RUNS * RUN_READS);
      failed = 1'b1;
    end
    if (results != GRIDS * GRID_RUNS / RUNS_PER_RES || errors != 0) begin
      $display("UNIT FAIL %0d results, %0d wrong", results, errors);
      failed = 1'b1;
    end
    if (failed) begin
      $error("estimator grid figures outside their limits");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
