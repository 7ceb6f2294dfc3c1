// -----------------------------------------------------------------------------
// rlm_mapper_sweep_tb.sv : mapper SINR against the exact definition
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module rlm_mapper_sweep_tb;

  import rlm_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam real SPAN_LOW      = -20.0;
  localparam real SPAN_HIGH     = 11.0;
  localparam real LIMIT_INSIDE  = 0.1;
  localparam real LIMIT_OUTSIDE = 0.5;
  localparam real FLOOR_DB      = -30.0;
  localparam real CEILING_DB    = 30.0;

  // Pipeline stage that holds the Q8.8 SINR
  localparam int SINR_STAGE     = 7;

  // ---------------------------------------------------------------------------
  // Clock and unit
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                          res_valid = 1'b0;
  logic [2:0]                    res_resource = '0;
  logic [ACC_W-1:0]              res_power = '0;
  logic signed [ACC_W-1:0]       res_corr_re = '0;
  logic signed [ACC_W-1:0]       res_corr_im = '0;
  logic [PILOT_COUNT_W-1:0]      res_pilots = '0;
  logic [PILOT_COUNT_W-1:0]      res_pairs = '0;
  logic [1:0]                    decision_valid;
  logic [1:0]                    decision_oos;
  logic [1:0]                    decision_is;
  logic [1:0]                    report_valid;
  logic [63:0]                   report_data;

  rlm_mapper dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .res_valid      (res_valid),
    .res_group      (1'b0),
    .res_resource   (res_resource),
    .res_last       (1'b0),
    .res_power      (res_power),
    .res_corr_re    (res_corr_re),
    .res_corr_im    (res_corr_im),
    .res_pilots     (res_pilots),
    .res_pairs      (res_pairs),
    .clear_group    (2'b00),
    .res_cfg1       ('0),
    .res_cfg2       ('0),
    .filter_k1      (3'd0),
    .filter_k2      (3'd0),
    .qout           (QOUT_DEFAULT),
    .qin            (QIN_DEFAULT),
    .bler_table     (BLER_DEFAULT),
    .decision_valid (decision_valid),
    .decision_oos   (decision_oos),
    .decision_is    (decision_is),
    .report_valid   (report_valid),
    .report_data    (report_data)
  );

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // A private xorshift generator keeps the sweep the same on every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real uniform_range(real low, real high);
    return low + (high - low) * uniform();
  endfunction

  function automatic int integer_range(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  function automatic real log_uniform(real low, real high);
    return low * $pow(high / low, uniform());
  endfunction

  function automatic void gaussian(real power, output real re, output real im);
    real radius;
    real angle;
    radius = $sqrt(-power * $ln(uniform()));
    angle  = 2.0 * 3.141592653589793 * uniform();
    re     = radius * $cos(angle);
    im     = radius * $sin(angle);
  endfunction

  function automatic longint nearest(real value);
    return longint'($rtoi(value + (value < 0.0 ? -0.5 : 0.5)));
  endfunction

  function automatic longint saturate16(real value);
    longint rounded;
    rounded = nearest(value);
    if (rounded > 32767) return 32767;
    if (rounded < -32768) return -32768;
    return rounded;
  endfunction

  // ---------------------------------------------------------------------------
  // Exact SINR
  // ---------------------------------------------------------------------------
  typedef struct {
    longint power;
    longint corr_re;
    longint corr_im;
    int     pilots;
    int     pairs;
  } result_t;

  function automatic real exact_sinr(result_t result);
    real total;
    real corr_square;
    real signal_square;
    real signal;
    real noise;
    real value;

    if (result.power == 0 || result.pilots == 0 || result.pairs < 2) return FLOOR_DB;

    total         = real'(result.power) / real'(result.pilots);
    corr_square   = real'(result.corr_re) * real'(result.corr_re)
                  + real'(result.corr_im) * real'(result.corr_im);
    signal_square = (corr_square / (4.0 * real'(result.pairs)) - total * total)
                  / real'(result.pairs - 1);
    if (signal_square <= 0.0) return FLOOR_DB;

    signal = $sqrt(signal_square);
    noise  = total - signal;
    if (noise <= 0.0) return CEILING_DB;

    value = 10.0 * $log10(signal / noise);
    if (value > CEILING_DB) return CEILING_DB;
    if (value < FLOOR_DB) return FLOOR_DB;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Inputs from pilots
  // ---------------------------------------------------------------------------
  // Received pilot y = h u + w with QPSK symbol u = +-1 +-j, so that the
  // de-scrambled pilot z = y conj(u) and its pairs follow the estimator's sums.
  // The channel phase turns by phase_step from pilot to pilot, as a timing
  // offset does, and starts afresh in every run.
  function automatic result_t pilot_result(real signal_power, real noise_power,
                                           real phase_step, int runs, int max_beats);
    result_t result;
    real     amplitude;
    real     phase;
    real     noise_re;
    real     noise_im;
    real     channel_re;
    real     channel_im;
    longint  code_re;
    longint  code_im;
    longint  pilot_re;
    longint  pilot_im;
    longint  z_re;
    longint  z_im;
    longint  earlier_re;
    longint  earlier_im;
    int      pilots;

    result    = '{default: 0};
    amplitude = $sqrt(signal_power / 2.0);
    for (int run = 0; run < runs && result.pilots < BEATS * 2 - 2; run++) begin
      pilots = 2 * integer_range(1, max_beats);
      if (result.pilots + pilots > BEATS * 2) pilots = BEATS * 2 - result.pilots;
      phase = uniform_range(0.0, 2.0 * 3.141592653589793);
      for (int pilot = 0; pilot < pilots; pilot++) begin
        code_re    = (next_random() & 1) ? 1 : -1;
        code_im    = (next_random() & 1) ? 1 : -1;
        channel_re = amplitude * $cos(phase + phase_step * pilot);
        channel_im = amplitude * $sin(phase + phase_step * pilot);
        gaussian(noise_power, noise_re, noise_im);
        pilot_re   = saturate16(channel_re * code_re - channel_im * code_im + noise_re);
        pilot_im   = saturate16(channel_re * code_im + channel_im * code_re + noise_im);
        z_re       = pilot_re * code_re + pilot_im * code_im;
        z_im       = pilot_im * code_re - pilot_re * code_im;

        result.power += pilot_re * pilot_re + pilot_im * pilot_im;
        if (pilot > 0) begin
          result.corr_re += earlier_re * z_re + earlier_im * z_im;
          result.corr_im += earlier_im * z_re - earlier_re * z_im;
          result.pairs++;
        end
        earlier_re = z_re;
        earlier_im = z_im;
      end
      result.pilots += pilots;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Inputs for a chosen SINR
  // ---------------------------------------------------------------------------
  // The correlation is set from the definition solved for |C|, at a random
  // angle. Rounding moves the SINR slightly, and the exact value is taken from
  // the integers in any case.
  function automatic result_t target_result(int pilots, int pairs, real sinr_db, real level);
    result_t result;
    real     total;
    real     ratio;
    real     signal;
    real     magnitude;
    real     angle;

    result.pilots = pilots;
    result.pairs  = pairs;
    result.power  = nearest(real'(pilots) * level);
    if (result.power < 1) result.power = 1;

    total     = real'(result.power) / real'(pilots);
    ratio     = $pow(10.0, sinr_db / 10.0);
    signal    = total * ratio / (1.0 + ratio);
    magnitude = $sqrt(4.0 * real'(pairs) * (real'(pairs - 1) * signal * signal + total * total));
    angle     = uniform_range(0.0, 2.0 * 3.141592653589793);

    result.corr_re = nearest(magnitude * $cos(angle));
    result.corr_im = nearest(magnitude * $sin(angle));
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  result_t sent[$];
  real     expected[$];
  int      results_inside;
  int      results_outside;
  real     worst_inside;
  real     worst_outside;
  result_t worst_inside_result;
  result_t worst_outside_result;
  real     worst_inside_exact;
  real     worst_outside_exact;
  real     worst_inside_unit;
  real     worst_outside_unit;

  always @(posedge clk) begin
    result_t result;
    real     exact;
    real     unit;
    real     error;

    if (!rst && dut.stage_valid[SINR_STAGE]) begin
      if (expected.size() == 0) begin
        $error("result without an input");
      end else begin
        result = sent.pop_front();
        exact  = expected.pop_front();
        unit   = real'(dut.sinr) / 256.0;
        error  = (unit > exact) ? unit - exact : exact - unit;
        if (exact >= SPAN_LOW && exact <= SPAN_HIGH) begin
          results_inside++;
          if (error > worst_inside) begin
            worst_inside         = error;
            worst_inside_result  = result;
            worst_inside_exact   = exact;
            worst_inside_unit    = unit;
          end
        end else begin
          results_outside++;
          if (error > worst_outside) begin
            worst_outside        = error;
            worst_outside_result = result;
            worst_outside_exact  = exact;
            worst_outside_unit   = unit;
          end
        end
      end
    end
  end

  task automatic send(result_t result);
    @(posedge clk);
    res_valid    <= 1'b1;
    res_resource <= res_resource + 3'd1;
    res_power    <= ACC_W'(result.power);
    res_corr_re  <= ACC_W'(result.corr_re);
    res_corr_im  <= ACC_W'(result.corr_im);
    res_pilots   <= PILOT_COUNT_W'(result.pilots);
    res_pairs    <= PILOT_COUNT_W'(result.pairs);
    sent.push_back(result);
    expected.push_back(exact_sinr(result));
  endtask

  function automatic string describe(result_t result, real exact, real unit);
    return $sformatf("n %0d m %0d P %0d C (%0d, %0d) exact %.3f dB unit %.3f dB",
                     result.pilots, result.pairs, result.power, result.corr_re,
                     result.corr_im, exact, unit);
  endfunction

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------
  initial begin
    int      pilots;
    int      pairs;
    int      runs;
    int      sent_count;
    real     total;
    real     ratio;
    real     sinr_db;
    result_t result;
    bit      failed;

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Noise only
    repeat (50000) begin
      total = log_uniform(16.0, 2.0e8);
      send(pilot_result(0.0, total, 0.0, integer_range(1, 24), integer_range(1, 64)));
    end

    // Signals with a timing offset
    repeat (200000) begin
      total   = log_uniform(16.0, 2.0e8);
      ratio   = $pow(10.0, uniform_range(-35.0, 35.0) / 10.0);
      send(pilot_result(total * ratio / (1.0 + ratio), total / (1.0 + ratio),
                        uniform_range(-0.5, 0.5), integer_range(1, 24), integer_range(1, 64)));
    end

    // Few pairs near the floor and the ceiling
    repeat (600000) begin
      pairs   = integer_range(2, 8);
      runs    = integer_range(1, pairs);
      sinr_db = (next_random() & 1) ? uniform_range(-36.0, -22.0) : uniform_range(20.0, 36.0);
      total   = log_uniform(1.0, 2.0e9);
      send(target_result(pairs + runs, pairs, sinr_db, total));
    end

    // Counts chosen independently
    repeat (1300000) begin
      pilots  = integer_range(2, 1024);
      pairs   = integer_range(2, 1024);
      sinr_db = uniform_range(-36.0, 36.0);
      total   = log_uniform(1.0, 2.0e9);
      send(target_result(pilots, pairs, sinr_db, total));
    end

    // Random
    repeat (200000) begin
      result.pilots  = integer_range(0, 1024);
      result.pairs   = integer_range(0, 1024);
      result.power   = longint'(next_random() >> (64 - integer_range(0, 42)));
      result.corr_re = longint'(next_random() >> (64 - integer_range(0, 42)));
      result.corr_im = longint'(next_random() >> (64 - integer_range(0, 42)));
      if (next_random() & 1) result.corr_re = -result.corr_re;
      if (next_random() & 1) result.corr_im = -result.corr_im;
      send(result);
    end

    @(posedge clk);
    res_valid <= 1'b0;
    repeat (SINR_STAGE + 4) @(posedge clk);

    // Report
    sent_count = results_inside + results_outside;
    $display("FIGURE sinr_inside %.4f dB limit %.2f dB results %0d", worst_inside, LIMIT_INSIDE,
             results_inside);
    $display("FIGURE sinr_outside %.4f dB limit %.2f dB results %0d", worst_outside, LIMIT_OUTSIDE,
             results_outside);
    $display("worst inside:  %s", describe(worst_inside_result, worst_inside_exact, worst_inside_unit));
    $display("worst outside: %s", describe(worst_outside_result, worst_outside_exact, worst_outside_unit));

    failed = 1'b0;
    if (expected.size() != 0 || sent_count == 0) begin
      $display("UNIT FAIL %0d results compared, %0d still expected", sent_count, expected.size());
      failed = 1'b1;
    end
    if (worst_inside > LIMIT_INSIDE) begin
      $display("UNIT FAIL error %.4f dB inside [-20, +11] dB exceeds %.2f dB", worst_inside, LIMIT_INSIDE);
      failed = 1'b1;
    end
    if (worst_outside > LIMIT_OUTSIDE) begin
      $display("UNIT FAIL error %.4f dB outside [-20, +11] dB exceeds %.2f dB", worst_outside, LIMIT_OUTSIDE);
      failed = 1'b1;
    end
    if (failed) begin
      $error("mapper SINR outside its limits");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
