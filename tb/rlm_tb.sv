// -----------------------------------------------------------------------------
// rlm_tb.sv : self-checking testbench of rlm_top
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module rlm_tb;

  import rlm_pkg::*;
  import rlm_model_pkg::*;
  import rlm_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  localparam real FE1_PERIOD  = 2.0345;
  localparam real FE2_PERIOD  = 1.3563;
  localparam real SCAN_PERIOD = 10.0;

  // Closest approach of a planned ring edge to a core edge
  localparam real RING_MARGIN = 0.05;

  // Minimum reset lengths in ns
  localparam real CORE_RESET_MIN = 50.0;
  localparam real FE1_RESET_MIN  = 50.0;
  localparam real FE2_RESET_MIN  = 50.0;
  localparam real RING_RESET_MIN = 20.0;

  real core_period;
  real ring_period;

  logic core_clk;
  logic fe1_clk;
  logic fe2_clk;
  logic ring_clk;
  logic scan_clk;
  logic core_rst_n;
  logic fe1_rst_n;
  logic fe2_rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  function automatic real plusarg_period(string name, real default_period);
    real period;
    period = default_period;
    void'($value$plusargs({name, "=%f"}, period));
    return period;
  endfunction

  // Each edge is placed from the first, so the period is not rounded to the
  // time precision and no error builds up over a run.
  initial begin
    longint edges;
    core_period = plusarg_period("period_ns", 1.0);
    core_clk    = 1'b0;
    edges       = 0;
    forever begin
      edges++;
      #(0.25 + edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // A test may run fe1_clk slower for its own phase, never faster.
  bit  fe1_clock_hold;
  real fe1_period;

  initial begin
    fe1_clk        = 1'b0;
    fe1_clock_hold = 1'b0;
    fe1_period     = FE1_PERIOD;
    #(0.1 + 0.001 * $urandom_range(1000));
    forever begin
      #(fe1_period / 2.0);
      if (!fe1_clock_hold || fe1_clk) fe1_clk = ~fe1_clk;
    end
  end

  initial begin
    fe2_clk = 1'b0;
    #(0.2 + 0.001 * $urandom_range(1000));
    forever #(FE2_PERIOD / 2.0) fe2_clk = ~fe2_clk;
  end

  // A ring_clk locked or nearly locked to core_clk keeps the phases of its
  // first edges for the whole run, so the start is moved in 13 ps steps
  // until the first 16 rising edges lie twice the margin from a core edge.
  // Clocks that are not locked find no such start and keep the drawn one.
  function automatic bit ring_start_clear(realtime start, real core);
    for (int edge_index = 0; edge_index < 16; edge_index++) begin
      real phase;
      phase = start + (edge_index + 0.5) * ring_period - 0.25 - core / 2.0;
      phase = phase - core * $floor(phase / core);
      if (phase < 2.0 * RING_MARGIN || phase > core - 2.0 * RING_MARGIN) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    realtime start;
    real     core;
    longint  edges;
    core        = plusarg_period("period_ns", 1.0);
    ring_period = plusarg_period("ring_period_ns", 10.0);
    ring_clk    = 1'b0;
    start       = 0.7 + 0.001 * $urandom_range(4000);
    for (int step = 0; step < 100; step++) begin
      if (ring_start_clear(start + 0.013 * step, core)) begin
        start += 0.013 * step;
        break;
      end
    end
    edges = 0;
    forever begin
      edges++;
      #(start + edges * ring_period / 2.0 - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #(1.3);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test and stimulus
  // ---------------------------------------------------------------------------
  logic        fe1_pilot_valid;
  logic        fe1_pilot_ready;
  logic [63:0] fe1_pilot_data;
  logic [2:0]  fe1_pilot_resource;
  logic [6:0]  fe1_pilot_slot;
  logic [3:0]  fe1_pilot_symbol;
  logic        fe1_pilot_last;
  logic        fe1_frame_start;
  logic        fe2_pilot_valid;
  logic        fe2_pilot_ready;
  logic [63:0] fe2_pilot_data;
  logic [2:0]  fe2_pilot_resource;
  logic [6:0]  fe2_pilot_slot;
  logic [3:0]  fe2_pilot_symbol;
  logic        fe2_pilot_last;
  logic        fe2_frame_start;
  logic        ind1_valid;
  logic        ind1_ready;
  logic [31:0] ind1_data;
  logic        ind2_valid;
  logic        ind2_ready;
  logic [31:0] ind2_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  rlm_top dut (
    .core_clk           (core_clk),
    .fe1_clk            (fe1_clk),
    .fe2_clk            (fe2_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .fe1_rst_n          (fe1_rst_n),
    .fe2_rst_n          (fe2_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .fe1_pilot_valid    (fe1_pilot_valid),
    .fe1_pilot_ready    (fe1_pilot_ready),
    .fe1_pilot_data     (fe1_pilot_data),
    .fe1_pilot_resource (fe1_pilot_resource),
    .fe1_pilot_slot     (fe1_pilot_slot),
    .fe1_pilot_symbol   (fe1_pilot_symbol),
    .fe1_pilot_last     (fe1_pilot_last),
    .fe1_frame_start    (fe1_frame_start),
    .fe2_pilot_valid    (fe2_pilot_valid),
    .fe2_pilot_ready    (fe2_pilot_ready),
    .fe2_pilot_data     (fe2_pilot_data),
    .fe2_pilot_resource (fe2_pilot_resource),
    .fe2_pilot_slot     (fe2_pilot_slot),
    .fe2_pilot_symbol   (fe2_pilot_symbol),
    .fe2_pilot_last     (fe2_pilot_last),
    .fe2_frame_start    (fe2_frame_start),
    .ind1_valid         (ind1_valid),
    .ind1_ready         (ind1_ready),
    .ind1_data          (ind1_data),
    .ind2_valid         (ind2_valid),
    .ind2_ready         (ind2_ready),
    .ind2_data          (ind2_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  rlm_pilot_source u_source1 (
    .clk         (fe1_clk),
    .ready       (fe1_pilot_ready),
    .valid       (fe1_pilot_valid),
    .data        (fe1_pilot_data),
    .resource    (fe1_pilot_resource),
    .slot        (fe1_pilot_slot),
    .symbol      (fe1_pilot_symbol),
    .last        (fe1_pilot_last),
    .frame_start (fe1_frame_start)
  );

  rlm_pilot_source u_source2 (
    .clk         (fe2_clk),
    .ready       (fe2_pilot_ready),
    .valid       (fe2_pilot_valid),
    .data        (fe2_pilot_data),
    .resource    (fe2_pilot_resource),
    .slot        (fe2_pilot_slot),
    .symbol      (fe2_pilot_symbol),
    .last        (fe2_pilot_last),
    .frame_start (fe2_frame_start)
  );

  rlm_ring_driver u_ring_driver (
    .clk       (ring_clk),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  scoreboard  board;
  group_state groups[2];
  longint     core_cycle;
  bit         core_judge;
  int         ready_percent[2];
  bit         ready_hold[2];
  longint     last_report_cycle[2];
  realtime    last_report_time[2];
  int         core_reset_cycles;
  int         fe_reset_cycles[2];
  int         ring_reset_cycles;

  initial begin
    board             = new();
    groups[0]         = board.groups[0];
    groups[1]         = board.groups[1];
    core_cycle        = 0;
    core_judge        = 1'b0;
    ready_percent     = '{100, 100};
    ready_hold        = '{1'b0, 1'b0};
    last_report_cycle = '{0, 0};
    last_report_time  = '{0, 0};
    core_reset_cycles = 0;
    fe_reset_cycles   = '{0, 0};
    ring_reset_cycles = 0;
    ind1_ready        = 1'b0;
    ind2_ready        = 1'b0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    core_rst_n        = 1'b0;
    fe1_rst_n         = 1'b0;
    fe2_rst_n         = 1'b0;
    ring_rst_n        = 1'b0;
  end

  // A random start state can break an assertion before any reset has acted,
  // so assertions start at the release of the first core reset. Every
  // assertion of the design is on core_clk.
  initial begin
    $assertoff;
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    $asserton;
  end

  // ---------------------------------------------------------------------------
  // Indication streams
  // ---------------------------------------------------------------------------
  logic [1:0]  ind_valid_bus;
  logic [31:0] ind_data_bus [2];
  logic [1:0]  ind_ready_bus;
  logic [1:0]  stalled;
  logic [31:0] stalled_data [2];

  assign ind_valid_bus   = {ind2_valid, ind1_valid};
  assign ind_data_bus[0] = ind1_data;
  assign ind_data_bus[1] = ind2_data;
  assign ind_ready_bus   = {ind2_ready, ind1_ready};

  initial stalled = '0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    for (int g = 0; g < 2; g++) begin
      if (core_judge) begin
        if (stalled[g] && (ind_valid_bus[g] !== 1'b1 || ind_data_bus[g] !== stalled_data[g]))
          fail($sformatf("group %0d word %08h withdrawn or changed while not ready", g + 1,
                         stalled_data[g]));
        if (ind_valid_bus[g] === 1'b1 && ind_ready_bus[g] === 1'b1) begin
          if (ind_data_bus[g][31:28] == IND_REPORT) begin
            groups[g].take_report(ind_data_bus[g], core_cycle);
            last_report_cycle[g] = core_cycle;
            last_report_time[g]  = $realtime;
          end else begin
            groups[g].got_events.push_back(ind_data_bus[g]);
            groups[g].got_event_cycle.push_back(core_cycle);
          end
        end
        stalled[g]      = ind_valid_bus[g] === 1'b1 && ind_ready_bus[g] !== 1'b1;
        stalled_data[g] = ind_data_bus[g];
      end else begin
        stalled[g] = 1'b0;
      end
      groups[g].match_events();
      if (groups[g].got_events.size() > 0) begin
        if (groups[g].flush) begin
          fail($sformatf("group %0d event %08h while recovering from reset", g + 1,
                         groups[g].got_events[0]));
          void'(groups[g].got_events.pop_front());
          void'(groups[g].got_event_cycle.pop_front());
        end else if (core_cycle - groups[g].got_event_cycle[0] > 600) begin
          fail($sformatf("group %0d unexpected event %08h", g + 1, groups[g].got_events[0]));
          void'(groups[g].got_events.pop_front());
          void'(groups[g].got_event_cycle.pop_front());
        end
      end
    end
    ind1_ready <= #(DRIVE_DELAY) !ready_hold[0] && ($urandom_range(99) < ready_percent[0]);
    ind2_ready <= #(DRIVE_DELAY) !ready_hold[1] && ($urandom_range(99) < ready_percent[1]);
  end

  // ---------------------------------------------------------------------------
  // Ports quiet while their domain is in reset
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    core_reset_cycles = (core_rst_n === 1'b0) ? core_reset_cycles + 1 : 0;
    if (core_reset_cycles >= 6 && (ind1_valid === 1'b1 || ind2_valid === 1'b1))
      fail("indication valid while the core is in reset");
  end

  always @(posedge fe1_clk) begin
    fe_reset_cycles[0] = (fe1_rst_n === 1'b0) ? fe_reset_cycles[0] + 1 : 0;
    if (fe_reset_cycles[0] >= 4 && fe1_pilot_ready === 1'b1) fail("fe1_pilot_ready high in reset");
  end

  always @(posedge fe2_clk) begin
    fe_reset_cycles[1] = (fe2_rst_n === 1'b0) ? fe_reset_cycles[1] + 1 : 0;
    if (fe_reset_cycles[1] >= 4 && fe2_pilot_ready === 1'b1) fail("fe2_pilot_ready high in reset");
  end

  // Within an occasion ready stays high after a beat not flagged last
  bit [1:0] beat_followed;

  initial beat_followed = '0;

  always @(posedge fe1_clk) begin
    if (beat_followed[0] && fe1_rst_n === 1'b1 && fe1_pilot_ready !== 1'b1)
      fail("fe1_pilot_ready fell after a beat not flagged last");
    beat_followed[0] = fe1_rst_n === 1'b1 && fe_reset_cycles[0] == 0 && fe1_pilot_valid === 1'b1
                       && fe1_pilot_ready === 1'b1 && fe1_pilot_last === 1'b0;
  end

  always @(posedge fe2_clk) begin
    if (beat_followed[1] && fe2_rst_n === 1'b1 && fe2_pilot_ready !== 1'b1)
      fail("fe2_pilot_ready fell after a beat not flagged last");
    beat_followed[1] = fe2_rst_n === 1'b1 && fe_reset_cycles[1] == 0 && fe2_pilot_valid === 1'b1
                       && fe2_pilot_ready === 1'b1 && fe2_pilot_last === 1'b0;
  end

  always @(posedge ring_clk) begin
    ring_reset_cycles = (ring_rst_n === 1'b0) ? ring_reset_cycles + 1 : 0;
    if (ring_reset_cycles >= 4 && ring_out_valid === 1'b1) fail("ring_out_valid high in reset");
  end

  // ---------------------------------------------------------------------------
  // Times of the beats taken on group 2
  // ---------------------------------------------------------------------------
  bit      record_takes;
  realtime fe2_take_time[$];

  initial record_takes = 1'b0;

  always @(posedge fe2_clk) begin
    if (record_takes && fe2_pilot_valid === 1'b1 && fe2_pilot_ready === 1'b1)
      fe2_take_time.push_back($realtime);
  end

  // ---------------------------------------------------------------------------
  // Register service
  // ---------------------------------------------------------------------------
  localparam int REGISTER_WRITE = 0;
  localparam int REGISTER_READ  = 1;
  localparam int REGISTER_CHECK = 2;
  localparam int REGISTER_RESET = 3;

  typedef struct {
    int          kind;
    logic [1:0]  space;
    logic [5:0]  address;
    logic [31:0] value;
    logic [31:0] mask;
    string       what;
  } register_request_t;

  register_request_t register_queue[$];
  logic [31:0]       register_answer;
  int                register_tickets = 0;
  int                register_served  = 0;

  // All register traffic passes this one process, which keeps the model of
  // every written setting in step with the block.
  initial begin
    forever begin
      register_request_t request;
      logic [1:0]        status;
      logic [31:0]       value;
      wait (register_queue.size() > 0);
      request = register_queue[0];
      value   = '0;
      case (request.kind)
        REGISTER_WRITE: begin
          u_ring_driver.access(CMD_WRITE, request.space, request.address, request.value, status, value);
          if (status != STS_ACK)
            fail($sformatf("write space %0d register %02h answered %0d", request.space,
                           request.address, status));
          else
            board.apply_write(request.space, request.address, request.value);
        end
        REGISTER_RESET: begin
          // retry through the window in which the node still sees a domain in reset
          status = STS_NONE;
          for (int attempt = 0; attempt < 20 && status != STS_ACK; attempt++) begin
            u_ring_driver.access(CMD_WRITE, request.space, request.address, request.value, status, value);
            if (status != STS_ACK) #(30.0);
          end
          if (status != STS_ACK)
            fail($sformatf("write space %0d register %02h refused after reset", request.space,
                           request.address));
          else
            board.apply_write(request.space, request.address, request.value);
        end
        default: begin
          u_ring_driver.access(CMD_READ, request.space, request.address, '0, status, value);
          if (status != STS_ACK)
            fail($sformatf("read space %0d register %02h answered %0d", request.space,
                           request.address, status));
          else if (request.kind == REGISTER_CHECK && (value & request.mask) !== (request.value & request.mask))
            fail($sformatf("space %0d register %02h %s reads %08h, expected %08h (mask %08h)",
                           request.space, request.address, request.what, value, request.value,
                           request.mask));
        end
      endcase
      register_answer = value;
      void'(register_queue.pop_front());
      register_served++;
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequences
  // ---------------------------------------------------------------------------
  // Class methods are compiled once, where module tasks would be copied into
  // every caller.
  class bench;

    // ---------------------------------------------------------------------------
    // Small helpers
    // ---------------------------------------------------------------------------
    task automatic core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    function automatic resource_cfg_t csirs(int id, int m0);
      resource_cfg_t cfg;
      cfg.enable    = 1'b1;
      cfg.seq_type  = SEQ_CSIRS;
      cfg.ssb_index = 0;
      cfg.id        = id;
      cfg.m0        = m0;
      return cfg;
    endfunction

    function automatic resource_cfg_t ssb(int ssb_index, int id, int m0);
      resource_cfg_t cfg;
      cfg.enable    = 1'b1;
      cfg.seq_type  = SEQ_SSB;
      cfg.ssb_index = ssb_index;
      cfg.id        = id;
      cfg.m0        = m0;
      return cfg;
    endfunction

    function automatic channel_t link(real sinr_db, real phase_step = 0.0, real amplitude = 2000.0);
      channel_t channel;
      channel.amplitude   = amplitude;
      channel.phase       = 2.0 * PI * real'($urandom_range(999)) / 1000.0;
      channel.phase_step  = phase_step;
      channel.noise_power = amplitude * amplitude / $pow(10.0, sinr_db / 10.0);
      return channel;
    endfunction

    function automatic channel_t noise_only(real power = 4.0e6);
      channel_t channel;
      channel             = '{default: 0.0};
      channel.noise_power = power;
      return channel;
    endfunction

    function automatic channel_t silent();
      channel_t channel;
      channel = '{default: 0.0};
      return channel;
    endfunction

    // ---------------------------------------------------------------------------
    // Register ring access with the model kept in step
    // ---------------------------------------------------------------------------

    task automatic register_operation(int kind, logic [1:0] space, logic [5:0] address,
                                      logic [31:0] value, logic [31:0] mask, string what,
                                      output logic [31:0] answer);
      int ticket;
      ticket = register_tickets;
      register_tickets++;
      wait (register_served == ticket);
      register_queue.push_back('{kind, space, address, value, mask, what});
      wait (register_served == ticket + 1);
      answer = register_answer;
    endtask

    task automatic write_register(logic [1:0] space, logic [5:0] address, logic [31:0] value);
      logic [31:0] answer;
      register_operation(REGISTER_WRITE, space, address, value, '0, "", answer);
    endtask

    task automatic read_register(logic [1:0] space, logic [5:0] address, output logic [31:0] value);
      register_operation(REGISTER_READ, space, address, '0, '0, "", value);
    endtask

    task automatic check_register(logic [1:0] space, logic [5:0] address, logic [31:0] expected,
                                  logic [31:0] mask = '1, string what = "");
      logic [31:0] answer;
      register_operation(REGISTER_CHECK, space, address, expected, mask, what, answer);
    endtask

    task automatic write_after_reset(logic [1:0] space, logic [5:0] address, logic [31:0] value);
      logic [31:0] answer;
      register_operation(REGISTER_RESET, space, address, value, '0, "", answer);
    endtask

    task automatic set_group(int g, int period, int n310, int n311, int shift, int t310,
                             int budget = 1000);
      write_register(SPACE_CORE, g == 0 ? CORE_G1_IND : CORE_G2_IND,
                     {5'd0, 3'(shift), 8'(n311), 8'(n310), 8'(period)});
      write_register(SPACE_CORE, g == 0 ? CORE_G1_T310 : CORE_G2_T310, 32'(t310));
      if (budget != 1000)
        write_register(SPACE_CORE, g == 0 ? CORE_G1_BUDGET : CORE_G2_BUDGET, 32'(budget));
    endtask

    task automatic set_resource(int g, int r, resource_cfg_t cfg);
      write_register(SPACE_CORE, 6'((g == 0 ? CORE_G1_RES0 : CORE_G2_RES0) + r), resource_word(cfg));
    endtask

    // After its own reset an ingest unit drops everything up to the first
    // last beat, so each front end sends a one-beat occasion first.
    task automatic enable_all();
      write_register(SPACE_CORE, CORE_CTRL, 32'h3);
      write_register(SPACE_FE1, FE_CTRL, 32'h1);
      write_register(SPACE_FE2, FE_CTRL, 32'h1);
      for (int g = 0; g < 2; g++) begin
        if (groups[g].skip_to_last) begin
          channel_t channel[RESOURCES];
          foreach (channel[r]) channel[r] = link(0.0);
          send_occasion(g, simple_occasion('{0}, 1), channel);
          source_wait_idle(g);
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // Occasions and frame strobes
    // ---------------------------------------------------------------------------
    task automatic source_send(int g, beat_t beats[$]);
      if (g == 0) u_source1.send(beats);
      else u_source2.send(beats);
    endtask

    task automatic source_wait_idle(int g);
      if (g == 0) u_source1.wait_idle();
      else u_source2.wait_idle();
    endtask

    function automatic longint lasts_accepted(int g);
      return (g == 0) ? u_source1.lasts_accepted : u_source2.lasts_accepted;
    endfunction

    function automatic void set_hold_last(int g, bit value);
      if (g == 0) u_source1.hold_last = value;
      else u_source2.hold_last = value;
    endfunction

    function automatic void set_gap(int g, int percent);
      if (g == 0) u_source1.gap_percent = percent;
      else u_source2.gap_percent = percent;
    endfunction

    // The ingest discards the first occasion after its reset, a disabled
    // ingest discards everything, a disabled group is acknowledged unread.
    function automatic void expect_occasion(int g, occasion occ);
      expected_occasion expected;
      if (groups[g].skip_to_last) begin
        groups[g].skip_to_last = 1'b0;
        return;
      end
      if (!groups[g].fe_enable || !groups[g].core_enable || groups[g].flush) return;
      expected = new(occ, groups[g].cfg);
      groups[g].occasions.push_back(expected);
    endfunction

    // Without reports a flag within the margin of a threshold can't be judged,
    // so the noise of such an occasion is drawn again.
    task automatic send_occasion(int g, occasion occ, channel_t channel[RESOURCES], bit drawn = 1'b0);
      beat_t beats[$];
      if (!drawn) occ.generate_pilots(groups[g].cfg, channel);
      if (groups[g].predict) begin
        expected_occasion draft;
        int               draws;
        draft = new(occ, groups[g].cfg);
        draws = 0;
        while (groups[g].at_threshold(draft)) begin
          if (groups[g].occasions.size() > 0 || draws == 50) begin
            fail($sformatf("group %0d occasion at a threshold without reports after %0d draws", g + 1, draws));
            break;
          end
          occ.generate_pilots(groups[g].cfg, channel);
          draft = new(occ, groups[g].cfg);
          draws++;
        end
        groups[g].redrawn += draws;
      end
      occ.build_beats(beats);
      expect_occasion(g, occ);
      source_send(g, beats);
    endtask

    task automatic wait_resolved(int g, int limit = 40000);
      int waited;
      waited = 0;
      while ((groups[g].occasions.size() > 0 || core_cycle - groups[g].resolved_cycle < 40)
             && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("group %0d: %0d occasions never reported", g + 1, groups[g].occasions.size()));
        groups[g].occasions.delete();
      end
    endtask

    // The model takes the strobe before the pulse leaves, so a strobe is only
    // sent while no decision of the group is in flight.
    task automatic frame_strobe(int g, bit gated = 1'b1);
      if (gated) wait_resolved(g);
      groups[g].strobe();
      if (g == 0) u_source1.strobe();
      else u_source2.strobe();
    endtask

    task automatic wait_events(int g, int limit = 3000);
      int waited;
      waited = 0;
      while (groups[g].expected_events.size() > 0 && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (groups[g].expected_events.size() > 0) begin
        fail($sformatf("group %0d: missing event %08h", g + 1, groups[g].expected_events[0]));
        groups[g].expected_events.delete();
      end
    endtask

    task automatic drain();
      for (int g = 0; g < 2; g++) begin
        source_wait_idle(g);
        wait_resolved(g);
        wait_events(g);
      end
      core_cycles(700);
    endtask

    // One run of the given beats per listed resource, tags ascending
    function automatic occasion simple_occasion(int resources[$], int beats, int slot = 3);
      occasion occ;
      occ = new();
      foreach (resources[i]) occ.add_run(resources[i], slot, 4, beats);
      return occ;
    endfunction

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------
    task automatic assert_resets(bit core, bit fe1, bit fe2, bit ring);
      if (core) begin
        core_judge = 1'b0;
        groups[0].flush = 1'b1;
        groups[1].flush = 1'b1;
        core_rst_n = 1'b0;
      end
      if (fe1) begin
        groups[0].flush = 1'b1;
        fe1_rst_n = 1'b0;
      end
      if (fe2) begin
        groups[1].flush = 1'b1;
        fe2_rst_n = 1'b0;
      end
      if (ring) begin
        u_ring_driver.judge      = 1'b0;
        u_ring_driver.judge_cuts = 1'b0;
        ring_rst_n = 1'b0;
      end
    endtask

    task automatic release_resets(bit core, bit fe1, bit fe2, bit ring);
      if (core) core_rst_n = 1'b1;
      if (fe1) fe1_rst_n = 1'b1;
      if (fe2) fe2_rst_n = 1'b1;
      if (ring) ring_rst_n = 1'b1;
    endtask

    // All four at their minimum lengths, the senders giving up their beats
    task automatic resets_together();
      assert_resets(1'b1, 1'b1, 1'b1, 1'b1);
      fork
        u_source1.withdraw();
        u_source2.withdraw();
      join_none
      #(RING_RESET_MIN);
      release_resets(1'b0, 1'b0, 1'b0, 1'b1);
      #(CORE_RESET_MIN - RING_RESET_MIN);
      release_resets(1'b1, 1'b1, 1'b1, 1'b0);
    endtask

    // After the settle time nothing of the cut traffic is left in flight
    task automatic recover(bit core, bit fe1, bit fe2, bit ring);
      #(1500.0);
      if (ring) u_ring_driver.judge = 1'b1;
      if (core) begin
        core_judge = 1'b1;
        for (int g = 0; g < 2; g++) begin
          groups[g].reset_core();
          groups[g].expected_events.delete();
        end
      end
      if (fe1) groups[0].reset_front_end();
      if (fe2) groups[1].reset_front_end();
      for (int g = 0; g < 2; g++) begin
        if (groups[g].flush) begin
          if (groups[g].expected_events.size() > 0)
            fail($sformatf("group %0d lost event %08h in another domain's reset", g + 1,
                           groups[g].expected_events[0]));
          groups[g].expected_events.delete();
          groups[g].occasions.delete();
          groups[g].flush = 1'b0;
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // Start-up and default settings
    // ---------------------------------------------------------------------------
    // Every reset at its minimum length, or all for the given time
    task automatic start_up(bit minimum, real length = 100.0);
      core_rst_n = 1'b0;
      fe1_rst_n  = 1'b0;
      fe2_rst_n  = 1'b0;
      ring_rst_n = 1'b0;
      if (minimum) begin
        #(RING_RESET_MIN);
        ring_rst_n = 1'b1;
        #(CORE_RESET_MIN - RING_RESET_MIN);
      end else begin
        #(length);
      end
      core_rst_n = 1'b1;
      fe1_rst_n  = 1'b1;
      fe2_rst_n  = 1'b1;
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      core_judge          = 1'b1;
      u_ring_driver.judge = 1'b1;
    endtask

    // Two resources per group, in-sync links
    task automatic basic_setup();
      set_group(0, 1, 1, 1, 1, 8);
      set_group(1, 1, 1, 1, 1, 8);
      set_resource(0, 0, csirs(41, 0));
      set_resource(0, 1, csirs(517, 12));
      set_resource(1, 0, csirs(900, 3));
      set_resource(1, 2, ssb(1, 222, 0));
      enable_all();
    endtask

    task automatic basic_occasion(int g, real sinr_db = 8.0);
      occasion  occ;
      channel_t channel[RESOURCES];
      foreach (channel[r]) channel[r] = link(sinr_db + r);
      occ = new();
      if (g == 0) begin
        occ.add_run(0, 6, 2, 12);
        occ.add_run(1, 6, 3, 10);
      end else begin
        occ.add_run(0, 21, 5, 14);
        occ.add_run(2, 0, 1, 9);
        occ.add_run(2, 0, 2, 9);
        occ.add_run(2, 0, 3, 9);
      end
      send_occasion(g, occ, channel);
    endtask

    // An occasion and a strobe on each group, with exact checks
    task automatic check_both_groups(real sinr_db = 8.0);
      fork
        begin
          basic_occasion(0, sinr_db);
          frame_strobe(0);
        end
        begin
          basic_occasion(1, sinr_db);
          frame_strobe(1);
        end
      join
      wait_events(0);
      wait_events(1);
    endtask

    // ===========================================================================
    // Runs
    // ===========================================================================

    // ---------------------------------------------------------------------------
    // workload: full grids back to back, estimator time per grid
    // ---------------------------------------------------------------------------
    task automatic run_workload();
      occasion  occ[2];
      channel_t channel[RESOURCES];
      longint   spacing_sum;
      int       samples;

      set_group(0, 1, 1, 1, 1, 20);
      set_group(1, 1, 1, 1, 1, 20);
      for (int r = 0; r < 4; r++) begin
        set_resource(0, r, csirs(100 + 37 * r, 0));
        set_resource(1, r, csirs(300 + 11 * r, 3 * r));
      end
      enable_all();

      spacing_sum = 0;
      samples     = 0;
      for (int iteration = 0; iteration < 6; iteration++) begin
        int     leader;
        int     follower;
        longint accepted;
        leader   = iteration % 2;
        follower = 1 - leader;
        for (int g = 0; g < 2; g++) begin
          occ[g] = new();
          for (int r = 0; r < 4; r++) begin
            occ[g].add_run(r, 2 * iteration, 2, 64);
            occ[g].add_run(r, 2 * iteration, 9, 64);
          end
          foreach (channel[r]) channel[r] = link(2.0 + 4.0 * r + iteration, 0.02 * r);
          set_hold_last(g, 1'b1);
          send_occasion(g, occ[g], channel);
        end

        // both occasions stored up to their last beat before the leader goes
        while (u_source1.pending.size() > 1 || u_source1.valid === 1'b1
               || u_source2.pending.size() > 1 || u_source2.valid === 1'b1) @(posedge core_clk);
        set_hold_last(leader, 1'b0);

        // release the follower once the leader has handed over
        accepted = lasts_accepted(leader);
        while (lasts_accepted(leader) == accepted) @(posedge core_clk);
        if (leader == 0) begin
          while (fe1_pilot_ready !== 1'b0) @(posedge fe1_clk);
        end else begin
          while (fe2_pilot_ready !== 1'b0) @(posedge fe2_clk);
        end
        // both handovers can otherwise meet the arbiter in one cycle
        core_cycles(40);
        set_hold_last(follower, 1'b0);

        wait_resolved(0);
        wait_resolved(1);
        if (last_report_cycle[follower] <= last_report_cycle[leader])
          fail($sformatf("workload: group %0d reported before group %0d", follower + 1, leader + 1));
        else if (iteration > 0) begin
          spacing_sum += last_report_cycle[follower] - last_report_cycle[leader];
          samples++;
        end
        frame_strobe(0);
        frame_strobe(1);
      end
      drain();
      if (samples > 0) $display("FIGURE grid_cycles %0d", (spacing_sum + samples / 2) / samples);
    endtask

    // ---------------------------------------------------------------------------
    // traffic: both groups, mixed resources, sliding frames and collisions
    // ---------------------------------------------------------------------------
    task automatic traffic_group(int g, int count);
      for (int n = 0; n < count; n++) begin
        occasion  occ;
        channel_t channel[RESOURCES];
        int       slot;
        occ  = new();
        slot = $urandom_range(79);
        for (int r = 0; r < RESOURCES; r++) begin
          real levels[7];
          levels = '{-12.0, -6.0, 0.0, 6.0, 12.0, 20.0, 25.0};
          channel[r] = link(levels[$urandom_range(6)], 0.1 * $urandom_range(8));
          if ($urandom_range(9) == 0) channel[r] = silent();
          if (!groups[g].cfg[r].enable || $urandom_range(3) == 0) continue;
          if (groups[g].cfg[r].seq_type == SEQ_SSB) begin
            for (int symbol = 1; symbol <= 3; symbol++) occ.add_run(r, slot, symbol, 12);
          end else begin
            int first_symbol;
            first_symbol = $urandom_range(6);
            occ.add_run(r, slot, first_symbol, 4 + $urandom_range(20));
            if ($urandom_range(1)) occ.add_run(r, slot, first_symbol + 4, 4 + $urandom_range(20));
          end
        end
        if (occ.runs.size() == 0) occ.add_run(g == 0 ? 0 : 1, slot, 0, 8);
        send_occasion(g, occ, channel);
        wait_resolved(g);
        repeat ($urandom_range(2)) begin
          core_cycles($urandom_range(300));
          frame_strobe(g);
        end
      end
    endtask

    // 24 runs of 1, 3 and 5 beats, so reads start on odd beats
    task automatic full_runs(int g, int resources[$], int pass);
      occasion  occ;
      channel_t channel[RESOURCES];
      occ = new();
      foreach (channel[r]) channel[r] = link(-4.0 + 3.0 * r + pass, 0.05 * r);
      foreach (resources[i]) begin
        for (int k = 0; k < 6; k++)
          occ.add_run(resources[i], 5 + 7 * pass + i, 2 * k + pass, 1 + 2 * ((k + i + pass) % 3));
      end
      send_occasion(g, occ, channel);
      wait_resolved(g);
      frame_strobe(g);
    endtask

    task automatic run_traffic();
      set_group(0, 1, 2, 1, 1, 4, 400);
      set_group(1, 1, 1, 2, 2, 3, 900);
      set_resource(0, 0, csirs(17, 5));
      set_resource(0, 1, csirs(600, 0));
      set_resource(0, 2, ssb(2, 301, 0));
      set_resource(0, 3, ssb(5, 1001, 10));
      set_resource(1, 0, ssb(0, 77, 0));
      set_resource(1, 1, csirs(1023, 300));
      set_resource(1, 4, csirs(5, 1000));
      set_resource(1, 7, csirs(512, 2047));
      enable_all();
      set_gap(0, 20);
      set_gap(1, 10);

      fork
        traffic_group(0, 12);
        traffic_group(1, 12);
      join
      drain();

      // every descriptor written, twice with other layouts
      for (int pass = 0; pass < 2; pass++) begin
        fork
          full_runs(0, '{0, 1, 2, 3}, pass);
          full_runs(1, '{0, 1, 4, 7}, pass);
        join
      end
      set_gap(0, 0);
      set_gap(1, 0);

      // both handovers in one cycle: sweep the release of the two last beats
      for (int step = 0; step < 12; step++) begin
        occasion  occ[2];
        channel_t channel[RESOURCES];
        foreach (channel[r]) channel[r] = link(10.0);
        for (int g = 0; g < 2; g++) begin
          occ[g] = simple_occasion('{g == 0 ? 1 : 4}, 8, step);
          set_hold_last(g, 1'b1);
          send_occasion(g, occ[g], channel);
        end
        while (u_source1.pending.size() > 1 || u_source2.pending.size() > 1 ||
               fe1_pilot_valid === 1'b1 || fe2_pilot_valid === 1'b1) @(posedge core_clk);
        @(posedge fe1_clk);
        #(0.05);
        if (step < 6) begin
          set_hold_last(1, 1'b0);
          #(2.5 - 0.45 * step);
          set_hold_last(0, 1'b0);
        end else begin
          set_hold_last(0, 1'b0);
          #(0.45 * step - 2.5);
          set_hold_last(1, 1'b0);
        end
        wait_resolved(0);
        wait_resolved(1);
      end

      // a decision and a frame strobe in one cycle: sweep the strobe over the decision
      begin
        occasion  occ;
        channel_t channel[RESOURCES];
        realtime  latency;
        longint   accepted;
        foreach (channel[r]) channel[r] = link(10.0);
        frame_strobe(1);
        wait_events(1);
        occ = simple_occasion('{1}, 8);
        accepted = lasts_accepted(1);
        send_occasion(1, occ, channel);
        while (lasts_accepted(1) == accepted) @(posedge fe2_clk);
        latency = $realtime;
        wait_resolved(1);
        latency = last_report_time[1] - latency;
        frame_strobe(1);
        wait_events(1);
        for (int step = 0; step < 24; step++) begin
          occ = simple_occasion('{1}, 8);
          accepted = lasts_accepted(1);
          send_occasion(1, occ, channel);
          while (lasts_accepted(1) == accepted) @(posedge fe2_clk);
          #(latency - 14.0 + 0.6 * step);
          groups[1].frame_slack = 1;
          frame_strobe(1, 1'b0);
          frame_strobe(1);
          wait_events(1);
        end
      end
      note($sformatf("decision and strobe sweep: %0d decision first, %0d strobe first",
                     groups[1].early_events, groups[1].late_events));
      if (groups[1].early_events == 0 || groups[1].late_events == 0)
        fail("decision and strobe sweep did not cross the collision");
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // review: unequal periods, indication period, DRX-like period
    // ---------------------------------------------------------------------------
    task automatic run_review();
      // group 1: resource 0 strong every second occasion, resource 1 weak in
      // every one, evaluated every fifth frame
      set_group(0, 5, 1, 1, 0, 10);
      set_resource(0, 0, csirs(50, 0));
      set_resource(0, 1, csirs(51, 0));
      // group 2: 20 ms reference period, indications every 2 frames, N310 = 4
      set_group(1, 2, 4, 2, 0, 8);
      set_resource(1, 3, csirs(250, 7));
      enable_all();
      ready_percent = '{60, 40};

      fork
        begin
          for (int n = 0; n < 16; n++) begin
            occasion  occ;
            channel_t channel[RESOURCES];
            channel[0] = link(15.0);
            channel[1] = link(-16.0);
            occ = new();
            if (n % 2 == 0) occ.add_run(0, n, 4, 10);
            occ.add_run(1, n, 4, 10);
            send_occasion(0, occ, channel);
            frame_strobe(0);
          end
        end
        begin
          for (int n = 0; n < 12; n++) begin
            occasion  occ;
            channel_t channel[RESOURCES];
            channel[3] = link(n < 10 ? -16.0 : 10.0);
            occ = simple_occasion('{3}, 12, 2 * n);
            send_occasion(1, occ, channel);
            frame_strobe(1);
            frame_strobe(1);
          end
        end
      join
      drain();
      resource_rewrite_in_grid();
    endtask

    // ---------------------------------------------------------------------------
    // Resource settings rewritten while their occasion's grid is read
    // ---------------------------------------------------------------------------
    // One two-run occasion of group 2 resource 3, with the write of G2_RES3
    // sent lead ns before the last beat is taken. The block may measure it
    // with the old or the new settings, never with both.
    task automatic rewrite_in_grid(resource_cfg_t new_setting, real lead, output int setting);
      occasion          occ;
      expected_occasion expected;
      channel_t         channel[RESOURCES];
      resource_cfg_t    rewritten[RESOURCES];
      beat_t            beats[$];
      realtime          ring_edge;
      realtime          send;
      int               rings;
      logic [1:0]       status;
      logic [31:0]      answer;

      // clean QPSK, at the ceiling under the old settings
      channel[3]             = link(0.0, 0.0, 9000.0);
      channel[3].noise_power = 0.0;
      occ = new();
      occ.add_run(3, 1, 1, 200);
      occ.add_run(3, 1, 2, 200);
      occ.generate_pilots(groups[1].cfg, channel);
      occ.build_beats(beats);
      rewritten    = groups[1].cfg;
      rewritten[3] = new_setting;
      expected = new(occ, groups[1].cfg);
      expected.allow_rewrite(occ, rewritten);
      groups[1].occasions.push_back(expected);

      // all but the last beat stored
      set_hold_last(1, 1'b1);
      source_send(1, beats);
      while (u_source2.pending.size() > 1 || fe2_pilot_valid === 1'b1) @(posedge fe2_clk);

      // The write's header leaves two ring edges after it is issued. The last
      // beat is offered at the first fe2 edge after its release and taken at
      // the next, so it is released 1.5 fe2 periods ahead.
      @(posedge ring_clk);
      ring_edge = $realtime;
      rings     = 0;
      while (ring_edge + (rings + 2) * ring_period + lead - 1.5 * FE2_PERIOD < $realtime + 1.0) rings++;
      send = ring_edge + (rings + 2) * ring_period;
      fe2_take_time.delete();
      record_takes = 1'b1;
      fork
        begin
          #(ring_edge + rings * ring_period + 1.0 - $realtime);
          u_ring_driver.access(CMD_WRITE, SPACE_CORE, 6'(CORE_G2_RES0 + 3), resource_word(new_setting),
                               status, answer);
          if (status != STS_ACK) fail($sformatf("G2_RES3 write in a grid answered %0d", status));
          else board.apply_write(SPACE_CORE, 6'(CORE_G2_RES0 + 3), resource_word(new_setting));
        end
        begin
          #(send + lead - 1.5 * FE2_PERIOD - $realtime);
          set_hold_last(1, 1'b0);
        end
      join
      wait_resolved(1);
      record_takes = 1'b0;
      if (u_ring_driver.access_sent_time > send + 0.001 || u_ring_driver.access_sent_time < send - 0.001
          || fe2_take_time.size() != 1 || fe2_take_time[0] - send > lead + FE2_PERIOD
          || fe2_take_time[0] - send < lead - FE2_PERIOD)
        fail($sformatf("G2_RES3 write aimed %0.1f ns before the last beat missed", lead));
      setting = expected.setting[3];
    endtask

    // The write is swept over the last beat in 3 ns steps, since the two
    // runs are fetched only a few core cycles apart, and the sweep must cross
    // the moment at which the grid takes the settings.
    task automatic resource_rewrite_in_grid();
      resource_cfg_t old_setting;
      resource_cfg_t new_setting;
      real           first_lead;
      real           last_lead;
      int            setting;
      int            outcomes[4];

      old_setting = csirs(20, 40);
      new_setting = csirs(923, 40);
      first_lead  = 92.0;
      last_lead   = 50.0;
      outcomes    = '{0, 0, 0, 0};
      set_resource(1, 3, old_setting);
      for (real lead = first_lead; lead >= last_lead; lead -= 3.0) begin
        rewrite_in_grid(new_setting, lead, setting);
        outcomes[setting + 1]++;
        set_resource(1, 3, old_setting);
      end
      note($sformatf("G2_RES3 written %0.0f to %0.0f ns before the last beat: %0d grids with the old settings, %0d with the new, %0d with neither",
                     first_lead, last_lead, outcomes[SETTING_OLD + 1], outcomes[SETTING_NEW + 1],
                     outcomes[SETTING_NEITHER + 1]));
      if (outcomes[SETTING_OLD + 1] == 0 || outcomes[SETTING_NEW + 1] == 0)
        fail("G2_RES3 sweep did not cross the moment the grid takes its settings");
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // noise: a dead link must read out of sync and start T310
    // ---------------------------------------------------------------------------
    task automatic run_noise();
      set_group(0, 1, 2, 1, 0, 3);
      set_group(1, 1, 1, 1, 0, 2);
      set_resource(0, 0, csirs(33, 0));
      set_resource(0, 5, csirs(34, 40));
      set_resource(1, 2, ssb(3, 404, 0));
      set_resource(1, 6, csirs(35, 0));
      enable_all();

      fork
        begin
          for (int n = 0; n < 8; n++) begin
            occasion  occ;
            channel_t channel[RESOURCES];
            channel[0] = noise_only(real'(1000 + 400000 * n));
            channel[5] = noise_only(3.0e6);
            occ = new();
            occ.add_run(0, n, 4, 24);
            if (n >= 4) occ.add_run(5, n, 7, 24);
            send_occasion(0, occ, channel);
            frame_strobe(0);
          end
        end
        begin
          for (int n = 0; n < 8; n++) begin
            occasion  occ;
            channel_t channel[RESOURCES];
            channel[2] = noise_only(2.0e6);
            channel[6] = silent();
            occ = new();
            for (int symbol = 1; symbol <= 3; symbol++) occ.add_run(2, n, symbol, 24);
            if (n % 2 == 1) occ.add_run(6, n, 9, 6);
            send_occasion(1, occ, channel);
            frame_strobe(1);
          end
        end
      join

      fork
        weak_links(0, '{0, 5});
        weak_links(1, '{2, 6});
      join
      fork
        in_sync_count(0, '{0, 5});
        in_sync_count(1, '{2, 6});
      join
      drain();
      for (int g = 0; g < 2; g++)
        if (groups[g].threshold_reports == 0) fail($sformatf("group %0d: no report at a threshold", g + 1));
    endtask

    // Links near -8 dB, where the correction table steps by 1/4 dB
    task automatic weak_links(int g, int resources[$]);
      for (int n = 0; n < 8; n++) begin
        occasion  occ;
        channel_t channel[RESOURCES];
        foreach (channel[r]) channel[r] = link(-8.4 + 0.15 * n);
        occ = simple_occasion(resources, 64, 20 + n);
        send_occasion(g, occ, channel);
        frame_strobe(g);
      end
      threshold_link(g, resources);
    endtask

    // A reported occasion drawn until a filtered SINR lands within the flag
    // margin of a threshold, where the model takes the block's flags, so
    // that every noise run reaches the band whatever the seed
    task automatic threshold_link(int g, int resources[$]);
      occasion          occ;
      expected_occasion draft;
      channel_t         channel[RESOURCES];
      wait_resolved(g);
      for (int draw = 0; draw < 200; draw++) begin
        foreach (channel[r]) channel[r] = link(-9.0 + 0.05 * (draw % 60));
        occ = simple_occasion(resources, 64, 28);
        occ.generate_pilots(groups[g].cfg, channel);
        draft = new(occ, groups[g].cfg);
        if (groups[g].at_threshold(draft)) begin
          send_occasion(g, occ, channel, 1'b1);
          frame_strobe(g);
          return;
        end
      end
      fail($sformatf("group %0d: no occasion at a threshold in 200 draws", g + 1));
    endtask

    // T310 stopped by exactly N311 = 3 in-sync indications
    task automatic in_sync_count(int g, int resources[$]);
      set_group(g, 1, 1, 3, 0, 50);
      for (int n = 0; n < 5; n++) begin
        occasion  occ;
        channel_t channel[RESOURCES];
        foreach (channel[r]) channel[r] = (n == 0) ? silent() : link(15.0);
        occ = simple_occasion(resources, 12, 40 + n);
        send_occasion(g, occ, channel);
        frame_strobe(g);
      end
      wait_events(g);
    endtask

    // ---------------------------------------------------------------------------
    // errors: each protocol error, then a good occasion
    // ---------------------------------------------------------------------------
    task automatic send_bad(int g, occasion occ, int bad_beat, logic [2:0] resource,
                            logic [6:0] slot, logic [3:0] symbol, bit last_at_bad = 1'b0);
      beat_t    beats[$];
      channel_t channel[RESOURCES];
      foreach (channel[r]) channel[r] = link(10.0);
      occ.generate_pilots(groups[g].cfg, channel);
      occ.build_beats(beats);
      beats[bad_beat].resource = resource;
      beats[bad_beat].slot     = slot;
      beats[bad_beat].symbol   = symbol;
      if (last_at_bad) begin
        beats[bad_beat].last = 1'b1;
        while (beats.size() > bad_beat + 1) void'(beats.pop_back());
      end
      source_send(g, beats);
      source_wait_idle(g);
    endtask

    task automatic check_error_state(int g, logic [3:0] flags, int count, int occasions);
      logic [1:0] space;
      space = (g == 0) ? SPACE_FE1 : SPACE_FE2;
      core_cycles(100);
      check_register(space, FE_STATUS, {16'(count), 12'd0, flags}, 32'hFFFF000F, "error flags and count");
      check_register(space, FE_COUNTS, 32'(occasions), 32'h0000FFFF, "occasions handed over");
    endtask

    task automatic run_errors();
      occasion occ;
      int      good;
      basic_setup();
      write_register(SPACE_CORE, CORE_G1_RES0 + 2, resource_word(csirs(77, 0)));
      good = 0;

      for (int g = 0; g < 2; g++) begin
        int errors;
        errors = 0;
        good   = 0;

        // resource tag going back
        occ = new();
        occ.add_run(2, 1, 1, 4);
        occ.add_run(3, 1, 1, 6);
        send_bad(g, occ, 6, 3'd1, 7'd1, 4'd1);
        errors++;
        check_error_state(g, 4'b0001, errors, good);
        basic_occasion(g);
        frame_strobe(g);
        good++;

        // symbol going back within a resource
        occ = new();
        occ.add_run(0, 4, 5, 4);
        occ.add_run(0, 4, 6, 4);
        occ.add_run(1, 4, 6, 4);
        send_bad(g, occ, 6, 3'd0, 7'd4, 4'd2);
        errors++;
        check_error_state(g, 4'b0011, errors, good);

        // slot going back within a resource, error on the last beat
        occ = new();
        occ.add_run(0, 10, 1, 4);
        occ.add_run(0, 10, 3, 4);
        send_bad(g, occ, 5, 3'd0, 7'd9, 4'd12, 1'b1);
        errors++;
        check_error_state(g, 4'b0011, errors, good);
        basic_occasion(g);
        frame_strobe(g);
        good++;

        // a 25th run
        occ = new();
        for (int run = 0; run < 25; run++) occ.add_run(0, run / 14, run % 14, 2);
        send_bad(g, occ, 48, 3'd0, 7'd1, 4'd10);
        errors++;
        check_error_state(g, 4'b0111, errors, good);
        basic_occasion(g);
        frame_strobe(g);
        good++;

        // a 513th beat
        occ = new();
        occ.add_run(0, 0, 0, 300);
        occ.add_run(1, 0, 0, 220);
        send_bad(g, occ, 512, 3'd1, 7'd0, 4'd0);
        errors++;
        check_error_state(g, 4'b1111, errors, good);

        // resource back on the last beat itself
        occ = new();
        occ.add_run(1, 2, 2, 4);
        occ.add_run(1, 2, 3, 4);
        send_bad(g, occ, 7, 3'd0, 7'd2, 4'd3, 1'b1);
        errors++;
        check_error_state(g, 4'b1111, errors, good);
        basic_occasion(g);
        frame_strobe(g);
        good++;
        wait_resolved(g);
        check_error_state(g, 4'b1111, errors, good);

        // sticky flags and counts clear
        write_register(g == 0 ? SPACE_FE1 : SPACE_FE2, FE_CLEAR, 32'h1);
        check_register(g == 0 ? SPACE_FE1 : SPACE_FE2, FE_STATUS, 32'h0, 32'hFFFF000F, "after CLEAR");
        check_register(g == 0 ? SPACE_FE1 : SPACE_FE2, FE_COUNTS, 32'h0, 32'hFFFFFFFF, "after CLEAR");
      end

      // a disabled ingest takes and discards every beat
      write_register(SPACE_FE2, FE_CTRL, 32'h0);
      occ = simple_occasion('{0, 2}, 15);
      begin
        channel_t channel[RESOURCES];
        foreach (channel[r]) channel[r] = link(5.0);
        send_occasion(1, occ, channel);
      end
      source_wait_idle(1);
      core_cycles(200);
      check_register(SPACE_FE2, FE_COUNTS, {16'd30, 16'd0}, 32'hFFFFFFFF, "disabled ingest");
      write_register(SPACE_FE2, FE_CTRL, 32'h1);
      basic_occasion(1);
      frame_strobe(1);

      // a disabled group is handed over but never measured
      write_register(SPACE_CORE, CORE_CTRL, 32'h2);
      basic_occasion(0);
      source_wait_idle(0);
      core_cycles(600);
      write_register(SPACE_CORE, CORE_CTRL, 32'h3);
      check_register(SPACE_FE1, FE_COUNTS, 32'd1, 32'h0000FFFF, "disabled group");
      basic_occasion(0);
      frame_strobe(0);
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // stall: group 1 stream held not ready while group 2 runs on
    // ---------------------------------------------------------------------------
    task automatic run_stall();
      logic [31:0] value;
      int          reports;
      int          events;
      int          kept;
      set_group(0, 1, 1, 1, 0, 50);
      set_group(1, 1, 1, 1, 1, 8);
      set_resource(0, 0, csirs(61, 0));
      set_resource(0, 1, csirs(62, 4));
      set_resource(0, 2, csirs(63, 9));
      set_resource(1, 0, csirs(900, 3));
      set_resource(1, 2, ssb(1, 222, 0));
      enable_all();

      ready_hold[0]     = 1'b1;
      groups[0].predict = 1'b1;
      reports           = 0;
      events            = 0;
      fork
        begin
          // reports overflow while the few events are kept
          for (int n = 0; n < 4; n++) begin
            occasion  occ;
            channel_t channel[RESOURCES];
            foreach (channel[r]) channel[r] = link(10.0 + r);
            occ = simple_occasion('{0, 1, 2}, 6, n);
            send_occasion(0, occ, channel);
            source_wait_idle(0);
            core_cycles(400);
            groups[0].resolve_without_reports(core_cycle);
            reports += 3;
            frame_strobe(0, 1'b0);
          end
          events = groups[0].expected_events.size();

          // then the events overflow too: out of sync, T310 of 0 frames
          set_group(0, 1, 1, 1, 0, 0);
          for (int n = 0; n < 6; n++) begin
            occasion  occ;
            channel_t channel[RESOURCES];
            channel[0] = noise_only();
            occ = simple_occasion('{0}, 6, 10 + n);
            send_occasion(0, occ, channel);
            source_wait_idle(0);
            core_cycles(400);
            groups[0].resolve_without_reports(core_cycle);
            reports += 1;
            frame_strobe(0, 1'b0);
          end
          events = groups[0].expected_events.size();
        end
        begin
          for (int n = 0; n < 8; n++) begin
            basic_occasion(1, n % 2 == 0 ? 12.0 : -18.0);
            frame_strobe(1);
          end
        end
      join

      // release and drain
      core_cycles(100);
      ready_hold[0] = 1'b0;
      core_cycles(400);
      kept = reports - groups[0].predicted_reports.size();
      if (kept != REPORT_DEPTH && kept != REPORT_DEPTH + 1)
        fail($sformatf("stall: %0d of %0d reports kept", kept, reports));
      check_register(SPACE_CORE, CORE_G1_DROPS, 32'(reports - kept), 32'h0000FFFF, "dropped reports");
      kept = events - groups[0].expected_events.size();
      if (kept != EVENT_DEPTH && kept != EVENT_DEPTH + 1)
        fail($sformatf("stall: %0d of %0d events kept", kept, events));
      check_register(SPACE_CORE, CORE_G1_STATUS, 32'h2, 32'h2, "event overflow");
      groups[0].expected_events.delete();
      groups[0].predicted_reports.delete();
      groups[0].predicted_floor.delete();
      groups[0].predict = 1'b0;

      // clear and carry on
      write_register(SPACE_CORE, CORE_CLEAR, 32'h1);
      check_register(SPACE_CORE, CORE_G1_DROPS, 32'h0, 32'h0000FFFF, "drops after CLEAR");
      check_register(SPACE_CORE, CORE_G1_STATUS, 32'h0, 32'h2, "overflow after CLEAR");
      check_register(SPACE_CORE, CORE_G2_DROPS, 32'h0, 32'h0000FFFF, "group 2 drops");
      read_register(SPACE_CORE, CORE_G2_STATUS, value);
      if (value[1]) fail("group 2 event overflow");
      set_group(0, 1, 1, 1, 0, 50);
      for (int n = 0; n < 3; n++) begin
        occasion  occ;
        channel_t channel[RESOURCES];
        foreach (channel[r]) channel[r] = link(12.0);
        occ = simple_occasion('{0, 2}, 6, 30 + n);
        send_occasion(0, occ, channel);
        frame_strobe(0);
      end
      drain();

      // group 2 held not ready with group 1 idle
      ready_hold[1]     = 1'b1;
      groups[1].predict = 1'b1;
      reports           = 0;
      for (int n = 0; n < 7; n++) begin
        occasion  occ;
        channel_t channel[RESOURCES];
        foreach (channel[r]) channel[r] = link(9.0 + r);
        occ = simple_occasion('{0, 2}, 6, 40 + n);
        send_occasion(1, occ, channel);
        source_wait_idle(1);
        core_cycles(400);
        groups[1].resolve_without_reports(core_cycle);
        reports += 2;
        frame_strobe(1, 1'b0);
      end
      core_cycles(100);
      ready_hold[1] = 1'b0;
      core_cycles(400);
      kept = reports - groups[1].predicted_reports.size();
      if (kept != REPORT_DEPTH && kept != REPORT_DEPTH + 1)
        fail($sformatf("stall: group 2 kept %0d of %0d reports", kept, reports));
      check_register(SPACE_CORE, CORE_G2_DROPS, 32'(reports - kept), 32'h0000FFFF, "group 2 dropped reports");
      groups[1].predicted_reports.delete();
      groups[1].predicted_floor.delete();
      groups[1].predict = 1'b0;
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // Ring access cut by a reset of its target: ERROR, or ACK with valid data
    // ---------------------------------------------------------------------------
    task automatic ring_access_under_reset(logic [1:0] space, logic [5:0] address,
                                           logic [31:0] value_before, logic [31:0] value_after,
                                           bit core, bit fe1, bit fe2, int offset);
      logic [1:0]  status;
      logic [31:0] value;
      fork
        begin
          u_ring_driver.access(CMD_READ, space, address, '0, status, value);
        end
        begin
          repeat (offset) @(posedge ring_clk);
          assert_resets(core, fe1, fe2, 1'b0);
          #(CORE_RESET_MIN);
          release_resets(core, fe1, fe2, 1'b0);
        end
      join
      if (status == STS_ACK && value !== value_before && value !== value_after)
        fail($sformatf("read cut by reset returned %08h", value));
      else if (status != STS_ACK && status != STS_ERROR)
        fail($sformatf("read cut by reset answered %0d", status));
    endtask

    // ---------------------------------------------------------------------------
    // reset_core
    // ---------------------------------------------------------------------------
    task automatic run_reset_core();
      logic [1:0]  status;
      logic [31:0] value;
      basic_setup();
      check_both_groups();

      // frame toggles at 1 before the reset
      frame_strobe(0);
      frame_strobe(1);
      frame_strobe(1);
      wait_events(0);
      wait_events(1);

      // a full grid of group 1 being read, group 2 waiting
      begin
        occasion  occ;
        channel_t channel[RESOURCES];
        longint   accepted;
        foreach (channel[r]) channel[r] = link(6.0);
        occ = new();
        for (int symbol = 0; symbol < 8; symbol++) occ.add_run(0, 1, symbol, 64);
        accepted = lasts_accepted(0);
        send_occasion(0, occ, channel);
        basic_occasion(1);
        while (lasts_accepted(0) == accepted) @(posedge core_clk);
        core_cycles(60);
      end
      assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
      #(CORE_RESET_MIN);
      fork
        begin
          // beats offered across the release
          basic_occasion(1);
        end
        begin
          @(posedge core_clk);
          release_resets(1'b1, 1'b0, 1'b0, 1'b0);
        end
        begin
          // a ring request in the first ring cycle after the release
          @(posedge ring_clk);
          u_ring_driver.access(CMD_READ, SPACE_CORE, CORE_ID, '0, status, value);
          if (status == STS_ACK && value != BLOCK_ID) fail($sformatf("ID after core reset %08h", value));
        end
      join
      recover(1'b1, 1'b0, 1'b0, 1'b0);
      check_register(SPACE_CORE, CORE_CTRL, 32'h0, 32'h3, "after core reset");
      check_register(SPACE_CORE, CORE_G1_STATUS, 32'h0, 32'h00FFFF03, "after core reset");
      basic_setup();
      check_both_groups();
      check_both_groups(-15.0);

      // core reset in each cycle of a ring access to the core bank
      for (int offset = 0; offset < 12; offset++) begin
        ring_access_under_reset(SPACE_CORE, CORE_G2_T310, 32'd8, 32'd100, 1'b1, 1'b0, 1'b0, offset);
        recover(1'b1, 1'b0, 1'b0, 1'b0);
      end
      basic_setup();
      check_both_groups();
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // A front-end reset during a small handover of group g, offset in ns
    // ---------------------------------------------------------------------------
    task automatic fe_reset_in_handover(int g, real offset, real length, bit busy_other);
      occasion  occ;
      channel_t channel[RESOURCES];
      longint   accepted;
      beat_t    spare[$];
      foreach (channel[r]) channel[r] = link(7.0);
      occ = (g == 0) ? simple_occasion('{0, 1}, 24) : simple_occasion('{0, 2}, 24);
      accepted = lasts_accepted(g);
      if (busy_other) begin
        // hand over while the other group's grid is being read
        occasion big;
        longint  other;
        big = new();
        for (int symbol = 0; symbol < 4; symbol++) big.add_run(0, 2, symbol, 64);
        set_hold_last(g, 1'b1);
        send_occasion(g, occ, channel);
        other = lasts_accepted(1 - g);
        send_occasion(1 - g, big, channel);
        while (lasts_accepted(1 - g) == other) @(posedge core_clk);
        set_hold_last(g, 1'b0);
      end else begin
        send_occasion(g, occ, channel);
      end
      while (lasts_accepted(g) == accepted) @(posedge core_clk);
      #(offset);
      assert_resets(1'b0, g == 0, g == 1, 1'b0);
      #(length);
      release_resets(1'b0, g == 0, g == 1, 1'b0);
      recover(1'b0, g == 0, g == 1, 1'b0);
      write_after_reset(g == 0 ? SPACE_FE1 : SPACE_FE2, FE_CTRL, 32'h1);

      // the first occasion after the reset is discarded
      occ = simple_occasion('{0}, 1);
      send_occasion(g, occ, channel);
      source_wait_idle(g);
      basic_occasion(g);
      frame_strobe(g);
      wait_events(g);
    endtask

    // ---------------------------------------------------------------------------
    // reset_fe
    // ---------------------------------------------------------------------------
    task automatic run_reset_fe();
      logic [1:0]  status;
      logic [31:0] value;
      basic_setup();
      check_both_groups();
      frame_strobe(0);
      wait_events(0);

      // a run cut after beat 99, the sender holding beat 100 (toggle at 1)
      fork
        begin
          occasion  occ;
          channel_t channel[RESOURCES];
          beat_t    beats[$];
          beat_t    rest[$];
          longint   discarded;
          longint   first;
          foreach (channel[r]) channel[r] = link(9.0);
          occ = simple_occasion('{0}, 256);
          occ.generate_pilots(groups[0].cfg, channel);
          occ.build_beats(beats);
          first = u_source1.accepted;
          u_source1.send(beats);
          while (u_source1.accepted - first < 100) @(posedge fe1_clk);
          assert_resets(1'b0, 1'b1, 1'b0, 1'b0);
          u_source1.pause = 1'b1;
          #(FE1_RESET_MIN);
          discarded = 256 - (u_source1.accepted - first);
          fork
            release_resets(1'b0, 1'b1, 1'b0, 1'b0);
            begin
              @(posedge ring_clk);
              u_ring_driver.access(CMD_READ, SPACE_FE1, FE_CTRL, '0, status, value);
              if (status == STS_ACK && value[0] !== 1'b0) fail("FE1 CTRL kept its enable through reset");
            end
          join
          recover(1'b0, 1'b1, 1'b0, 1'b0);
          write_after_reset(SPACE_FE1, FE_CTRL, 32'h1);
          u_source1.pause = 1'b0;
          u_source1.wait_idle();
          groups[0].skip_to_last = 1'b0;
          core_cycles(100);
          check_register(SPACE_FE1, FE_COUNTS, {16'(discarded), 16'd0}, 32'hFFFFFFFF, "cut occasion discarded");
          basic_occasion(0);
          frame_strobe(0);
          check_register(SPACE_FE1, FE_COUNTS, {16'(discarded), 16'd1}, 32'hFFFFFFFF, "after the cut occasion");
        end
        begin
          // group 2 carries on
          for (int n = 0; n < 6; n++) begin
            basic_occasion(1, 3.0 * n);
            frame_strobe(1);
          end
        end
      join
      wait_events(0);
      wait_events(1);

      // a reset of group 2 in each phase of its handover
      for (int step = 0; step < 14; step++) fe_reset_in_handover(1, 3.0 * step, FE2_RESET_MIN, 1'b0);
      for (int step = 0; step < 5; step++) fe_reset_in_handover(1, 6.0 * step, FE2_RESET_MIN, 1'b1);
      for (int step = 0; step < 4; step++) fe_reset_in_handover(0, 8.0 * step, FE1_RESET_MIN, 1'b0);

      // a reset in each cycle of a ring access to the front-end bank
      for (int offset = 0; offset < 10; offset++) begin
        ring_access_under_reset(SPACE_FE2, FE_CTRL, 32'h1, 32'h0, 1'b0, 1'b0, 1'b1, offset);
        recover(1'b0, 1'b0, 1'b1, 1'b0);
        write_after_reset(SPACE_FE2, FE_CTRL, 32'h1);
        groups[1].skip_to_last = 1'b1;
      end
      begin
        occasion  occ;
        channel_t channel[RESOURCES];
        foreach (channel[r]) channel[r] = link(7.0);
        occ = simple_occasion('{0}, 1);
        send_occasion(1, occ, channel);
      end
      check_both_groups();
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // reset_ring
    // ---------------------------------------------------------------------------
    task automatic run_reset_ring();
      logic [1:0]  status;
      logic [31:0] value;
      basic_setup();
      fork
        begin
          // traffic goes on untouched by ring resets
          for (int n = 0; n < 10; n++) begin
            check_both_groups(n % 3 == 0 ? -15.0 : 9.0);
          end
        end
        begin
          for (int offset = 0; offset < 16; offset++) begin
            fork
              begin
                u_ring_driver.access(CMD_WRITE, SPACE_CORE, CORE_G1_BUDGET, 32'd1000, status, value);
              end
              begin
                repeat (offset) @(posedge ring_clk);
                assert_resets(1'b0, 1'b0, 1'b0, 1'b1);
                #(RING_RESET_MIN);
                release_resets(1'b0, 1'b0, 1'b0, 1'b1);

                // No byte of a packet caught inside the node may leave. The
                // check waits three edges, because ring_out may still fall
                // that late after a two-cycle reset pulse.
                repeat (3) @(posedge ring_clk);
                u_ring_driver.judge_cuts = 1'b1;
              end
            join
            // first ring cycle after the release: the node's own register
            @(posedge ring_clk);
            u_ring_driver.judge = 1'b1;
            u_ring_driver.access(CMD_READ, SPACE_NODE, 6'd0, '0, status, value);
            if (status != STS_ACK || value != BLOCK_ID)
              fail($sformatf("node ID after ring reset: status %0d value %08h", status, value));
            check_register(SPACE_CORE, CORE_G1_BUDGET, 32'd1000, 32'h000FFFFF, "after ring reset");
            check_register(SPACE_FE2, FE_CTRL, 32'h1, 32'h1, "after ring reset");
          end
        end
      join
      drain();
      ring_reset_at_read_start();
    endtask

    // ---------------------------------------------------------------------------
    // Ring reset as a read of the fe1 bank leaves the node
    // ---------------------------------------------------------------------------
    // Group 1 disabled with three beats discarded, so that a stray CLEAR
    // shows in COUNTS and a stray CTRL write in CTRL
    task automatic discard_three_beats();
      channel_t channel[RESOURCES];
      write_register(SPACE_FE1, FE_CTRL, 32'h0);
      write_register(SPACE_FE1, FE_CLEAR, 32'h1);
      foreach (channel[r]) channel[r] = link(10.0);
      send_occasion(0, simple_occasion('{0}, 3), channel);
      source_wait_idle(0);
      check_register(SPACE_FE1, FE_COUNTS, 32'h0003_0000, '1, "three beats discarded");
    endtask

    // Minimum length of ring_rst_n at the running clock periods: the largest
    // of 2 ring_clk periods and 1 ring_clk period plus 5 core_clk, 4 fe1_clk
    // or 4 fe2_clk periods (RLM block interface, section 7.2)
    function automatic real ring_reset_min();
      real length;
      length = 2.0 * ring_period;
      if (ring_period + 5.0 * core_period > length) length = ring_period + 5.0 * core_period;
      if (ring_period + 4.0 * fe1_period > length) length = ring_period + 4.0 * fe1_period;
      if (ring_period + 4.0 * FE2_PERIOD > length) length = ring_period + 4.0 * FE2_PERIOD;
      return length;
    endfunction

    // Time from a moment to the next rising edge of a clock, from one of its
    // edges and its period
    function automatic real to_next_edge(realtime known_edge, realtime period, realtime moment);
      return known_edge + period * $ceil((moment - known_edge) / period) - moment;
    endfunction

    // The read's data bytes, free in a read, spell a write of CLEAR or CTRL
    // with bit 0 set. Node edge 0 samples H, the access starts at edge 6 and
    // its request rises at edge 7, and the ring reset falls between edges 5
    // and 6. At half rate fe1 can take the mailbox word after edge 8, inside
    // the node's reset, so the send edge is chosen for eight phases of the
    // first fe1 edge after edge 7.
    task automatic ring_reset_at_read_start();
      int  unchanged;
      real earliest;
      real latest;
      real reset_length;

      discard_three_beats();
      fe1_period   = 2.0 * FE1_PERIOD;
      reset_length = ring_reset_min();
      unchanged  = 0;
      earliest   = 100.0;
      latest     = 0.0;
      for (int attempt = 0; attempt < 16; attempt++) begin
        logic [7:0]  register_byte;
        logic [31:0] control;
        logic [31:0] state;
        logic [31:0] counts;
        logic [31:0] clear;
        packet_t     packet;
        realtime     fe1_edge;
        realtime     fe1_step;
        realtime     ring_edge;
        realtime     send;
        real         target;
        real         phase;
        real         error;
        real         best;
        int          rings;

        // D1 names CLEAR in the first eight attempts, CTRL in the others
        register_byte = (attempt < 8) ? {2'b00, FE_CLEAR} : {2'b00, FE_CTRL};
        packet = u_ring_driver.make_packet(CMD_READ, STS_NONE, RING_NODE, SPACE_FE1, FE_STATUS,
                                           {8'h00, 8'h01, register_byte, 8'h43});

        // of the next 24 send edges, the one nearest the phase
        @(posedge fe1_clk);
        fe1_edge = $realtime;
        @(posedge fe1_clk);
        fe1_step = $realtime - fe1_edge;
        fe1_edge = $realtime;
        @(posedge ring_clk);
        ring_edge = $realtime;
        target    = (attempt % 8 + 0.5) * fe1_step / 8.0;
        best      = fe1_step;
        rings     = 0;
        for (int candidate = 0; candidate < 24; candidate++) begin
          send  = ring_edge + (candidate + 2) * ring_period;
          phase = to_next_edge(fe1_edge, fe1_step, send + 8 * ring_period);
          error = (phase > target) ? phase - target : target - phase;
          if (error < best) begin
            best  = error;
            rings = candidate;
          end
        end
        send  = ring_edge + (rings + 2) * ring_period;
        phase = to_next_edge(fe1_edge, fe1_step, send + 8 * ring_period);
        if (phase < earliest) earliest = phase;
        if (phase > latest) latest = phase;

        fork
          begin
            #(ring_edge + rings * ring_period + 1.0 - $realtime);
            u_ring_driver.send_partial(packet, 6);
          end
          begin
            // held for the minimum at the running clock periods
            #(send + 6.5 * ring_period - $realtime);
            assert_resets(1'b0, 1'b0, 1'b0, 1'b1);
            #(reset_length);
            release_resets(1'b0, 1'b0, 1'b0, 1'b1);
            repeat (3) @(posedge ring_clk);
            u_ring_driver.judge_cuts = 1'b1;
          end
        join
        if (u_ring_driver.sent_time > send + 0.001 || u_ring_driver.sent_time < send - 0.001)
          fail($sformatf("fe1 read aimed at %0.3f ns left at %0.3f ns", send, u_ring_driver.sent_time));

        // ring_in_valid is low for this cycle before the next packet
        @(posedge ring_clk);
        u_ring_driver.judge = 1'b1;
        read_register(SPACE_FE1, FE_CTRL, control);
        read_register(SPACE_FE1, FE_STATUS, state);
        read_register(SPACE_FE1, FE_COUNTS, counts);
        read_register(SPACE_FE1, FE_CLEAR, clear);
        if (control != 32'h0 || state != 32'h0 || counts != 32'h0003_0000 || clear != 32'h0) begin
          fail($sformatf("fe1 read cut by a ring reset (D1 %02h, fe1 edge %0.2f ns after node edge 7) changed the bank: CTRL %08h STATUS %08h COUNTS %08h CLEAR %08h",
                         register_byte, phase, control, state, counts, clear));
          discard_three_beats();
        end else begin
          unchanged++;
        end
      end
      fe1_period = FE1_PERIOD;
      note($sformatf("fe1 read cut by a ring reset of %0.3f ns: bank unchanged in %0d of 16, fe1 edge %0.2f to %0.2f ns after node edge 7",
                     reset_length, unchanged, earliest, latest));

      write_register(SPACE_FE1, FE_CTRL, 32'h1);
      check_both_groups();
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // reset_min: minimum lengths, alone and together, swept over transfers
    // ---------------------------------------------------------------------------
    task automatic run_reset_min();
      basic_setup();
      check_both_groups();

      // each reset alone
      for (int step = 0; step < 8; step++) fe_reset_in_handover(0, 2.0 * step, FE1_RESET_MIN, 1'b0);
      for (int step = 0; step < 6; step++) begin
        occasion  occ;
        channel_t channel[RESOURCES];
        longint   accepted;
        foreach (channel[r]) channel[r] = link(7.0);
        occ = simple_occasion('{0, 2}, 24);
        accepted = lasts_accepted(1);
        send_occasion(1, occ, channel);
        while (lasts_accepted(1) == accepted) @(posedge core_clk);
        #(3.0 * step);
        assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
        #(CORE_RESET_MIN);
        release_resets(1'b1, 1'b0, 1'b0, 1'b0);
        recover(1'b1, 1'b0, 1'b0, 1'b0);
        basic_setup();
        check_both_groups();
      end
      assert_resets(1'b0, 1'b0, 1'b0, 1'b1);
      #(RING_RESET_MIN);
      release_resets(1'b0, 1'b0, 1'b0, 1'b1);
      recover(1'b0, 1'b0, 1'b0, 1'b1);
      check_both_groups();

      // all together in mid-traffic
      for (int step = 0; step < 3; step++) begin
        fork
          basic_occasion(0);
          basic_occasion(1);
        join
        core_cycles(10 + 25 * step);
        resets_together();
        recover(1'b1, 1'b1, 1'b1, 1'b1);
        basic_setup();
        check_both_groups();
      end
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // reset_random: from a random start state
    // ---------------------------------------------------------------------------
    task automatic run_reset_random();
      basic_setup();
      check_both_groups();
      check_both_groups(-14.0);
      fork
        basic_occasion(0);
        basic_occasion(1);
      join
      core_cycles(30);
      resets_together();
      recover(1'b1, 1'b1, 1'b1, 1'b1);
      basic_setup();
      check_both_groups();
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // ring: register map and node protocol
    // ---------------------------------------------------------------------------
    typedef struct {
      logic [1:0]  space;
      logic [5:0]  address;
      logic [31:0] reset_value;
      logic [31:0] mask;
      bit          writable;
      bit          readable;
    } register_t;

    function automatic void register_map(ref register_t map[$]);
      map.delete();
      map.push_back('{SPACE_CORE, CORE_CTRL, 32'h0, 32'h3, 1, 1});
      map.push_back('{SPACE_CORE, CORE_G1_BUDGET, 32'd1000, 32'h000FFFFF, 1, 1});
      map.push_back('{SPACE_CORE, CORE_G2_BUDGET, 32'd1000, 32'h000FFFFF, 1, 1});
      map.push_back('{SPACE_CORE, CORE_G1_IND, 32'h00010101, 32'h07FFFFFF, 1, 1});
      map.push_back('{SPACE_CORE, CORE_G1_T310, 32'd100, 32'h0000FFFF, 1, 1});
      map.push_back('{SPACE_CORE, CORE_G2_IND, 32'h00010101, 32'h07FFFFFF, 1, 1});
      map.push_back('{SPACE_CORE, CORE_G2_T310, 32'd100, 32'h0000FFFF, 1, 1});
      map.push_back('{SPACE_CORE, CORE_QLEVEL, {16'(QIN_RESET), 16'(QOUT_RESET)}, 32'hFFFFFFFF, 1, 1});
      for (int r = 0; r < 16; r++)
        map.push_back('{SPACE_CORE, 6'(CORE_G1_RES0 + r), 32'h0, 32'h07FF7FFF, 1, 1});
      for (int i = 0; i < 16; i++)
        map.push_back('{SPACE_CORE, 6'(CORE_BLER0 + i), {16'(BLER_RESET[2 * i + 1]), 16'(BLER_RESET[2 * i])},
                        32'hFFFFFFFF, 1, 1});
      map.push_back('{SPACE_CORE, CORE_G1_STATUS, 32'h0, 32'h00FFFF03, 0, 1});
      map.push_back('{SPACE_CORE, CORE_G1_DROPS, 32'h0, 32'h0000FFFF, 0, 1});
      map.push_back('{SPACE_CORE, CORE_G2_STATUS, 32'h0, 32'h00FFFF03, 0, 1});
      map.push_back('{SPACE_CORE, CORE_G2_DROPS, 32'h0, 32'h0000FFFF, 0, 1});
      map.push_back('{SPACE_CORE, CORE_CLEAR, 32'h0, 32'hFFFFFFFF, 1, 1});
      map.push_back('{SPACE_CORE, CORE_TIMEBASE, 32'h0, 32'h0, 0, 1});
      map.push_back('{SPACE_CORE, CORE_ID, BLOCK_ID, 32'hFFFFFFFF, 0, 1});
      for (int g = 0; g < 2; g++) begin
        logic [1:0] space;
        space = (g == 0) ? SPACE_FE1 : SPACE_FE2;
        map.push_back('{space, FE_CTRL, 32'h0, 32'h1, 1, 1});
        map.push_back('{space, FE_STATUS, 32'h0, 32'hFFFF000F, 0, 1});
        map.push_back('{space, FE_COUNTS, 32'h0, 32'hFFFFFFFF, 0, 1});
        map.push_back('{space, FE_CLEAR, 32'h0, 32'hFFFFFFFF, 1, 1});
      end
    endfunction

    task automatic expect_status(logic [1:0] cmd, logic [1:0] space, logic [5:0] address,
                                 logic [31:0] data, logic [1:0] expected, string what);
      logic [1:0]  status;
      logic [31:0] value;
      u_ring_driver.request_once(cmd, space, address, data, status, value);
      if (status != expected)
        fail($sformatf("%s: space %0d register %02h answered %0d, expected %0d", what, space,
                       address, status, expected));
    endtask

    task automatic expect_passed(packet_t packet, string what);
      packet_t reply;
      bit                    ok;
      u_ring_driver.transact(packet, reply, ok);
      if (!ok || reply != packet) fail($sformatf("%s packet changed or lost", what));
    endtask

    function automatic int takes_before(realtime moment);
      int count;
      count = 0;
      foreach (fe2_take_time[i]) if (fe2_take_time[i] < moment) count++;
      return count;
    endfunction

    // A disabled group 2 discards a beat in every cycle, so its discard count
    // dates each access of the fe2 bank. The bank must act once, within six
    // fe2_clk periods of the first reply, which covers the two synchronizer
    // stages, its start cycle and the counter register.
    task automatic mailbox_while_discarding();
      beat_t       beats[$];
      beat_t       beat;
      logic [1:0]  status;
      logic [31:0] value;
      realtime     done_by;
      int          base;
      int          clear_low;
      int          clear_high;
      int          low;
      int          high;

      beat.data     = '0;
      beat.resource = '0;
      beat.slot     = '0;
      beat.symbol   = '0;
      beat.last     = 1'b0;
      for (int i = 0; i < 600; i++) beats.push_back(beat);
      write_register(SPACE_FE2, FE_CLEAR, 32'h1);

      // CLEAR in mid-stream
      fe2_take_time.delete();
      record_takes = 1'b1;
      source_send(1, beats);

      // The last handshake has returned to idle, so the first attempt starts the access.
      repeat (10) @(posedge ring_clk);
      u_ring_driver.access(CMD_WRITE, SPACE_FE2, FE_CLEAR, 32'h1, status, value);
      if (status != STS_ACK) fail($sformatf("CLEAR in mid-stream answered %0d", status));
      done_by = u_ring_driver.access_reply_time + 6 * FE2_PERIOD;
      source_wait_idle(1);
      repeat (10) @(posedge ring_clk);
      record_takes = 1'b0;
      clear_low  = fe2_take_time.size() - takes_before(done_by);
      clear_high = fe2_take_time.size() - takes_before(u_ring_driver.access_sent_time);
      read_register(SPACE_FE2, FE_COUNTS, value);
      base = int'(value[31:16]);
      if (base < clear_low || base > clear_high)
        fail($sformatf("fe2 CLEAR in mid-stream left %0d discarded beats, expected %0d to %0d",
                       base, clear_low, clear_high));

      // COUNTS read in mid-stream
      fe2_take_time.delete();
      record_takes = 1'b1;
      source_send(1, beats);
      repeat (10) @(posedge ring_clk);
      u_ring_driver.access(CMD_READ, SPACE_FE2, FE_COUNTS, '0, status, value);
      low  = base + takes_before(u_ring_driver.access_sent_time);
      high = base + takes_before(u_ring_driver.access_reply_time + 6 * FE2_PERIOD);
      if (status != STS_ACK || int'(value[31:16]) < low || int'(value[31:16]) > high)
        fail($sformatf("fe2 COUNTS read in mid-stream: status %0d, %0d discarded beats, expected %0d to %0d",
                       status, value[31:16], low, high));
      note($sformatf("fe2 mailbox in mid-stream: CLEAR left %0d (%0d to %0d), COUNTS read %0d (%0d to %0d)",
                     base, clear_low, clear_high, value[31:16], low, high));
      source_wait_idle(1);
      record_takes = 1'b0;
    endtask

    task automatic run_ring();
      register_t   map[$];
      logic [1:0]  status;
      logic [31:0] value;
      logic [31:0] pattern;
      logic [31:0] time_a;
      logic [31:0] time_b;

      register_map(map);

      // node register, answered at once
      expect_status(CMD_READ, SPACE_NODE, 6'd0, '0, STS_ACK, "node ID");
      u_ring_driver.request_once(CMD_READ, SPACE_NODE, 6'd0, '0, status, value);
      if (value != BLOCK_ID) fail($sformatf("node ID %08h", value));
      u_ring_driver.access(CMD_WRITE, SPACE_NODE, 6'd0, 32'h1234, status, value);
      if (status != STS_ERROR) fail("write to the node ID accepted");
      u_ring_driver.access(CMD_READ, SPACE_NODE, 6'd1, '0, status, value);
      if (status != STS_ERROR) fail("node register 1 mapped");

      // reset values
      foreach (map[i]) begin
        if (map[i].mask != 0) check_register(map[i].space, map[i].address, map[i].reset_value,
                                             map[i].mask, "reset value");
      end

      // write and read back, read-only and write-only behaviour
      foreach (map[i]) begin
        pattern = $urandom();
        if (map[i].address == CORE_CTRL && map[i].space == SPACE_CORE) pattern[1:0] = 2'b00;
        if (map[i].writable && !(map[i].space == SPACE_CORE && map[i].address == CORE_CLEAR)
            && !(map[i].space != SPACE_CORE && map[i].address == FE_CLEAR)) begin
          write_register(map[i].space, map[i].address, pattern);
          check_register(map[i].space, map[i].address, pattern, map[i].mask, "written");
          write_register(map[i].space, map[i].address, map[i].reset_value);
        end else if (map[i].writable) begin
          write_register(map[i].space, map[i].address, 32'h0);
          check_register(map[i].space, map[i].address, 32'h0, 32'hFFFFFFFF, "write-only");
        end else begin
          read_register(map[i].space, map[i].address, value);
          u_ring_driver.access(CMD_WRITE, map[i].space, map[i].address, ~value, status, pattern);
          if (status != STS_ERROR)
            fail($sformatf("write to read-only space %0d register %02h answered %0d",
                           map[i].space, map[i].address, status));
          if (map[i].address != CORE_TIMEBASE || map[i].space != SPACE_CORE)
            check_register(map[i].space, map[i].address, value, '1, "read-only");
        end
      end

      // unmapped addresses
      for (int address = 6'h2F; address < 64; address += 3) begin
        u_ring_driver.access(CMD_READ, SPACE_CORE, 6'(address), '0, status, value);
        if (status != STS_ERROR) fail($sformatf("core register %02h mapped", address));
        u_ring_driver.access(CMD_WRITE, SPACE_CORE, 6'(address), '1, status, value);
        if (status != STS_ERROR) fail($sformatf("core register %02h writable", address));
      end
      for (int address = 4; address < 64; address += 9) begin
        u_ring_driver.access(CMD_READ, SPACE_FE1, 6'(address), '0, status, value);
        if (status != STS_ERROR) fail($sformatf("fe1 register %02h mapped", address));
        u_ring_driver.access(CMD_WRITE, SPACE_FE2, 6'(address), '0, status, value);
        if (status != STS_ERROR) fail($sformatf("fe2 register %02h writable", address));
      end

      // timebase runs
      read_register(SPACE_CORE, CORE_TIMEBASE, time_a);
      read_register(SPACE_CORE, CORE_TIMEBASE, time_b);
      if (time_a == time_b) fail("timebase stands still");

      // mailbox: fe1_clk stands still to hold an access in flight
      fe1_clock_hold = 1'b1;
      expect_status(CMD_READ, SPACE_FE1, FE_CTRL, '0, STS_RETRY, "first request");
      expect_status(CMD_READ, SPACE_CORE, CORE_G1_T310, '0, STS_RETRY, "request while busy");
      expect_status(CMD_READ, SPACE_FE1, FE_CTRL, '0, STS_RETRY, "same request while busy");
      fe1_clock_hold = 1'b0;
      repeat (10) @(posedge ring_clk);
      expect_status(CMD_READ, SPACE_CORE, CORE_G1_T310, '0, STS_RETRY, "changed request");
      repeat (10) @(posedge ring_clk);
      u_ring_driver.request_once(CMD_READ, SPACE_CORE, CORE_G1_T310, '0, status, value);
      if (status != STS_ACK || value != 32'd100)
        fail($sformatf("held result: status %0d value %08h", status, value));
      expect_status(CMD_READ, SPACE_CORE, CORE_G1_T310, '0, STS_RETRY, "request after the result");
      repeat (10) @(posedge ring_clk);
      expect_status(CMD_WRITE, SPACE_CORE, CORE_G1_T310, 32'd77, STS_RETRY, "write replacing a result");
      repeat (10) @(posedge ring_clk);
      expect_status(CMD_READ, SPACE_CORE, CORE_G1_T310, '0, STS_RETRY, "read replacing a write result");
      repeat (10) @(posedge ring_clk);
      u_ring_driver.request_once(CMD_READ, SPACE_CORE, CORE_G1_T310, '0, status, value);
      if (status != STS_ACK || value != 32'd77)
        fail($sformatf("write before the changed request: status %0d value %08h", status, value));
      write_register(SPACE_CORE, CORE_G1_T310, 32'd100);
      mailbox_while_discarding();

      // framing errors: nothing forwarded, nothing written
      for (int bytes = 1; bytes < 6; bytes++) begin
        u_ring_driver.send_partial(u_ring_driver.make_packet(CMD_WRITE, STS_NONE, RING_NODE, SPACE_CORE,
                                                             CORE_G2_BUDGET, 32'd5), bytes);
        repeat (12) @(posedge ring_clk);
        if (u_ring_driver.received.size() != 0) fail($sformatf("partial packet of %0d bytes forwarded", bytes));
        expect_status(CMD_READ, SPACE_CORE, CORE_G2_BUDGET, '0, STS_RETRY, "request after framing error");
        repeat (10) @(posedge ring_clk);
        u_ring_driver.request_once(CMD_READ, SPACE_CORE, CORE_G2_BUDGET, '0, status, value);
        if (status != STS_ACK || value != 32'd1000)
          fail($sformatf("after framing error: status %0d value %08h", status, value));
      end

      // packets for others pass unchanged
      expect_passed(u_ring_driver.make_packet(CMD_WRITE, STS_NONE, 4'd5, SPACE_CORE, CORE_CTRL, 32'h3), "other node");
      expect_passed(u_ring_driver.make_packet(CMD_READ, STS_NONE, 4'd0, SPACE_NODE, 6'd0, 32'h0), "node 0");
      expect_passed(u_ring_driver.make_packet(CMD_NOP, STS_NONE, RING_NODE, SPACE_CORE, CORE_CTRL, 32'h3), "NOP");
      expect_passed(u_ring_driver.make_packet(CMD_WRITE, STS_ACK, RING_NODE, SPACE_CORE, CORE_CTRL, 32'h3), "answered");
      expect_passed(u_ring_driver.make_packet(CMD_READ, STS_RETRY, RING_NODE, SPACE_CORE, CORE_ID, 32'h0), "retried");
      check_register(SPACE_CORE, CORE_CTRL, 32'h0, 32'h3, "after foreign packets");

      // the block still measures with the restored settings
      basic_setup();
      check_both_groups();
      drain();
    endtask

  endclass

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    string   test;
    realtime limit;
    bench    runner;
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    limit = 2.0e6;

    fork
      begin
        #(limit);
        fail($sformatf("watchdog: %s did not finish in %0t ns", test, limit));
        $finish;
      end
    join_none

    runner = new();
    if (test == "reset_random" || test == "reset_min")
      runner.start_up(1'b1);
    else
      runner.start_up(1'b0);

    note($sformatf("run %s, core period %0.3f ns", test, core_period));
    case (test)
      "workload":     runner.run_workload();
      "traffic":      runner.run_traffic();
      "review":       runner.run_review();
      "noise":        runner.run_noise();
      "errors":       runner.run_errors();
      "stall":        runner.run_stall();
      "reset_core":   runner.run_reset_core();
      "reset_fe":     runner.run_reset_fe();
      "reset_ring":   runner.run_reset_ring();
      "reset_min":    runner.run_reset_min();
      "reset_random": runner.run_reset_random();
      "ring":         runner.run_ring();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    for (int g = 0; g < 2; g++) begin
      note($sformatf("group %0d: %0d reports (%0d exact samples, %0d at a threshold), %0d decisions, %0d events checked, %0d reports in resets, worst sample error %0d LSB, %0d occasions drawn again",
                     g + 1, groups[g].reports_checked, groups[g].exact_samples, groups[g].threshold_reports,
                     groups[g].decisions, groups[g].events_checked, groups[g].flushed_reports,
                     groups[g].worst_sample_error, groups[g].redrawn));
      if (groups[g].got_events.size() > 0)
        fail($sformatf("group %0d: %0d events left over", g + 1, groups[g].got_events.size()));
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
