// -----------------------------------------------------------------------------
// rlm_model_pkg.sv : reference model of the radio link monitor
// -----------------------------------------------------------------------------
package rlm_model_pkg;

  import rlm_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits and constants
  // ---------------------------------------------------------------------------
  localparam real SINR_FLOOR_DB   = -30.0;
  localparam real SINR_CEILING_DB = 30.0;
  localparam real PI              = 3.141592653589793;
  localparam int  Q88_ONE         = 256;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef struct {
    int resource;
    int slot;
    int symbol;
    int beats;
  } run_t;

  typedef struct {
    bit          enable;
    bit          seq_type;
    int          ssb_index;
    int          id;
    int          m0;
  } resource_cfg_t;

  // Signal power per pilot is amplitude squared, noise power per pilot is noise_power.
  typedef struct {
    real amplitude;
    real phase;
    real phase_step;
    real noise_power;
  } channel_t;

  typedef struct {
    logic [63:0] data;
    logic [2:0]  resource;
    logic [6:0]  slot;
    logic [3:0]  symbol;
    logic        last;
  } beat_t;

  typedef struct {
    bit     present;
    longint power;
    longint corr_re;
    longint corr_im;
    int     pilots;
    int     pairs;
  } accum_t;

  typedef struct {
    real sinr_db;
    real sinr_unclamped_db;
    bit  floor;
  } estimate_t;

  // ---------------------------------------------------------------------------
  // Gold sequence and initial states
  // ---------------------------------------------------------------------------
  function automatic longint unsigned csirs_c_init(int slot, int symbol, int id);
    longint unsigned value;
    value = 64'd1024 * longint'(14 * slot + symbol + 1) * longint'(2 * id + 1) + longint'(id);
    return value % (64'd1 << 31);
  endfunction

  function automatic longint unsigned ssb_c_init(int ssb_index, int id);
    return 64'd2048 * longint'(ssb_index + 1) * longint'(id / 4 + 1)
         + 64'd64 * longint'(ssb_index + 1) + longint'(id % 4);
  endfunction

  // c(0) to c(length - 1)
  function automatic void gold_sequence(input longint unsigned c_init, input int length,
                                        ref bit c[]);
    bit x1[];
    bit x2[];
    int total;

    total = length + 1600;
    x1 = new[total + 31];
    x2 = new[total + 31];
    for (int i = 0; i < 31; i++) begin
      x1[i] = (i == 0);
      x2[i] = c_init[i];
    end
    for (int n = 0; n < total; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    c = new[length];
    for (int n = 0; n < length; n++) begin
      c[n] = x1[n + 1600] ^ x2[n + 1600];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Settings as register words
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] resource_word(resource_cfg_t cfg);
    logic [31:0] word;
    word        = '0;
    word[9:0]   = cfg.id[9:0];
    word[12:10] = cfg.ssb_index[2:0];
    word[13]    = cfg.seq_type;
    word[14]    = cfg.enable;
    word[26:16] = cfg.m0[10:0];
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Gaussian noise
  // ---------------------------------------------------------------------------
  function automatic real uniform_open();
    return (real'($urandom) + 1.0) / 4294967297.0;
  endfunction

  function automatic void complex_gaussian(input real power, output real re, output real im);
    real radius;
    real angle;
    radius = $sqrt(-power * $ln(uniform_open()));
    angle  = 2.0 * PI * uniform_open();
    re     = radius * $cos(angle);
    im     = radius * $sin(angle);
  endfunction

  function automatic int saturate16(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 32767) return 32767;
    if (rounded < -32768) return -32768;
    return rounded;
  endfunction

  // ---------------------------------------------------------------------------
  // One occasion: runs, pilots and beats
  // ---------------------------------------------------------------------------
  class occasion;
    run_t runs[$];
    int   pilot_re[$];
    int   pilot_im[$];
    int   beat_count;

    function void add_run(int resource, int slot, int symbol, int beats);
      run_t run;
      run.resource = resource;
      run.slot     = slot;
      run.symbol   = symbol;
      run.beats    = beats;
      runs.push_back(run);
      beat_count += beats;
    endfunction

    // First sequence index and c_init of every run
    function void run_sequence(input resource_cfg_t cfg[RESOURCES], input int index,
                               output longint unsigned c_init, output int first_m);
      run_t run;
      run = runs[index];
      if (cfg[run.resource].seq_type == SEQ_SSB) begin
        c_init  = ssb_c_init(cfg[run.resource].ssb_index, cfg[run.resource].id);
        first_m = cfg[run.resource].m0;
        for (int r = 0; r < index; r++) begin
          if (runs[r].resource == run.resource) first_m += 2 * runs[r].beats;
        end
      end else begin
        c_init  = csirs_c_init(run.slot, run.symbol, cfg[run.resource].id);
        first_m = cfg[run.resource].m0;
      end
    endfunction

    // Reference symbols of one run, unnormalized QPSK
    function void run_symbols(input resource_cfg_t cfg[RESOURCES], input int index,
                              ref int u_re[], ref int u_im[]);
      longint unsigned c_init;
      int              first_m;
      int              count;
      bit              c[];
      run_sequence(cfg, index, c_init, first_m);
      count = 2 * runs[index].beats;
      gold_sequence(c_init, 2 * (first_m + count), c);
      u_re = new[count];
      u_im = new[count];
      for (int j = 0; j < count; j++) begin
        u_re[j] = 1 - 2 * int'(c[2 * (first_m + j)]);
        u_im[j] = 1 - 2 * int'(c[2 * (first_m + j) + 1]);
      end
    endfunction

    // y = h u + n, with h rotating by phase_step per pilot (timing offset)
    function void generate_pilots(input resource_cfg_t cfg[RESOURCES],
                                  input channel_t channel[RESOURCES]);
      int  u_re[];
      int  u_im[];
      real gain;
      real angle;
      real h_re;
      real h_im;
      real n_re;
      real n_im;
      pilot_re.delete();
      pilot_im.delete();
      for (int r = 0; r < runs.size(); r++) begin
        channel_t ch;
        ch = channel[runs[r].resource];
        run_symbols(cfg, r, u_re, u_im);
        gain = ch.amplitude / $sqrt(2.0);
        for (int j = 0; j < 2 * runs[r].beats; j++) begin
          angle = ch.phase + ch.phase_step * j;
          h_re  = gain * $cos(angle);
          h_im  = gain * $sin(angle);
          n_re  = 0.0;
          n_im  = 0.0;
          if (ch.noise_power > 0.0) complex_gaussian(ch.noise_power, n_re, n_im);
          pilot_re.push_back(saturate16(h_re * u_re[j] - h_im * u_im[j] + n_re));
          pilot_im.push_back(saturate16(h_re * u_im[j] + h_im * u_re[j] + n_im));
        end
      end
    endfunction

    function void build_beats(ref beat_t beats[$]);
      int pilot;
      beats.delete();
      pilot = 0;
      foreach (runs[r]) begin
        for (int b = 0; b < runs[r].beats; b++) begin
          beat_t beat;
          beat.data     = {16'(pilot_im[pilot + 1]), 16'(pilot_re[pilot + 1]),
                           16'(pilot_im[pilot]), 16'(pilot_re[pilot])};
          beat.resource = 3'(runs[r].resource);
          beat.slot     = 7'(runs[r].slot);
          beat.symbol   = 4'(runs[r].symbol);
          beat.last     = 1'b0;
          beats.push_back(beat);
          pilot += 2;
        end
      end
      if (beats.size() > 0) beats[beats.size() - 1].last = 1'b1;
    endfunction

    // Accumulators, exact integers
    function void accumulate(input resource_cfg_t cfg[RESOURCES], ref accum_t acc[RESOURCES]);
      int     u_re[];
      int     u_im[];
      int     pilot;
      longint z_re;
      longint z_im;
      longint prev_re;
      longint prev_im;
      foreach (acc[r]) acc[r] = '{default: 0};
      pilot = 0;
      for (int r = 0; r < runs.size(); r++) begin
        int resource;
        resource = runs[r].resource;
        run_symbols(cfg, r, u_re, u_im);
        acc[resource].present = 1'b1;
        for (int j = 0; j < 2 * runs[r].beats; j++) begin
          longint y_re;
          longint y_im;
          y_re = pilot_re[pilot + j];
          y_im = pilot_im[pilot + j];
          acc[resource].power += y_re * y_re + y_im * y_im;
          z_re = y_re * u_re[j] + y_im * u_im[j];
          z_im = y_im * u_re[j] - y_re * u_im[j];
          if (j > 0) begin
            acc[resource].corr_re += prev_re * z_re + prev_im * z_im;
            acc[resource].corr_im += prev_im * z_re - prev_re * z_im;
            acc[resource].pairs   += 1;
          end
          acc[resource].pilots += 1;
          prev_re = z_re;
          prev_im = z_im;
        end
        pilot += 2 * runs[r].beats;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Per-resource estimate in real arithmetic
  // ---------------------------------------------------------------------------
  function automatic estimate_t estimate(accum_t acc);
    estimate_t result;
    real total;
    real corr_sq;
    real signal_sq;
    real signal;
    real noise;
    real value;

    result.floor             = 1'b0;
    result.sinr_db           = SINR_FLOOR_DB;
    result.sinr_unclamped_db = -1000.0;
    if (acc.power == 0 || acc.pairs < 2) begin
      result.floor = 1'b1;
      return result;
    end
    // Unbiased in both limits: noise alone gives 0 and a clean signal T^2.
    total     = real'(acc.power) / real'(acc.pilots);
    corr_sq   = real'(acc.corr_re) * real'(acc.corr_re) + real'(acc.corr_im) * real'(acc.corr_im);
    signal_sq = (corr_sq / (4.0 * real'(acc.pairs)) - total * total)
              / real'(acc.pairs - 1);
    if (signal_sq <= 0.0) begin
      result.floor = 1'b1;
      return result;
    end
    signal = $sqrt(signal_sq);
    noise  = total - signal;
    if (noise <= 0.0) begin
      result.sinr_db           = SINR_CEILING_DB;
      result.sinr_unclamped_db = 1000.0;
      return result;
    end
    value                    = 10.0 * $log10(signal / noise);
    result.sinr_unclamped_db = value;
    if (value > SINR_CEILING_DB) value = SINR_CEILING_DB;
    if (value < SINR_FLOOR_DB) value = SINR_FLOOR_DB;
    result.sinr_db = value;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-resource estimate by the fixed-point method, bit for bit
  // ---------------------------------------------------------------------------
  localparam int        COUNT_BITS         = 59;
  localparam int        WINDOW_BITS        = 26;
  localparam int        TOTAL_BITS         = 18;
  localparam longint    HALF_DB_PER_OCTAVE = 98642;
  localparam int        SINR_LIMIT_Q88     = 7680;

  function automatic int round_q10(real db);
    return $rtoi(db * 1024.0 + 0.5);
  endfunction

  // Table entries sit at the middle of their interval
  function automatic longint mantissa_db(int index);
    return longint'(round_q10(10.0 * $log10(1.0 + (real'(index) + 0.5) / 128.0)));
  endfunction

  function automatic longint correction_db(int row);
    real gap;
    if (row < 256) gap = (real'(row) + 0.5) / 32.0;
    else if (row < 256 + 32) return 0;
    else gap = (real'(row - 256) + 0.5) / 4.0;
    return longint'(round_q10(10.0 * $log10(1.0 + $pow(10.0, -gap / 10.0))));
  endfunction

  function automatic int leading_one(longint unsigned value);
    for (int position = 63; position >= 0; position--) begin
      if (value[position]) return position;
    end
    return -1;
  endfunction

  // Octave (position of the leading one in bits 62:0) and the seven bits below it
  function automatic void term_log(longint term, output int octave, output int mantissa);
    longint unsigned bits;
    bits     = longint'(term) & 64'h7FFF_FFFF_FFFF_FFFF;
    octave   = leading_one(bits);
    mantissa = int'(((bits << (62 - octave)) >> 55) & 64'h7F);
  endfunction

  function automatic int fixed_point_sinr(accum_t acc, output bit floor);
    longint unsigned corr_re_count;
    longint unsigned corr_im_count;
    longint unsigned power_pairs;
    longint unsigned re_window;
    longint unsigned im_window;
    longint unsigned pairs_window;
    longint unsigned power_window;
    longint unsigned total_operand;
    longint          corr_square;
    longint          cross_term;
    longint          total_square;
    longint          signal_term;
    longint          total_term;
    longint          noise_term;
    int              shift;
    int              signal_octave;
    int              total_octave;
    int              noise_octave;
    int              signal_index;
    int              total_index;
    int              noise_index;
    longint          base;
    longint          gap;
    int              row;
    longint          rounded;

    floor = 1'b1;
    if (acc.power == 0 || acc.pilots == 0 || acc.pairs < 2) return -SINR_LIMIT_Q88;

    // Counts times sums
    corr_re_count = longint'(acc.pilots) * (acc.corr_re < 0 ? -acc.corr_re : acc.corr_re);
    corr_im_count = longint'(acc.pilots) * (acc.corr_im < 0 ? -acc.corr_im : acc.corr_im);
    power_pairs   = longint'(acc.pairs) * acc.power;

    // Common normalization
    shift = COUNT_BITS - 1 - leading_one(corr_re_count | corr_im_count | power_pairs);
    re_window     = (corr_re_count << shift) >> (COUNT_BITS - WINDOW_BITS);
    im_window     = (corr_im_count << shift) >> (COUNT_BITS - WINDOW_BITS);
    pairs_window  = (power_pairs << shift) >> (COUNT_BITS - WINDOW_BITS);
    power_window  = (longint'(acc.power) << shift) >> (COUNT_BITS - WINDOW_BITS);
    total_operand = pairs_window >> (WINDOW_BITS - TOTAL_BITS);

    // Signal, total and noise terms
    corr_square  = re_window * re_window + im_window * im_window;
    cross_term   = 4 * pairs_window * power_window;
    total_square = (total_operand * total_operand) << (2 * (WINDOW_BITS - TOTAL_BITS) + 2);
    signal_term  = corr_square - cross_term;
    total_term   = total_square - cross_term;
    noise_term   = total_square - corr_square;
    if (signal_term <= 0) return -SINR_LIMIT_Q88;
    floor = 1'b0;
    if (noise_term <= 0) return SINR_LIMIT_Q88;

    // Logarithms in Q.16 dB
    term_log(signal_term, signal_octave, signal_index);
    term_log(total_term, total_octave, total_index);
    term_log(noise_term, noise_octave, noise_index);
    base = HALF_DB_PER_OCTAVE * (signal_octave + total_octave - 2 * noise_octave)
         + 32 * (mantissa_db(signal_index) + mantissa_db(total_index))
         - 64 * mantissa_db(noise_index) + 128;
    gap  = HALF_DB_PER_OCTAVE * (total_octave - signal_octave)
         + 32 * (mantissa_db(total_index) - mantissa_db(signal_index));

    // Power sum correction and rounding to Q8.8
    if (gap < 0) row = 0;
    else if (gap < (64'd8 << 16)) row = int'(gap >>> 11);
    else if (gap < (64'd64 << 16)) row = 256 + int'(gap >>> 14);
    else row = 511;
    rounded = (base + 64 * correction_db(row)) >>> 8;
    if (rounded < -SINR_LIMIT_Q88) return -SINR_LIMIT_Q88;
    if (rounded > SINR_LIMIT_Q88) return SINR_LIMIT_Q88;
    return int'(rounded);
  endfunction

  function automatic int to_q88(real db);
    return $rtoi(db >= 0.0 ? db * Q88_ONE + 0.5 : db * Q88_ONE - 0.5);
  endfunction

  function automatic real from_q88(int value);
    return real'(value) / Q88_ONE;
  endfunction

  // ---------------------------------------------------------------------------
  // Layer-1 filter, BLER lookup and thresholds
  // ---------------------------------------------------------------------------
  function automatic int filter_update(int state, int sample, int shift, bit first);
    if (first) return sample;
    return state + ((sample - state) >>> shift);
  endfunction

  function automatic int bler_of(int filtered, logic [BLER_POINTS*BLER_W-1:0] table_bits);
    int index;
    int frac;
    int low;
    int high;
    if (filtered <= -20 * Q88_ONE) return int'(table_bits[0 +: BLER_W]);
    if (filtered >= 11 * Q88_ONE) return int'(table_bits[31 * BLER_W +: BLER_W]);
    index = (filtered >>> 8) + 20;
    frac  = (filtered >>> 4) & 15;
    low   = int'(table_bits[index * BLER_W +: BLER_W]);
    high  = int'(table_bits[(index + 1) * BLER_W +: BLER_W]);
    return low + (((high - low) * frac) >>> 4);
  endfunction

  function automatic bit below_qout(int filtered, logic [BLER_POINTS*BLER_W-1:0] table_bits,
                                    int qout);
    return bler_of(filtered, table_bits) > qout;
  endfunction

  function automatic bit above_qin(int filtered, logic [BLER_POINTS*BLER_W-1:0] table_bits,
                                   int qin);
    return bler_of(filtered, table_bits) < qin;
  endfunction

  // A flag is uncertain when it changes within the margin (Q8.8) around the filtered value.
  function automatic bit flags_uncertain(int filtered, int margin,
                                         logic [BLER_POINTS*BLER_W-1:0] table_bits,
                                         int qout, int qin);
    bit out_here;
    bit in_here;
    out_here = below_qout(filtered, table_bits, qout);
    in_here  = above_qin(filtered, table_bits, qin);
    for (int value = filtered - margin; value <= filtered + margin; value++) begin
      if (below_qout(value, table_bits, qout) != out_here) return 1'b1;
      if (above_qin(value, table_bits, qin) != in_here) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Mapper state of one group
  // ---------------------------------------------------------------------------
  class group_mapper;
    bit enable[RESOURCES];
    bit has_state[RESOURCES];
    int filtered[RESOURCES];
    bit flag_out[RESOURCES];
    bit flag_in[RESOURCES];
    int shift;

    function void clear();
      foreach (has_state[r]) has_state[r] = 1'b0;
    endfunction

    function void set_enable(int resource, bit value);
      if (value && !enable[resource]) has_state[resource] = 1'b0;
      enable[resource] = value;
    endfunction

    function int update(int resource, int sample);
      filtered[resource]  = filter_update(filtered[resource], sample, shift,
                                          !has_state[resource]);
      has_state[resource] = 1'b1;
      return filtered[resource];
    endfunction

    function void decide(output bit oos, output bit in_sync);
      bit any;
      bit all_out;
      any     = 1'b0;
      all_out = 1'b1;
      in_sync = 1'b0;
      foreach (enable[r]) begin
        if (enable[r] && has_state[r]) begin
          any = 1'b1;
          if (!flag_out[r]) all_out = 1'b0;
          if (flag_in[r]) in_sync = 1'b1;
        end
      end
      oos = any && all_out && !in_sync;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Indication unit of one group
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] event_word(logic [3:0] kind, int count, int frame);
    return {kind, 4'd0, 8'(count), 16'(frame)};
  endfunction

  class indication_model;
    int period;
    int n310;
    int n311;
    int t310;

    int frame_count;
    int strobes;
    bit held_valid;
    bit held_oos;
    bit held_is;
    int n310_count;
    int n311_count;
    bit t310_running;
    int timer;

    logic [31:0] events[$];

    function void reset();
      frame_count  = 0;
      strobes      = 0;
      held_valid   = 1'b0;
      n310_count   = 0;
      n311_count   = 0;
      t310_running = 1'b0;
      timer        = 0;
    endfunction

    // Front-end reset of the group: nothing is indicated before a new decision
    function void front_end_reset();
      held_valid = 1'b0;
    endfunction

    function void decision(bit oos, bit in_sync);
      held_valid = 1'b1;
      held_oos   = oos;
      held_is    = in_sync;
    endfunction

    // The timer steps first, on the state before the strobe, then the period's
    // indication is evaluated; the strobe that starts T310 never decrements it.
    function void strobe();
      int length;
      length      = (period == 0) ? 1 : period;
      frame_count = (frame_count + 1) & 'hFFFF;
      strobes     = strobes + 1;

      // T310
      if (t310_running) begin
        if (timer <= 1) begin
          t310_running = 1'b0;
          timer        = 0;
          n310_count   = 0;
          n311_count   = 0;
          events.push_back(event_word(IND_T310_EXPIRY, 0, frame_count));
        end else begin
          timer--;
        end
      end

      // indication at every period-th strobe
      if (strobes % length == 0 && held_valid) begin
        if (held_is) begin
          n310_count = 0;
          if (t310_running) begin
            n311_count++;
            events.push_back(event_word(IND_IN_SYNC, n311_count, frame_count));
            if (n311_count >= ((n311 == 0) ? 1 : n311)) begin
              events.push_back(event_word(IND_T310_STOP, 0, frame_count));
              t310_running = 1'b0;
              n311_count   = 0;
            end
          end else begin
            events.push_back(event_word(IND_IN_SYNC, n311_count, frame_count));
          end
        end else if (held_oos) begin
          n311_count = 0;
          if (!t310_running) begin
            n310_count++;
            events.push_back(event_word(IND_OUT_OF_SYNC, n310_count, frame_count));
            if (n310_count >= ((n310 == 0) ? 1 : n310)) begin
              events.push_back(event_word(IND_T310_START, 0, frame_count));
              t310_running = 1'b1;
              timer        = t310;
              n310_count   = 0;
            end
          end else begin
            events.push_back(event_word(IND_OUT_OF_SYNC, n310_count, frame_count));
          end
        end
        held_valid = 1'b0;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Report word
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] report_word(int resource, bit out_flag, bit in_flag,
                                              bit floor, int occasion_number, int filtered);
    return {IND_REPORT, 3'(resource), out_flag, in_flag, floor, 6'(occasion_number), 16'(filtered)};
  endfunction

endpackage
