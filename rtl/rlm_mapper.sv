// -----------------------------------------------------------------------------
// rlm_mapper.sv : SINR in dB, layer-1 filter and group decision
// -----------------------------------------------------------------------------
module rlm_mapper
  import rlm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             res_valid,
  input  logic                             res_group,
  input  logic [2:0]                       res_resource,
  input  logic                             res_last,
  input  logic [ACC_W-1:0]                 res_power,
  input  logic signed [ACC_W-1:0]          res_corr_re,
  input  logic signed [ACC_W-1:0]          res_corr_im,
  input  logic [PILOT_COUNT_W-1:0]         res_pilots,
  input  logic [PILOT_COUNT_W-1:0]         res_pairs,

  input  logic [1:0]                       clear_group,
  /* verilator lint_off UNUSEDSIGNAL */
  input  res_cfg_t [RESOURCES-1:0]         res_cfg1,
  input  res_cfg_t [RESOURCES-1:0]         res_cfg2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                       filter_k1,
  input  logic [2:0]                       filter_k2,
  input  logic [BLER_W-1:0]                qout,
  input  logic [BLER_W-1:0]                qin,
  input  logic [BLER_POINTS*BLER_W-1:0]    bler_table,

  output logic [1:0]                       decision_valid,
  output logic [1:0]                       decision_oos,
  output logic [1:0]                       decision_is,
  output logic [1:0]                       report_valid,
  output logic [63:0]                      report_data
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int COUNT_W    = ACC_W + PILOT_COUNT_W;   // count times a sum
  localparam int MANT_W     = 26;                      // product operand
  localparam int HALF_W     = MANT_W / 2;
  localparam int TOTAL_W    = 18;                      // operand of the total square
  localparam int TERM_W     = 64;
  localparam int DB_W       = 26;                      // Q.16 dB sums
  localparam int STAGES     = 10;                      // control stages before the outputs

  // Half of 10 log10(2) in Q.16
  localparam logic signed [DB_W-1:0] HALF_DB_PER_OCTAVE = 26'sd98642;

  // SINR limits in Q8.8
  localparam logic signed [SINR_W-1:0] SINR_FLOOR   = -16'sd7680;
  localparam logic signed [SINR_W-1:0] SINR_CEILING = 16'sd7680;

  // Ends of the BLER table in Q8.8
  localparam logic signed [SINR_W-1:0] BLER_LOW_END  = -16'sd5120;
  localparam logic signed [SINR_W-1:0] BLER_HIGH_END = 16'sd2816;

  // ---------------------------------------------------------------------------
  // Result control along the pipeline
  // ---------------------------------------------------------------------------
  // A result of a group whose front end is in reset is dropped in every stage.
  logic [STAGES:1]      stage_valid;
  logic [STAGES:1]      stage_group;
  logic [STAGES:1][2:0] stage_resource;
  logic [STAGES:1]      stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid    <= '0;
      stage_group    <= '0;
      stage_resource <= '0;
      stage_last     <= '0;
    end else begin
      stage_valid[1]    <= res_valid & ~clear_group[res_group];
      stage_group[1]    <= res_group;
      stage_resource[1] <= res_resource;
      stage_last[1]     <= res_last;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage]    <= stage_valid[stage-1] & ~clear_group[stage_group[stage-1]];
        stage_group[stage]    <= stage_group[stage-1];
        stage_resource[stage] <= stage_resource[stage-1];
        stage_last[stage]     <= stage_last[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: counts times sums
  // ---------------------------------------------------------------------------
  // The correlation magnitude is taken as n * (~C) + n for a negative C, which
  // keeps the negation inside the multiplier tree.
  logic                 corr_re_negative;
  logic                 corr_im_negative;
  logic [COUNT_W-1:0]   corr_re_count_next;
  logic [COUNT_W-1:0]   corr_im_count_next;
  logic [COUNT_W-1:0]   power_pairs_next;
  logic                 degenerate_next;

  logic [COUNT_W-1:0]   corr_re_count;
  logic [COUNT_W-1:0]   corr_im_count;
  logic [COUNT_W-1:0]   power_pairs;
  logic [ACC_W-1:0]     power_s1;
  logic                 degenerate_s1;

  assign corr_re_negative = res_corr_re[ACC_W-1];
  assign corr_im_negative = res_corr_im[ACC_W-1];

  assign corr_re_count_next = COUNT_W'(res_pilots)
                            * COUNT_W'(res_corr_re ^ {ACC_W{corr_re_negative}})
                            + COUNT_W'(corr_re_negative ? res_pilots : '0);
  assign corr_im_count_next = COUNT_W'(res_pilots)
                            * COUNT_W'(res_corr_im ^ {ACC_W{corr_im_negative}})
                            + COUNT_W'(corr_im_negative ? res_pilots : '0);
  assign power_pairs_next   = COUNT_W'(res_pairs) * COUNT_W'(res_power);

  assign degenerate_next = (res_power == '0) | (res_pilots == '0) | (res_pairs < PILOT_COUNT_W'(2));

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_re_count <= '0;
      corr_im_count <= '0;
      power_pairs   <= '0;
      power_s1      <= '0;
      degenerate_s1 <= 1'b0;
    end else begin
      corr_re_count <= corr_re_count_next;
      corr_im_count <= corr_im_count_next;
      power_pairs   <= power_pairs_next;
      power_s1      <= res_power;
      degenerate_s1 <= degenerate_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: common normalization
  // ---------------------------------------------------------------------------
  // One shift for all four values, so that the products below share one scale
  // and the scale drops out of the SINR.
  logic [COUNT_W-1:0]   norm_source;
  logic [5:0]           norm_shift;
  logic [MANT_W-1:0]    corr_re_window;
  logic [MANT_W-1:0]    corr_im_window;
  logic [MANT_W-1:0]    power_pairs_window;
  logic [MANT_W-1:0]    power_window;

  logic [MANT_W-1:0]    corr_re_mant;
  logic [MANT_W-1:0]    corr_im_mant;
  logic [MANT_W-1:0]    power_pairs_mant;
  logic [MANT_W-1:0]    power_mant;
  logic                 degenerate_s2;

  assign norm_source = corr_re_count | corr_im_count | power_pairs;

  always_comb begin
    norm_shift = '0;
    for (int bit_index = 0; bit_index < COUNT_W; bit_index++) begin
      if (norm_source[bit_index]) begin
        norm_shift = 6'(COUNT_W - 1 - bit_index);
      end
    end
  end

  assign corr_re_window     = MANT_W'((corr_re_count << norm_shift) >> (COUNT_W - MANT_W));
  assign corr_im_window     = MANT_W'((corr_im_count << norm_shift) >> (COUNT_W - MANT_W));
  assign power_pairs_window = MANT_W'((power_pairs << norm_shift) >> (COUNT_W - MANT_W));
  assign power_window       = MANT_W'((COUNT_W'(power_s1) << norm_shift) >> (COUNT_W - MANT_W));

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_re_mant     <= '0;
      corr_im_mant     <= '0;
      power_pairs_mant <= '0;
      power_mant       <= '0;
      degenerate_s2    <= 1'b0;
    end else begin
      corr_re_mant     <= corr_re_window;
      corr_im_mant     <= corr_im_window;
      power_pairs_mant <= power_pairs_window;
      power_mant       <= power_window;
      degenerate_s2    <= degenerate_s1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: partial products
  // ---------------------------------------------------------------------------
  // The total square needs far less precision than the cancelling terms and
  // takes only the upper TOTAL_W bits of its operand.
  logic [MANT_W-1:0]         re_high_square;
  logic [MANT_W-1:0]         re_cross;
  logic [MANT_W-1:0]         re_low_square;
  logic [MANT_W-1:0]         im_high_square;
  logic [MANT_W-1:0]         im_cross;
  logic [MANT_W-1:0]         im_low_square;
  logic [MANT_W+HALF_W-1:0]  product_high;
  logic [MANT_W+HALF_W-1:0]  product_low;
  logic [TOTAL_W*3/2-1:0]    total_high;
  logic [TOTAL_W*3/2-1:0]    total_low;
  logic                      degenerate_s3;

  logic [TOTAL_W-1:0]        total_operand;

  assign total_operand = power_pairs_mant[MANT_W-1 -: TOTAL_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      re_high_square <= '0;
      re_cross       <= '0;
      re_low_square  <= '0;
      im_high_square <= '0;
      im_cross       <= '0;
      im_low_square  <= '0;
      product_high   <= '0;
      product_low    <= '0;
      total_high     <= '0;
      total_low      <= '0;
      degenerate_s3  <= 1'b0;
    end else begin
      re_high_square <= corr_re_mant[MANT_W-1:HALF_W] * corr_re_mant[MANT_W-1:HALF_W];
      re_cross       <= corr_re_mant[MANT_W-1:HALF_W] * corr_re_mant[HALF_W-1:0];
      re_low_square  <= corr_re_mant[HALF_W-1:0] * corr_re_mant[HALF_W-1:0];
      im_high_square <= corr_im_mant[MANT_W-1:HALF_W] * corr_im_mant[MANT_W-1:HALF_W];
      im_cross       <= corr_im_mant[MANT_W-1:HALF_W] * corr_im_mant[HALF_W-1:0];
      im_low_square  <= corr_im_mant[HALF_W-1:0] * corr_im_mant[HALF_W-1:0];
      product_high   <= power_pairs_mant * power_mant[MANT_W-1:HALF_W];
      product_low    <= power_pairs_mant * power_mant[HALF_W-1:0];
      total_high     <= total_operand * total_operand[TOTAL_W-1:TOTAL_W/2];
      total_low      <= total_operand * total_operand[TOTAL_W/2-1:0];
      degenerate_s3  <= degenerate_s2;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: signal and noise terms
  // ---------------------------------------------------------------------------
  // With X = n |C|, Y = m P and all terms scaled alike:
  //   corr_square  = X^2           = n^2 |C|^2
  //   cross_term   = 4 Y P         = 4 m P^2
  //   total_square = 4 Y^2         = 4 m^2 P^2
  //   signal_term  = corr_square - cross_term      (S^2)
  //   total_term   = total_square - cross_term     (T^2)
  //   noise_term   = total_square - corr_square    (T^2 - S^2)
  // Near the floor the two terms of signal_term agree in up to 20 leading bits
  // (m = 2), and near the ceiling those of noise_term in about 9, so both
  // subtractions run on exact products of the windows. Windows narrower than
  // 26 bits miss 0.5 dB at -30 dB with m = 2.
  logic [TERM_W-1:0]    corr_square;
  logic [TERM_W-1:0]    cross_term;
  logic [TERM_W-1:0]    total_square;
  logic [TERM_W-1:0]    signal_next;
  logic [TERM_W-1:0]    total_next;
  logic [TERM_W-1:0]    noise_next;

  logic signed [TERM_W-1:0] signal_term;
  logic signed [TERM_W-1:0] noise_term;
  logic [TERM_W-1:0]        total_term;
  logic                     degenerate_s4;

  assign corr_square  = (TERM_W'(re_high_square) << (2 * HALF_W))
                      + (TERM_W'(re_cross) << (HALF_W + 1))
                      + TERM_W'(re_low_square)
                      + (TERM_W'(im_high_square) << (2 * HALF_W))
                      + (TERM_W'(im_cross) << (HALF_W + 1))
                      + TERM_W'(im_low_square);
  assign cross_term   = (TERM_W'(product_high) << (HALF_W + 2))
                      + (TERM_W'(product_low) << 2);
  assign total_square = ((TERM_W'(total_high) << (TOTAL_W / 2))
                      + TERM_W'(total_low)) << (2 * (MANT_W - TOTAL_W) + 2);

  assign signal_next = corr_square - cross_term;
  assign total_next  = total_square - cross_term;
  assign noise_next  = total_square - corr_square;

  always_ff @(posedge clk) begin
    if (rst) begin
      signal_term   <= '0;
      noise_term    <= '0;
      total_term    <= '0;
      degenerate_s4 <= 1'b0;
    end else begin
      signal_term   <= signal_next;
      noise_term    <= noise_next;
      total_term    <= total_next;
      degenerate_s4 <= degenerate_s3;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: exponents and mantissas
  // ---------------------------------------------------------------------------
  localparam int LOG_W  = TERM_W - 1;
  localparam int FRAC_W = 7;

  logic [5:0]           signal_zeros;
  logic [5:0]           noise_zeros;
  logic [5:0]           total_zeros;
  logic [FRAC_W-1:0]    signal_window;
  logic [FRAC_W-1:0]    noise_window;
  logic [FRAC_W-1:0]    total_window;

  logic [FRAC_W-1:0]    signal_fraction;
  logic [FRAC_W-1:0]    noise_fraction;
  logic [FRAC_W-1:0]    total_fraction;
  logic signed [7:0]    base_octaves;
  logic signed [7:0]    gap_octaves;
  logic                 floor_s5;
  logic                 ceiling_s5;

  always_comb begin
    signal_zeros = '0;
    noise_zeros  = '0;
    total_zeros  = '0;
    for (int bit_index = 0; bit_index < LOG_W; bit_index++) begin
      if (signal_term[bit_index]) begin
        signal_zeros = 6'(LOG_W - 1 - bit_index);
      end
      if (noise_term[bit_index]) begin
        noise_zeros = 6'(LOG_W - 1 - bit_index);
      end
      if (total_term[bit_index]) begin
        total_zeros = 6'(LOG_W - 1 - bit_index);
      end
    end
  end

  // The bits below the leading one
  assign signal_window = FRAC_W'((signal_term[LOG_W-1:0] << signal_zeros) >> (LOG_W - 1 - FRAC_W));
  assign noise_window  = FRAC_W'((noise_term[LOG_W-1:0] << noise_zeros) >> (LOG_W - 1 - FRAC_W));
  assign total_window  = FRAC_W'((total_term[LOG_W-1:0] << total_zeros) >> (LOG_W - 1 - FRAC_W));

  always_ff @(posedge clk) begin
    if (rst) begin
      signal_fraction <= '0;
      noise_fraction  <= '0;
      total_fraction  <= '0;
      base_octaves    <= '0;
      gap_octaves     <= '0;
      floor_s5        <= 1'b0;
      ceiling_s5      <= 1'b0;
    end else begin
      signal_fraction <= signal_window;
      noise_fraction  <= noise_window;
      total_fraction  <= total_window;
      base_octaves    <= 8'(2 * noise_zeros) - 8'(signal_zeros) - 8'(total_zeros);
      gap_octaves     <= 8'(signal_zeros) - 8'(total_zeros);
      floor_s5        <= degenerate_s4 | (signal_term <= 0);
      ceiling_s5      <= noise_term <= 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: logarithms
  // ---------------------------------------------------------------------------
  // SINR = (sqrt(signal * total) + signal) / noise, taken in dB as
  //   base = (dB(signal) + dB(total)) / 2 - dB(noise)
  //   gap  = (dB(total) - dB(signal)) / 2,  SINR = base + dB(1 + 10^(-gap/10))
  logic [11:0]              signal_db;
  logic [11:0]              noise_db;
  logic [11:0]              total_db;
  logic signed [DB_W-1:0]   base_next;
  logic signed [DB_W-1:0]   gap_next;

  logic signed [DB_W-1:0]   base_db;
  logic signed [DB_W-1:0]   gap_db;
  logic                     floor_s6;
  logic                     ceiling_s6;

  logic signed [DB_W-1:0]   signal_level;
  logic signed [DB_W-1:0]   noise_level;
  logic signed [DB_W-1:0]   total_level;

  rlm_db_table u_signal_table (
    .mantissa (signal_fraction),
    .decibel  (signal_db)
  );

  rlm_db_table u_noise_table (
    .mantissa (noise_fraction),
    .decibel  (noise_db)
  );

  rlm_db_table u_total_table (
    .mantissa (total_fraction),
    .decibel  (total_db)
  );

  assign signal_level = signed'(DB_W'(signal_db));
  assign noise_level  = signed'(DB_W'(noise_db));
  assign total_level  = signed'(DB_W'(total_db));

  // The 128 rounds the final Q8.8 result to nearest.
  assign base_next = HALF_DB_PER_OCTAVE * DB_W'(base_octaves)
                   + (signal_level <<< 5) + (total_level <<< 5) - (noise_level <<< 6)
                   + DB_W'(128);
  assign gap_next  = HALF_DB_PER_OCTAVE * DB_W'(gap_octaves)
                   + (total_level <<< 5) - (signal_level <<< 5);

  always_ff @(posedge clk) begin
    if (rst) begin
      base_db    <= '0;
      gap_db     <= '0;
      floor_s6   <= 1'b0;
      ceiling_s6 <= 1'b0;
    end else begin
      base_db    <= base_next;
      gap_db     <= gap_next;
      floor_s6   <= floor_s5;
      ceiling_s6 <= ceiling_s5;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 7: SINR in Q8.8
  // ---------------------------------------------------------------------------
  logic [8:0]               gap_index;
  logic [11:0]              correction_db;
  logic signed [DB_W-1:0]   sinr_sum;
  logic signed [DB_W-9:0]   sinr_rounded;
  logic signed [SINR_W-1:0] sinr_next;
  logic                     floor_next;

  logic signed [SINR_W-1:0] sinr;
  logic                     floor_s7;

  // Table rows step 1/32 dB below 8 dB and 1/4 dB below 64 dB
  always_comb begin
    if (gap_db < 0) begin
      gap_index = '0;
    end else if (gap_db < DB_W'(8 << 16)) begin
      gap_index = {1'b0, gap_db[18:11]};
    end else if (gap_db < DB_W'(64 << 16)) begin
      gap_index = {1'b1, gap_db[21:14]};
    end else begin
      gap_index = '1;
    end
  end

  rlm_db_sum_table u_sum_table (
    .gap_index  (gap_index),
    .correction (correction_db)
  );

  assign sinr_sum     = base_db + (signed'(DB_W'(correction_db)) <<< 6);
  assign sinr_rounded = (DB_W-8)'(sinr_sum >>> 8);

  always_comb begin
    floor_next = 1'b0;
    if (floor_s6) begin
      sinr_next  = SINR_FLOOR;
      floor_next = 1'b1;
    end else if (ceiling_s6) begin
      sinr_next = SINR_CEILING;
    end else if (sinr_rounded < (DB_W-8)'(SINR_FLOOR)) begin
      sinr_next = SINR_FLOOR;
    end else if (sinr_rounded > (DB_W-8)'(SINR_CEILING)) begin
      sinr_next = SINR_CEILING;
    end else begin
      sinr_next = SINR_W'(sinr_rounded);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sinr     <= '0;
      floor_s7 <= 1'b0;
    end else begin
      sinr     <= sinr_next;
      floor_s7 <= floor_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8: layer-1 filter
  // ---------------------------------------------------------------------------
  logic [GROUPS*RESOURCES-1:0]              enable_now;
  logic [GROUPS*RESOURCES-1:0]              enable_seen;
  logic [GROUPS*RESOURCES-1:0]              enable_rise;
  logic [GROUPS*RESOURCES-1:0]              group_clear;

  for (genvar resource = 0; resource < RESOURCES; resource++) begin : g_enable
    assign enable_now[resource]             = res_cfg1[resource].enable;
    assign enable_now[RESOURCES + resource] = res_cfg2[resource].enable;
  end

  assign enable_rise = enable_now & ~enable_seen;
  assign group_clear = {{RESOURCES{clear_group[1]}}, {RESOURCES{clear_group[0]}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= '0;
    end else begin
      enable_seen <= enable_now;
    end
  end

  logic [3:0]                                filter_index;
  logic                                      filter_write;
  logic [2:0]                                filter_shift;
  logic signed [SINR_W-1:0]                  filter_old;
  logic signed [SINR_W:0]                    filter_difference;
  logic signed [SINR_W-1:0]                  filtered_next;
  logic                                      filter_clock;

  logic [GROUPS*RESOURCES-1:0]               filter_valid;
  logic signed [SINR_W-1:0]                  filter_state [GROUPS*RESOURCES];
  logic signed [SINR_W-1:0]                  filtered_s8;
  logic                                      floor_s8;

  assign filter_index      = {stage_group[7], stage_resource[7]};
  assign filter_write      = stage_valid[7] & ~clear_group[stage_group[7]];
  assign filter_shift      = stage_group[7] ? filter_k2 : filter_k1;
  assign filter_old        = filter_state[filter_index];
  assign filter_difference = (SINR_W+1)'(sinr) - (SINR_W+1)'(filter_old);
  assign filtered_next     = filter_valid[filter_index]
                           ? filter_old + SINR_W'(filter_difference >>> filter_shift)
                           : sinr;

  rlm_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_write),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (filter_clock)
  );

  always_ff @(posedge filter_clock) begin
    if (rst) begin
      for (int index = 0; index < GROUPS * RESOURCES; index++) begin
        filter_state[index] <= '0;
      end
    end else if (filter_write) begin
      filter_state[filter_index] <= filtered_next;
    end
  end

  // A front-end reset or a newly set enable makes the next result the first.
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_valid <= '0;
    end else begin
      for (int index = 0; index < GROUPS * RESOURCES; index++) begin
        if (group_clear[index] | enable_rise[index]) begin
          filter_valid[index] <= 1'b0;
        end else if (filter_write && filter_index == 4'(index)) begin
          filter_valid[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filtered_s8 <= '0;
      floor_s8    <= 1'b0;
    end else begin
      filtered_s8 <= filtered_next;
      floor_s8    <= floor_s7;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 9: BLER table points
  // ---------------------------------------------------------------------------
  // T[i] and T[i+1] are one even and one odd point, so each comes from a 16:1
  // select. The copies are rotated by the 20 dB offset, so the integer dB bits
  // index them directly, with one increment for the even point.
  logic [BLER_W-1:0]    bler_points [BLER_POINTS];
  logic [BLER_W-1:0]    even_points [BLER_POINTS/2];
  logic [BLER_W-1:0]    odd_points  [BLER_POINTS/2];
  logic [3:0]           odd_index;
  logic [3:0]           even_index;
  logic [BLER_W-1:0]    even_point;
  logic [BLER_W-1:0]    odd_point;
  logic                 point_odd;

  logic [BLER_W-1:0]    bler_low;
  logic [BLER_W-1:0]    bler_high;
  logic [3:0]           bler_fraction;
  logic signed [SINR_W-1:0] filtered_s9;
  logic                 floor_s9;

  for (genvar point = 0; point < BLER_POINTS; point++) begin : g_points
    assign bler_points[point] = bler_table[point*BLER_W +: BLER_W];
  end

  for (genvar pair = 0; pair < BLER_POINTS / 2; pair++) begin : g_pairs
    assign even_points[pair] = bler_points[2 * ((pair + 10) % (BLER_POINTS / 2))];
    assign odd_points[pair]  = bler_points[2 * ((pair + 10) % (BLER_POINTS / 2)) + 1];
  end

  assign point_odd  = filtered_s8[8];
  assign odd_index  = filtered_s8[12:9];
  assign even_index = filtered_s8[12:9] + 4'(point_odd);
  assign even_point = even_points[even_index];
  assign odd_point  = odd_points[odd_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      bler_low      <= '0;
      bler_high     <= '0;
      bler_fraction <= '0;
      filtered_s9   <= '0;
      floor_s9      <= 1'b0;
    end else begin
      if (filtered_s8 <= BLER_LOW_END) begin
        bler_low  <= bler_points[0];
        bler_high <= bler_points[0];
      end else if (filtered_s8 >= BLER_HIGH_END) begin
        bler_low  <= bler_points[BLER_POINTS-1];
        bler_high <= bler_points[BLER_POINTS-1];
      end else if (point_odd) begin
        bler_low  <= odd_point;
        bler_high <= even_point;
      end else begin
        bler_low  <= even_point;
        bler_high <= odd_point;
      end
      bler_fraction <= filtered_s8[7:4];
      filtered_s9   <= filtered_s8;
      floor_s9      <= floor_s8;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 10: BLER interpolation
  // ---------------------------------------------------------------------------
  // T[i] + (((T[i+1] - T[i]) * f) >>> 4) equals (T[i] (16 - f) + T[i+1] f) >> 4,
  // which needs no signed step.
  logic [BLER_W+3:0]    bler_sum;
  logic [BLER_W-1:0]    bler;
  logic signed [SINR_W-1:0] filtered_s10;
  logic                 floor_s10;

  assign bler_sum = (BLER_W+4)'(bler_low) * (BLER_W+4)'(5'd16 - 5'(bler_fraction))
                  + (BLER_W+4)'(bler_high) * (BLER_W+4)'(bler_fraction);

  always_ff @(posedge clk) begin
    if (rst) begin
      bler         <= '0;
      filtered_s10 <= '0;
      floor_s10    <= 1'b0;
    end else begin
      bler         <= BLER_W'(bler_sum >> 4);
      filtered_s10 <= filtered_s9;
      floor_s10    <= floor_s9;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 11: quality levels, group decision and report
  // ---------------------------------------------------------------------------
  logic                 below_qout;
  logic                 above_qin;
  logic [3:0]           flag_index;
  logic                 flag_write;
  logic [RESOURCES-1:0] group_enable;
  logic [RESOURCES-1:0] member;
  logic [RESOURCES-1:0] member_below;
  logic [RESOURCES-1:0] member_above;
  logic                 group_oos;
  logic                 group_is;

  logic [GROUPS*RESOURCES-1:0] flag_valid;
  logic [GROUPS*RESOURCES-1:0] flag_below;
  logic [GROUPS*RESOURCES-1:0] flag_above;
  logic [GROUPS-1:0][5:0]      occasion_number;

  assign below_qout = bler > qout;
  assign above_qin  = bler < qin;
  assign flag_index = {stage_group[10], stage_resource[10]};
  assign flag_write = stage_valid[10] & ~clear_group[stage_group[10]];

  assign group_enable = stage_group[10] ? enable_now[RESOURCES +: RESOURCES]
                                        : enable_now[0 +: RESOURCES];

  // The result at hand counts with its new flags.
  always_comb begin
    for (int resource = 0; resource < RESOURCES; resource++) begin
      if (3'(resource) == stage_resource[10]) begin
        member[resource]       = group_enable[resource];
        member_below[resource] = below_qout;
        member_above[resource] = above_qin;
      end else begin
        member[resource]       = group_enable[resource]
                               & flag_valid[{stage_group[10], 3'(resource)}];
        member_below[resource] = flag_below[{stage_group[10], 3'(resource)}];
        member_above[resource] = flag_above[{stage_group[10], 3'(resource)}];
      end
    end
  end

  assign group_is  = |(member & member_above);
  assign group_oos = (|member) & (&(~member | member_below)) & ~group_is;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= '0;
      flag_below <= '0;
      flag_above <= '0;
    end else begin
      for (int index = 0; index < GROUPS * RESOURCES; index++) begin
        if (group_clear[index] | enable_rise[index]) begin
          flag_valid[index] <= 1'b0;
        end else if (flag_write && flag_index == 4'(index)) begin
          flag_valid[index] <= 1'b1;
          flag_below[index] <= below_qout;
          flag_above[index] <= above_qin;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occasion_number <= '0;
      decision_valid  <= '0;
      decision_oos    <= '0;
      decision_is     <= '0;
      report_valid    <= '0;
      report_data     <= '0;
    end else begin
      for (int group_index = 0; group_index < GROUPS; group_index++) begin
        decision_valid[group_index] <= 1'b0;
        report_valid[group_index]   <= 1'b0;
        if (flag_write && stage_group[10] == 1'(group_index)) begin
          report_valid[group_index]         <= 1'b1;
          report_data[32*group_index +: 32] <= {IND_REPORT, stage_resource[10], below_qout,
                                                above_qin, floor_s10,
                                                occasion_number[group_index], filtered_s10};
          if (stage_last[10]) begin
            decision_valid[group_index]  <= 1'b1;
            decision_oos[group_index]    <= group_oos;
            decision_is[group_index]     <= group_is;
            occasion_number[group_index] <= occasion_number[group_index] + 6'd1;
          end
        end
      end
    end
  end

endmodule
