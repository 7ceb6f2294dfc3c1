// -----------------------------------------------------------------------------
// rlm_estimator.sv : pilot read sequencer, lanes and resource sums
// -----------------------------------------------------------------------------
module rlm_estimator
  import rlm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // grant and completion
  input  logic                          grant_valid,
  input  logic                          grant_group,
  input  logic [1:0]                    abort,
  output logic                          est_idle,
  output logic                          est_done,
  output logic                          est_done_group,
  output logic                          last_read,
  output logic                          last_read_group,

  // occasion descriptors, stable while the core side holds the buffer
  input  run_desc_t [RUNS-1:0]          run_desc1,
  input  logic [RUN_W-1:0]              run_count1,
  input  logic [BEAT_COUNT_W-1:0]       beat_count1,
  input  run_desc_t [RUNS-1:0]          run_desc2,
  input  logic [RUN_W-1:0]              run_count2,
  input  logic [BEAT_COUNT_W-1:0]       beat_count2,

  // pilot buffer reads
  output logic                          rd1_en,
  output logic [BEAT_W-1:0]             rd1_beat,
  input  logic [READ_BEATS*64-1:0]      rd1_data,
  output logic                          rd2_en,
  output logic [BEAT_W-1:0]             rd2_beat,
  input  logic [READ_BEATS*64-1:0]      rd2_data,

  // resource settings
  input  res_cfg_t [RESOURCES-1:0]      res_cfg1,
  input  res_cfg_t [RESOURCES-1:0]      res_cfg2,

  // results
  output logic                          res_valid,
  output logic                          res_group,
  output logic [2:0]                    res_resource,
  output logic                          res_last,
  output logic [ACC_W-1:0]              res_power,
  output logic signed [ACC_W-1:0]       res_corr_re,
  output logic signed [ACC_W-1:0]       res_corr_im,
  output logic [PILOT_COUNT_W-1:0]      res_pilots,
  output logic [PILOT_COUNT_W-1:0]      res_pairs
);

  localparam int STEP_W = $clog2(READ_BEATS + 1);
  localparam int SUM_W  = 37;   // eight 34-bit lane terms

  typedef struct packed {
    logic              group;
    logic              parity;
    logic [2:0]        resource;
    logic [STEP_W-1:0] beats;
    logic              first_of_run;
    logic              first_of_resource;
    logic              last_of_resource;
    logic              last_of_grid;
  } read_tag_t;

  // An abort of a group cancels only its latest grid, whose entries carry
  // the group's current grant parity.
  function automatic logic cancelled(input logic group, input logic parity,
                                     input logic [1:0] abort_now, input logic [1:0] parity_now);
    return abort_now[group] && (parity == parity_now[group]);
  endfunction

  function automatic run_desc_t pick_run(input run_desc_t [RUNS-1:0] runs,
                                         input logic [RUN_W-1:0] index);
    run_desc_t picked;
    picked = '0;
    for (int r = 0; r < RUNS; r++) begin
      picked = picked | (runs[r] & {$bits(run_desc_t){index == RUN_W'(r)}});
    end
    return picked;
  endfunction

  // ---------------------------------------------------------------------------
  // Grid and run fetch
  // ---------------------------------------------------------------------------
  logic                         grid_group;
  logic [1:0]                   grid_parity;
  logic [BEAT_COUNT_W-1:0]      beat_total;
  logic [RUN_W-1:0]             runs_left;
  logic [RUN_W-1:0]             pick_index;
  logic                         fetch_new_resource;
  run_desc_t                    look;
  run_desc_t                    look_following;

  logic                         next_valid;
  logic                         next_fresh;
  logic                         next_group;
  logic                         next_parity;
  logic [BEAT_W-1:0]            next_first_beat;
  logic [BEAT_COUNT_W-1:0]      next_length;
  logic [2:0]                   next_resource;
  logic [6:0]                   next_slot;
  logic [3:0]                   next_symbol;
  logic                         next_new_resource;
  logic                         next_last_of_resource;
  logic                         next_last_run;
  logic                         next_needs_init;
  logic                         next_seq_type;
  logic [9:0]                   next_id;
  logic [2:0]                   next_ssb_index;
  logic [10:0]                  next_m0;

  logic                         grant_accept;
  logic                         flush;
  logic                         drop_next;
  logic                         drop_read;
  logic                         fetch;
  logic                         fetch_last_run;
  logic [BEAT_COUNT_W-1:0]      fetch_end_beat;
  logic [BEAT_COUNT_W-1:0]      fetch_length;
  logic                         fetch_last_of_resource;
  logic [2:0]                   fetch_resource;
  // Every resource is measured, enabled or not.
  // verilator lint_off UNUSEDSIGNAL
  res_cfg_t [RESOURCES-1:0]     grant_cfg;
  res_cfg_t [RESOURCES-1:0]     grid_cfg;
  res_cfg_t                     fetch_cfg;
  // verilator lint_on UNUSEDSIGNAL
  logic                         grid_cfg_clock;
  logic                         fetch_seq_type;
  logic [9:0]                   fetch_id;
  logic [2:0]                   fetch_ssb_index;
  logic [10:0]                  fetch_m0;

  logic [1:0]                   read_en;
  logic                         read_valid;
  read_tag_t                    read_tag;
  logic [BEAT_W-1:0]            read_beat;
  logic                         read_last_of_run;
  logic [BEAT_COUNT_W-1:0]      run_remaining;
  logic                         run_last_of_resource;
  logic                         run_last_run;
  logic                         continue_run;
  logic                         transition;
  logic                         advance;
  logic                         prep_ready;
  logic [BEAT_COUNT_W-1:0]      span;
  logic                         span_last;
  logic [STEP_W-1:0]            span_beats;
  logic [BEAT_COUNT_W-1:0]      span_rest;
  read_tag_t                    advance_tag;

  // An abort only clears the valid and state bits. Data registers load as
  // if nothing happened, which keeps the abort input off their enables.
  // The fetch stage, the next run and the read in flight can belong to two
  // grids. Each is cancelled by its own group and parity.
  assign grant_accept = grant_valid && !abort[grant_group];
  assign flush        = abort[grid_group];
  assign drop_next    = cancelled(next_group, next_parity, abort, grid_parity);
  assign drop_read    = cancelled(read_tag.group, read_tag.parity, abort, grid_parity);
  assign read_valid   = |read_en;
  assign continue_run = read_valid && !read_last_of_run;
  assign transition   = !continue_run && next_valid && !drop_next && (!next_needs_init || prep_ready);
  assign advance      = continue_run || transition;
  assign fetch        = (runs_left != '0) && (!next_valid || transition);

  // The next grid is granted once the last run of this one has been
  // fetched, and its first run is prepared while that last run is read.
  assign est_idle     = (runs_left == '0) && !grant_valid;

  // The look-ahead holds the next run to fetch and the one after it, so the
  // run length comes from registers and the indexed select only refills.
  always_comb begin
    fetch_last_run         = runs_left == RUN_W'(1);
    fetch_end_beat         = fetch_last_run ? beat_total : {1'b0, look_following.first_beat};
    fetch_length           = fetch_end_beat - {1'b0, look.first_beat};
    fetch_last_of_resource = fetch_last_run || (look_following.resource != look.resource);

    fetch_resource  = look.resource;
    fetch_cfg       = grid_cfg[fetch_resource];
    fetch_seq_type  = fetch_cfg.seq_type;
    fetch_id        = fetch_cfg.id;
    fetch_ssb_index = fetch_cfg.ssb_index;
    fetch_m0        = fetch_cfg.m0;
  end

  // The granted group's eight resource settings are taken once, at the
  // grant, and every run of the grid is prepared from them, so a ring write
  // to a resource register while the grid is read cannot split a resource
  // between its old and new settings. The grant comes only after the last
  // run of the previous grid has been fetched. The registers carry no reset
  // and are read only after a grant.
  assign grant_cfg = grant_group ? res_cfg2 : res_cfg1;

  rlm_clock_gate u_gate_grid_cfg (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .rst         (1'b0),
    .gclk        (grid_cfg_clock)
  );

  always_ff @(posedge grid_cfg_clock) begin
    grid_cfg <= grant_cfg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_group         <= 1'b0;
      grid_parity        <= '0;
      beat_total         <= '0;
      runs_left          <= '0;
      pick_index         <= '0;
      fetch_new_resource <= 1'b0;
      look               <= '0;
      look_following     <= '0;
    end
    else begin
      if (flush) begin
        runs_left <= '0;
      end
      else if (fetch) begin
        runs_left <= runs_left - RUN_W'(1);
      end
      if (fetch) begin
        look               <= look_following;
        look_following     <= grid_group ? pick_run(run_desc2, pick_index) : pick_run(run_desc1, pick_index);
        pick_index         <= pick_index + RUN_W'(1);
        fetch_new_resource <= fetch_last_of_resource;
      end

      // A grant of the other group wins over an abort of the finished grid.
      if (grant_valid) begin
        beat_total     <= grant_group ? beat_count2 : beat_count1;
        look           <= grant_group ? run_desc2[0] : run_desc1[0];
        look_following <= grant_group ? run_desc2[1] : run_desc1[1];
        pick_index     <= RUN_W'(2);
      end
      if (grant_accept) begin
        grid_group               <= grant_group;
        grid_parity[grant_group] <= !grid_parity[grant_group];
        runs_left                <= grant_group ? run_count2 : run_count1;
        fetch_new_resource       <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid            <= 1'b0;
      next_fresh            <= 1'b0;
      next_group            <= 1'b0;
      next_parity           <= 1'b0;
      next_first_beat       <= '0;
      next_length           <= '0;
      next_resource         <= '0;
      next_slot             <= '0;
      next_symbol           <= '0;
      next_new_resource     <= 1'b0;
      next_last_of_resource <= 1'b0;
      next_last_run         <= 1'b0;
      next_needs_init       <= 1'b0;
      next_seq_type         <= 1'b0;
      next_id               <= '0;
      next_ssb_index        <= '0;
      next_m0               <= '0;
    end
    else begin
      next_fresh <= fetch && !flush;
      if (fetch && !flush) begin
        next_valid <= 1'b1;
      end
      else if (transition || drop_next) begin
        next_valid <= 1'b0;
      end
      if (fetch) begin
        next_group            <= grid_group;
        next_parity           <= grid_parity[grid_group];
        next_first_beat       <= look.first_beat;
        next_length           <= fetch_length;
        next_resource         <= look.resource;
        next_slot             <= look.slot;
        next_symbol           <= look.symbol;
        next_new_resource     <= fetch_new_resource;
        next_last_of_resource <= fetch_last_of_resource;
        next_last_run         <= fetch_last_run;
        next_needs_init       <= fetch_new_resource || (fetch_seq_type == SEQ_CSIRS);
        next_seq_type         <= fetch_seq_type;
        next_id               <= fetch_id;
        next_ssb_index        <= fetch_ssb_index;
        next_m0               <= fetch_m0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------
  always_comb begin
    span       = continue_run ? run_remaining : next_length;
    span_last  = span <= BEAT_COUNT_W'(READ_BEATS);
    span_beats = span_last ? STEP_W'(span) : STEP_W'(READ_BEATS);
    span_rest  = span_last ? '0 : span - BEAT_COUNT_W'(READ_BEATS);

    advance_tag.group             = continue_run ? read_tag.group : next_group;
    advance_tag.parity            = continue_run ? read_tag.parity : next_parity;
    advance_tag.resource          = continue_run ? read_tag.resource : next_resource;
    advance_tag.beats             = span_beats;
    advance_tag.first_of_run      = !continue_run;
    advance_tag.first_of_resource = !continue_run && next_new_resource;
    advance_tag.last_of_resource  = span_last && (continue_run ? run_last_of_resource : next_last_of_resource);
    advance_tag.last_of_grid      = span_last && (continue_run ? run_last_run : next_last_run);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en <= '0;
    end
    else if (transition || (continue_run && !drop_read)) begin
      read_en <= advance_tag.group ? 2'b10 : 2'b01;
    end
    else begin
      read_en <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag             <= '0;
      read_beat            <= '0;
      read_last_of_run     <= 1'b0;
      run_remaining        <= '0;
      run_last_of_resource <= 1'b0;
      run_last_run         <= 1'b0;
    end
    else if (advance) begin
      read_tag         <= advance_tag;
      read_last_of_run <= span_last;
      run_remaining    <= span_rest;
      if (continue_run) begin
        read_beat <= read_beat + BEAT_W'(READ_BEATS);
      end
      else begin
        read_beat            <= next_first_beat;
        run_last_of_resource <= next_last_of_resource;
        run_last_run         <= next_last_run;
      end
    end
  end

  assign rd1_en   = read_en[0];
  assign rd2_en   = read_en[1];
  assign rd1_beat = read_beat;
  assign rd2_beat = read_beat;

  // ---------------------------------------------------------------------------
  // Gold sequence
  // ---------------------------------------------------------------------------
  logic [2*LANES-1:0] seq_bits;

  rlm_gold u_gold (
    .clk            (clk),
    .rst            (rst),
    .prep_start     (next_fresh && next_needs_init && !drop_next),
    .prep_flush     (drop_next),
    .prep_seq_type  (next_seq_type),
    .prep_id        (next_id),
    .prep_ssb_index (next_ssb_index),
    .prep_slot      (next_slot),
    .prep_symbol    (next_symbol),
    .prep_m0        (next_m0),
    .prep_ready     (prep_ready),
    .load           (transition && next_needs_init),
    .step           (read_valid),
    .step_beats     (read_tag.beats),
    .seq_bits       (seq_bits)
  );

  // ---------------------------------------------------------------------------
  // Read pipeline control
  // ---------------------------------------------------------------------------
  // Stage names give the cycle after the read address was presented:
  // address 0, data 1, input 2, partial 3, product 4, sum 5, total 6.
  logic               valid_address;
  logic               valid_data;
  logic               valid_input;
  logic               valid_partial;
  logic               valid_product;
  logic               valid_sum;
  logic               valid_total;
  read_tag_t          tag_address;
  read_tag_t          tag_data;
  read_tag_t          tag_input;
  read_tag_t          tag_partial;
  read_tag_t          tag_product;
  read_tag_t          tag_sum;
  logic               total_group;
  logic               total_parity;
  logic [2:0]         total_resource;
  logic               total_last_of_resource;
  logic               total_last_of_grid;
  logic [2*LANES-1:0] bits_address;
  logic [2*LANES-1:0] bits_data;

  logic               drop_address;
  logic               drop_data;
  logic               drop_input;
  logic               drop_partial;
  logic               drop_product;
  logic               drop_sum;
  logic               drop_total;

  assign drop_address = cancelled(tag_address.group, tag_address.parity, abort, grid_parity);
  assign drop_data    = cancelled(tag_data.group, tag_data.parity, abort, grid_parity);
  assign drop_input   = cancelled(tag_input.group, tag_input.parity, abort, grid_parity);
  assign drop_partial = cancelled(tag_partial.group, tag_partial.parity, abort, grid_parity);
  assign drop_product = cancelled(tag_product.group, tag_product.parity, abort, grid_parity);
  assign drop_sum     = cancelled(tag_sum.group, tag_sum.parity, abort, grid_parity);
  assign drop_total   = cancelled(total_group, total_parity, abort, grid_parity);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_address          <= 1'b0;
      valid_data             <= 1'b0;
      valid_input            <= 1'b0;
      valid_partial          <= 1'b0;
      valid_product          <= 1'b0;
      valid_sum              <= 1'b0;
      valid_total            <= 1'b0;
      tag_address            <= '0;
      tag_data               <= '0;
      tag_input              <= '0;
      tag_partial            <= '0;
      tag_product            <= '0;
      tag_sum                <= '0;
      total_group            <= 1'b0;
      total_parity           <= 1'b0;
      total_resource         <= '0;
      total_last_of_resource <= 1'b0;
      total_last_of_grid     <= 1'b0;
      bits_address           <= '0;
      bits_data              <= '0;
    end
    else begin
      valid_address          <= read_valid && !drop_read;
      valid_data             <= valid_address && !drop_address;
      valid_input            <= valid_data && !drop_data;
      valid_partial          <= valid_input && !drop_input;
      valid_product          <= valid_partial && !drop_partial;
      valid_sum              <= valid_product && !drop_product;
      valid_total            <= valid_sum && !drop_sum;
      tag_address            <= read_tag;
      tag_data               <= tag_address;
      tag_input              <= tag_data;
      tag_partial            <= tag_input;
      tag_product            <= tag_partial;
      tag_sum                <= tag_product;
      total_group            <= tag_sum.group;
      total_parity           <= tag_sum.parity;
      total_resource         <= tag_sum.resource;
      total_last_of_resource <= tag_sum.last_of_resource;
      total_last_of_grid     <= tag_sum.last_of_grid;
      bits_address           <= seq_bits;
      bits_data              <= bits_address;
    end
  end

  // An abort also masks the pulses of its own cycle.
  assign last_read       = valid_address && tag_address.last_of_grid && !drop_address;
  assign last_read_group = tag_address.group;
  assign est_done        = valid_input && tag_input.last_of_grid && !drop_input;
  assign est_done_group  = tag_input.group;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [READ_BEATS*64-1:0] read_data;
  logic [31:0]              lane_pilot_in [LANES];
  logic [31:0]              lane_pilot [LANES];
  logic [1:0]               lane_code [LANES];
  logic [31:0]              lane_earlier_pilot [LANES];
  logic [1:0]               lane_earlier_code [LANES];
  logic [31:0]              lane_power [LANES];
  logic [33:0]              lane_corr_re [LANES];
  logic [33:0]              lane_corr_im [LANES];
  logic                     lane_re_negated [LANES];
  logic                     lane_im_negated [LANES];
  logic [31:0]              prev_pilot;
  logic [1:0]               prev_code;
  logic                     clk_prev;

  // Lanes past the read's last beat are zeroed, which also zeroes their pairs.
  assign read_data = tag_data.group ? rd2_data : rd1_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pilot_in[lane] = read_data[32*lane +: 32];
      if (lane / 2 >= int'(tag_data.beats)) begin
        lane_pilot_in[lane] = '0;
      end
    end
  end

  rlm_clock_gate u_gate_prev (
    .clk         (clk),
    .enable      (valid_data),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (clk_prev)
  );

  // The first pilot of a run has no pair, so its earlier pilot reads zero.
  always_ff @(posedge clk_prev) begin
    if (rst) begin
      prev_pilot <= '0;
      prev_code  <= '0;
    end
    else begin
      prev_pilot <= tag_data.first_of_run ? '0 : lane_pilot[LANES-1];
      prev_code  <= lane_code[LANES-1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane == 0) begin : g_first
      assign lane_earlier_pilot[lane] = prev_pilot;
      assign lane_earlier_code[lane]  = prev_code;
    end
    else begin : g_next
      assign lane_earlier_pilot[lane] = lane_pilot[lane-1];
      assign lane_earlier_code[lane]  = lane_code[lane-1];
    end

    rlm_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .load_input      (valid_data),
      .load_partial    (valid_input),
      .load_product    (valid_partial),
      .pilot_in        (lane_pilot_in[lane]),
      .code_in         (bits_data[2*lane +: 2]),
      .pilot           (lane_pilot[lane]),
      .code            (lane_code[lane]),
      .earlier_pilot   (lane_earlier_pilot[lane]),
      .earlier_code    (lane_earlier_code[lane]),
      .power           (lane_power[lane]),
      .corr_re         (lane_corr_re[lane]),
      .corr_im         (lane_corr_im[lane]),
      .corr_re_negated (lane_re_negated[lane]),
      .corr_im_negated (lane_im_negated[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane sums
  // ---------------------------------------------------------------------------
  logic [SUM_W-1:0] power_sum_next;
  logic [SUM_W-1:0] re_sum_next;
  logic [SUM_W-1:0] im_sum_next;
  logic [2:0]       re_negated_count;
  logic [2:0]       im_negated_count;
  logic [SUM_W-1:0] power_sum;
  logic [SUM_W-1:0] re_sum;
  logic [SUM_W-1:0] im_sum;
  logic             clk_sum;

  // A negated term is carried as its one's complement, and the missing ones
  // are added back as a count.
  always_comb begin
    re_negated_count = '0;
    im_negated_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      re_negated_count = re_negated_count + 3'(lane_re_negated[lane]);
      im_negated_count = im_negated_count + 3'(lane_im_negated[lane]);
    end

    power_sum_next = '0;
    re_sum_next    = SUM_W'(re_negated_count);
    im_sum_next    = SUM_W'(im_negated_count);
    for (int lane = 0; lane < LANES; lane++) begin
      power_sum_next = power_sum_next + SUM_W'(lane_power[lane]);
      re_sum_next    = re_sum_next + {{(SUM_W-34){lane_corr_re[lane][33]}}, lane_corr_re[lane]};
      im_sum_next    = im_sum_next + {{(SUM_W-34){lane_corr_im[lane][33]}}, lane_corr_im[lane]};
    end
  end

  rlm_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    if (rst) begin
      power_sum <= '0;
      re_sum    <= '0;
      im_sum    <= '0;
    end
    else begin
      power_sum <= power_sum_next;
      re_sum    <= re_sum_next;
      im_sum    <= im_sum_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Resource accumulators
  // ---------------------------------------------------------------------------
  logic                     clk_total;
  logic [STEP_W:0]          pilots_read;
  logic [STEP_W:0]          pairs_read;

  assign pilots_read = {tag_sum.beats, 1'b0};
  assign pairs_read  = pilots_read - (STEP_W+1)'(tag_sum.first_of_run);

  rlm_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (valid_sum),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (clk_total)
  );

  always_ff @(posedge clk_total) begin
    if (rst) begin
      res_power   <= '0;
      res_corr_re <= '0;
      res_corr_im <= '0;
      res_pilots  <= '0;
      res_pairs   <= '0;
    end
    else if (tag_sum.first_of_resource) begin
      res_power   <= ACC_W'(power_sum);
      res_corr_re <= {{(ACC_W-SUM_W){re_sum[SUM_W-1]}}, re_sum};
      res_corr_im <= {{(ACC_W-SUM_W){im_sum[SUM_W-1]}}, im_sum};
      res_pilots  <= PILOT_COUNT_W'(pilots_read);
      res_pairs   <= PILOT_COUNT_W'(pairs_read);
    end
    else begin
      res_power   <= res_power + ACC_W'(power_sum);
      res_corr_re <= res_corr_re + {{(ACC_W-SUM_W){re_sum[SUM_W-1]}}, re_sum};
      res_corr_im <= res_corr_im + {{(ACC_W-SUM_W){im_sum[SUM_W-1]}}, im_sum};
      res_pilots  <= res_pilots + PILOT_COUNT_W'(pilots_read);
      res_pairs   <= res_pairs + PILOT_COUNT_W'(pairs_read);
    end
  end

  assign res_valid    = valid_total && total_last_of_resource && !drop_total;
  assign res_group    = total_group;
  assign res_resource = total_resource;
  assign res_last     = total_last_of_grid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_grant_when_idle : assert property (@(posedge clk) disable iff (rst) grant_valid |-> (runs_left == '0))
    else $error("grant while runs of a grid are still to be fetched");

endmodule
