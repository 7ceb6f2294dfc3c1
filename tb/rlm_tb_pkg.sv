// -----------------------------------------------------------------------------
// rlm_tb_pkg.sv : testbench scoreboard for both groups
// -----------------------------------------------------------------------------
package rlm_tb_pkg;

  import rlm_pkg::*;
  import rlm_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  int failures = 0;

  typedef logic [5:0][7:0] packet_t;

  // Stimulus changes this long after the clock edge, because the block's
  // clocks pass through the scan clock muxes and arrive a delta later.
  localparam real DRIVE_DELAY = 0.1;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("[%0t] BENCH FAIL %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Core settings shared by both groups
  // ---------------------------------------------------------------------------
  localparam int FLAG_MARGIN    = 77;        // 0.3 dB in Q8.8
  localparam int SINR_TOLERANCE = 64;        // 0.25 dB in Q8.8

  // Outside the BLER table's span the block need only be within 0.5 dB.
  localparam int SINR_TOLERANCE_OUTSIDE = 154;

  // With a filter setting of 0 the report carries the sample itself, which
  // must lie within 0.1 dB of the exact value inside the table's span. The
  // model's own rounding adds half an LSB.
  localparam int SINR_TOLERANCE_SAMPLE = 26;

  function automatic bit inside_span(int value);
    return value >= -20 * 256 && value <= 11 * 256;
  endfunction

  // Reset values of QLEVEL and of the BLER table as the RLM block interface
  // lists them (sections 6.1 and 6.3). They are written out here and not
  // taken from the RTL's package, so that a wrong reset value in the RTL
  // fails the reset-value reads of the ring run.
  localparam int QOUT_RESET = 6554;
  localparam int QIN_RESET  = 1311;
  localparam int BLER_RESET [BLER_POINTS] = '{
    65513, 65475, 65373, 65096, 64356, 62427, 57723, 47910,   // -20 to -13 dB
    32768, 17625,  7812,  3108,  1179,   439,   162,    60,   // -12 to  -5 dB
       22,     8,     3,     1,     0,     0,     0,     0,   //  -4 to  +3 dB
        0,     0,     0,     0,     0,     0,     0,     0    //  +4 to +11 dB
  };

  function automatic logic [BLER_POINTS*BLER_W-1:0] bler_reset_table();
    logic [BLER_POINTS*BLER_W-1:0] bits;
    for (int i = 0; i < BLER_POINTS; i++) bits[i * BLER_W +: BLER_W] = BLER_W'(BLER_RESET[i]);
    return bits;
  endfunction

  int                               qout       = QOUT_RESET;
  int                               qin        = QIN_RESET;
  logic [BLER_POINTS*BLER_W-1:0]    bler_table = bler_reset_table();

  // Settings that measured a resource of an occasion
  localparam int SETTING_UNKNOWN = -1;
  localparam int SETTING_OLD     = 0;
  localparam int SETTING_NEW     = 1;
  localparam int SETTING_NEITHER = 2;

  // ---------------------------------------------------------------------------
  // One occasion expected at the indication stream
  // ---------------------------------------------------------------------------
  class expected_occasion;
    accum_t acc[RESOURCES];
    accum_t rewritten[RESOURCES];
    bit     either;
    int     setting[RESOURCES];
    int     order[$];
    int     next;

    function new(occasion source, resource_cfg_t cfg[RESOURCES]);
      bit seen[RESOURCES];
      source.accumulate(cfg, acc);
      foreach (source.runs[r]) begin
        if (!seen[source.runs[r].resource]) begin
          seen[source.runs[r].resource] = 1'b1;
          order.push_back(source.runs[r].resource);
        end
      end
      foreach (setting[r]) setting[r] = SETTING_UNKNOWN;
      either = 1'b0;
      next   = 0;
    endfunction

    // Settings written while the occasion is measured, which the block may
    // use in place of the old ones
    function void allow_rewrite(occasion source, resource_cfg_t cfg[RESOURCES]);
      source.accumulate(cfg, rewritten);
      either = 1'b1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard of one group
  // ---------------------------------------------------------------------------
  class group_state;
    int               index;
    resource_cfg_t    cfg[RESOURCES];
    group_mapper      mapper;
    indication_model  indication;
    expected_occasion occasions[$];
    logic [31:0]      expected_events[$];
    logic [31:0]      predicted_reports[$];
    int               predicted_floor[$];
    logic [31:0]      got_events[$];
    longint           got_event_cycle[$];

    bit     flush;
    bit     predict;
    int     occasion_number;
    bit     number_known;
    int     frame_slack;
    longint resolved_cycle;
    bit     core_enable;
    bit     fe_enable;
    bit     skip_to_last;
    int     toggles;

    int     reports_checked;
    int     events_checked;
    int     decisions;
    int     early_events;
    int     late_events;
    int     flushed_reports;
    int     worst_sample_error;
    int     exact_samples;
    int     threshold_reports;
    int     redrawn;

    function new(int index);
      this.index = index;
      mapper     = new();
      indication = new();
      reset_core();
      fe_enable    = 1'b0;
      skip_to_last = 1'b1;
      toggles      = 0;
    endfunction

    function string name();
      return $sformatf("group %0d", index + 1);
    endfunction

    // Core bank back to its reset values
    function void reset_core();
      indication.reset();
      indication.period = 1;
      indication.n310   = 1;
      indication.n311   = 1;
      indication.t310   = 100;
      mapper.shift      = 0;
      mapper.clear();
      foreach (cfg[r]) begin
        cfg[r]           = '{default: 0};
        mapper.enable[r] = 1'b0;
      end
      occasion_number       = 0;
      number_known = 1'b1;
      core_enable    = 1'b0;
      occasions.delete();
      predicted_reports.delete();
      predicted_floor.delete();
    endfunction

    // An occasion that would leave a filtered SINR within the flag margin of a
    // threshold, taken from the filter state after the occasions in flight
    function bit at_threshold(expected_occasion occ);
      foreach (occ.order[i]) begin
        estimate_t est;
        int        resource;
        int        filtered;
        resource = occ.order[i];
        est      = estimate(occ.acc[resource]);
        filtered = filter_update(mapper.filtered[resource], to_q88(est.sinr_db), mapper.shift,
                                 !mapper.has_state[resource]);
        if (flags_uncertain(filtered, FLAG_MARGIN, bler_table, qout, qin)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // The group's front end was reset: filters cleared, next occasion cut
    function void reset_front_end();
      mapper.clear();
      indication.front_end_reset();
      number_known = 1'b0;
      fe_enable      = 1'b0;
      skip_to_last   = 1'b1;
      toggles        = 0;
      occasions.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Measurement reports
    // -------------------------------------------------------------------------
    function void process_resource(expected_occasion occ, int resource, bit have_word,
                                   logic [31:0] word);
      estimate_t est;
      int        sample;
      int        model_f;
      int        block_f;
      bit        out_flag;
      bit        in_flag;
      bit        uncertain;
      int        floor_rule;
      int        tolerance;
      int        exact;
      bit        exact_floor;

      est       = estimate(occ.acc[resource]);
      exact     = fixed_point_sinr(occ.acc[resource], exact_floor);
      sample    = to_q88(est.sinr_db);
      tolerance = SINR_TOLERANCE;
      if (!inside_span(sample) || (mapper.has_state[resource] && !inside_span(mapper.filtered[resource])))
        tolerance = SINR_TOLERANCE_OUTSIDE;
      else if (mapper.shift == 0 && est.sinr_db > -20.0 && est.sinr_db < 11.0)
        tolerance = SINR_TOLERANCE_SAMPLE;
      model_f   = mapper.update(resource, sample);
      out_flag  = below_qout(model_f, bler_table, qout);
      in_flag   = above_qin(model_f, bler_table, qin);
      uncertain = flags_uncertain(model_f, FLAG_MARGIN, bler_table, qout, qin);
      floor_rule = 0;
      if (occ.acc[resource].power == 0) floor_rule = 1;
      else if (est.sinr_unclamped_db > -20.0) floor_rule = 2;

      if (have_word) begin
        block_f = int'($signed(word[15:0]));
        if (word[31:28] != IND_REPORT || int'(word[27:25]) != resource)
          fail($sformatf("%s report %08h, expected resource %0d", name(), word, resource));
        if (tolerance == SINR_TOLERANCE_SAMPLE) begin
          int error;
          error = (block_f > model_f) ? block_f - model_f : model_f - block_f;
          if (error > worst_sample_error) worst_sample_error = error;
        end
        if (block_f - model_f > tolerance || model_f - block_f > tolerance)
          fail($sformatf("%s resource %0d filtered SINR %0.3f dB, model %0.3f dB (sample %0.3f dB)",
                         name(), resource, from_q88(block_f), from_q88(model_f), est.sinr_db));

        // Filter setting 0 reports the sample itself, which the fixed-point
        // model gives down to its last bit.
        if (mapper.shift == 0) begin
          if (block_f != exact)
            fail($sformatf("%s resource %0d sample %0d/256 dB, fixed-point model %0d/256 dB",
                           name(), resource, block_f, exact));
          exact_samples++;
        end
        if (word[22] != exact_floor)
          fail($sformatf("%s resource %0d floor flag %0b, fixed-point model %0b", name(), resource,
                         word[22], exact_floor));
        // Within 0.3 dB of a threshold crossing either flag is right, and the
        // model takes the block's flags for the group decision.
        if (uncertain) begin
          out_flag = word[24];
          in_flag  = word[23];
          threshold_reports++;
        end else if (word[24] != out_flag || word[23] != in_flag) begin
          fail($sformatf("%s resource %0d flags below_qout %0b above_qin %0b, model %0b %0b at %0.3f dB",
                         name(), resource, word[24], word[23], out_flag, in_flag, from_q88(model_f)));
        end
        if (floor_rule == 1 && !word[22]) fail($sformatf("%s resource %0d zero power without floor flag", name(), resource));
        if (floor_rule == 2 && word[22]) fail($sformatf("%s resource %0d floor flag at %0.2f dB", name(), resource, est.sinr_db));
        if (!number_known) begin
          occasion_number = int'(word[21:16]);
          number_known    = 1'b1;
        end else if (int'(word[21:16]) != occasion_number % 64) begin
          fail($sformatf("%s occasion number %0d, expected %0d", name(), word[21:16], occasion_number % 64));
        end
        reports_checked++;
      end else begin
        if (uncertain) fail($sformatf("%s resource %0d lies at a threshold in a run without reports", name(), resource));
        predicted_reports.push_back(report_word(resource, out_flag, in_flag, est.floor,
                                                occasion_number % 64, model_f));
        predicted_floor.push_back(floor_rule);
      end
      mapper.flag_out[resource] = out_flag;
      mapper.flag_in[resource]  = in_flag;
    endfunction

    function void finish_occasion(longint cycle);
      bit oos;
      bit in_sync;
      mapper.decide(oos, in_sync);
      indication.decision(oos, in_sync);
      decisions++;
      occasion_number++;
      void'(occasions.pop_front());
      resolved_cycle = cycle;
    endfunction

    function void take_report(logic [31:0] word, longint cycle);
      expected_occasion occ;
      if (flush) begin
        if (word[31:28] != IND_REPORT) fail($sformatf("%s report word %08h", name(), word));
        flushed_reports++;
        return;
      end
      if (predict) begin
        compare_predicted(word);
        return;
      end
      if (occasions.size() == 0) begin
        fail($sformatf("%s unexpected report %08h", name(), word));
        return;
      end
      occ = occasions[0];
      if (occ.either && !choose_setting(occ, occ.order[occ.next], word))
        take_block_word(occ.order[occ.next], word);
      else
        process_resource(occ, occ.order[occ.next], 1'b1, word);
      occ.next++;
      if (occ.next == occ.order.size()) finish_occasion(cycle);
    endfunction

    // A resource measured across a write of its settings must fit the old
    // or the new ones bit for bit, so only filter setting 0 is judged.
    function bit choose_setting(expected_occasion occ, int resource, logic [31:0] word);
      int sample;
      int old_sample;
      int new_sample;
      bit floor;
      sample     = int'($signed(word[15:0]));
      old_sample = fixed_point_sinr(occ.acc[resource], floor);
      new_sample = fixed_point_sinr(occ.rewritten[resource], floor);
      if (mapper.shift != 0) begin
        fail($sformatf("%s resource %0d measured across a write needs filter setting 0", name(), resource));
      end else if (sample == old_sample) begin
        occ.setting[resource] = SETTING_OLD;
        return 1'b1;
      end else if (sample == new_sample) begin
        occ.acc[resource]     = occ.rewritten[resource];
        occ.setting[resource] = SETTING_NEW;
        return 1'b1;
      end else begin
        fail($sformatf("%s resource %0d sample %0d/256 dB fits neither setting: old %0d/256 dB, new %0d/256 dB",
                       name(), resource, sample, old_sample, new_sample));
      end
      occ.setting[resource] = SETTING_NEITHER;
      return 1'b0;
    endfunction

    // The block's own word, for a report that has already failed, keeps the
    // filter and flags in step with the block.
    function void take_block_word(int resource, logic [31:0] word);
      void'(mapper.update(resource, int'($signed(word[15:0]))));
      mapper.flag_out[resource] = word[24];
      mapper.flag_in[resource]  = word[23];
    endfunction

    // Model-only resolution of the oldest occasion, for a stalled stream
    function void resolve_without_reports(longint cycle);
      expected_occasion occ;
      occ = occasions[0];
      foreach (occ.order[i]) process_resource(occ, occ.order[i], 1'b0, '0);
      finish_occasion(cycle);
    endfunction

    function void compare_predicted(logic [31:0] word);
      logic [31:0] expected;
      int          rule;
      int          difference;
      if (predicted_reports.size() == 0) begin
        fail($sformatf("%s unexpected report %08h", name(), word));
        return;
      end
      expected   = predicted_reports.pop_front();
      rule       = predicted_floor.pop_front();
      difference = int'($signed(word[15:0])) - int'($signed(expected[15:0]));
      if (word[31:23] != expected[31:23] || word[21:16] != expected[21:16]
          || difference > SINR_TOLERANCE_OUTSIDE || difference < -SINR_TOLERANCE_OUTSIDE
          || (rule == 1 && !word[22]) || (rule == 2 && word[22]))
        fail($sformatf("%s report %08h, model %08h", name(), word, expected));
      reports_checked++;
    endfunction

    // -------------------------------------------------------------------------
    // Indications
    // -------------------------------------------------------------------------
    function void strobe();
      indication.strobe();
      while (indication.events.size() > 0) expected_events.push_back(indication.events.pop_front());
      toggles++;
    endfunction

    // Pair received events with expected ones in order
    function void match_events();
      logic [31:0] word;
      logic [31:0] expected;
      while (got_events.size() > 0 && expected_events.size() > 0) begin
        word     = got_events.pop_front();
        void'(got_event_cycle.pop_front());
        expected = expected_events.pop_front();
        if (word == expected) begin
          if (frame_slack > 0) late_events++;
        end else if (frame_slack > 0 && word[31:16] == expected[31:16]
                     && word[15:0] == expected[15:0] - 16'd1) begin
          early_events++;
        end else begin
          fail($sformatf("%s event %08h, model %08h", name(), word, expected));
        end
        frame_slack = 0;
        events_checked++;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Both groups and the settings written through the ring
  // ---------------------------------------------------------------------------
  class scoreboard;
    group_state groups[2];

    function new();
      groups[0] = new(0);
      groups[1] = new(1);
    endfunction

    function void apply_write(logic [1:0] space, logic [5:0] address, logic [31:0] value);
      int g;
      if (space == SPACE_FE1 || space == SPACE_FE2) begin
        g = (space == SPACE_FE1) ? 0 : 1;
        if (address == FE_CTRL) groups[g].fe_enable = value[0];
        return;
      end
      if (space != SPACE_CORE) return;
      case (address)
        CORE_CTRL: begin
          groups[0].core_enable = value[0];
          groups[1].core_enable = value[1];
        end
        CORE_G1_IND, CORE_G2_IND: begin
          g = (address == CORE_G1_IND) ? 0 : 1;
          groups[g].indication.period = int'(value[7:0]);
          groups[g].indication.n310   = int'(value[15:8]);
          groups[g].indication.n311   = int'(value[23:16]);
          groups[g].mapper.shift      = int'(value[26:24]);
        end
        CORE_G1_T310: groups[0].indication.t310 = int'(value[15:0]);
        CORE_G2_T310: groups[1].indication.t310 = int'(value[15:0]);
        CORE_QLEVEL: begin
          qout = int'(value[15:0]);
          qin  = int'(value[31:16]);
        end
        default: begin
          if (address >= CORE_G1_RES0 && address < CORE_G1_RES0 + 16) begin
            int            r;
            resource_cfg_t cfg;
            g             = (address >= CORE_G2_RES0) ? 1 : 0;
            r             = int'(address - (g == 1 ? CORE_G2_RES0 : CORE_G1_RES0));
            cfg.id        = int'(value[9:0]);
            cfg.ssb_index = int'(value[12:10]);
            cfg.seq_type  = value[13];
            cfg.enable    = value[14];
            cfg.m0        = int'(value[26:16]);
            groups[g].cfg[r] = cfg;
            groups[g].mapper.set_enable(r, cfg.enable);
          end else if (address >= CORE_BLER0 && address < CORE_BLER0 + 16) begin
            bler_table[int'(address - CORE_BLER0) * 32 +: 32] = value;
          end
        end
      endcase
    endfunction
  endclass

endpackage
