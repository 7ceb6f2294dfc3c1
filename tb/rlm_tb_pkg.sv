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

  int                               qout       = int'(QOUT_DEFAULT);
  int                               qin        = int'(QIN_DEFAULT);
  logic [BLER_POINTS*BLER_W-1:0]    bler_table = BLER_DEFAULT;

  // ---------------------------------------------------------------------------
  // One occasion expected at the indication stream
  // ---------------------------------------------------------------------------
  class expected_occasion;
    accum_t acc[RESOURCES];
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
      next = 0;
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

      est       = estimate(occ.acc[resource]);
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
        // Within 0.3 dB of a threshold crossing either flag is right, and the
        // model takes the block's flags for the group decision.
        if (uncertain) begin
          out_flag = word[24];
          in_flag  = word[23];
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
      process_resource(occ, occ.order[occ.next], 1'b1, word);
      occ.next++;
      if (occ.next == occ.order.size()) finish_occasion(cycle);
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
