// -----------------------------------------------------------------------------
// rlm_indication.sv : frame-aligned indications, T310 and report stream
// -----------------------------------------------------------------------------
module rlm_indication
  import rlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fe_in_reset,
  input  logic        frame_toggle,
  input  logic [7:0]  period,
  input  logic [7:0]  n310,
  input  logic [7:0]  n311,
  input  logic [15:0] t310,
  input  logic        clear,
  input  logic        decision_valid,
  input  logic        decision_oos,
  input  logic        decision_is,
  input  logic        report_valid,
  input  logic [31:0] report_data,
  output logic        ind_valid,
  input  logic        ind_ready,
  output logic [31:0] ind_data,
  output logic        t310_running,
  output logic        event_overflow,
  output logic [7:0]  n310_count,
  output logic [7:0]  n311_count,
  output logic [15:0] drop_count
);

  localparam int EVENT_PTR_W  = $clog2(EVENT_DEPTH);
  localparam int REPORT_PTR_W = $clog2(REPORT_DEPTH);
  localparam int EVENT_W      = 28;
  localparam int QUIET_CYCLES = 6;

  // ---------------------------------------------------------------------------
  // Frame strobe
  // ---------------------------------------------------------------------------
  logic       toggle_sync;
  logic [1:0] toggle_delay;
  logic       toggle_reference;
  logic [2:0] quiet_count;
  logic       quiet;
  logic       strobe;

  rlm_sync #(
    .STAGES      (3),
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_frame_sync (
    .clk (clk),
    .rst (rst),
    .d   (frame_toggle),
    .q   (toggle_sync)
  );

  // Two extra stages hold back a toggle flip caused by a front-end reset
  // until fe_in_reset is seen, since either synchronizer may resolve a cycle
  // early or late.
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_delay     <= '0;
      toggle_reference <= 1'b0;
    end else begin
      toggle_delay     <= {toggle_delay[0], toggle_sync};
      toggle_reference <= toggle_delay[1];
    end
  end

  // The chain restarts from zero after a core reset, so the reference
  // follows it without strobes until the chain is full. The same window
  // follows the end of a front-end reset.
  always_ff @(posedge clk) begin
    if (rst || fe_in_reset) begin
      quiet_count <= 3'(QUIET_CYCLES);
    end else if (quiet_count != 3'd0) begin
      quiet_count <= quiet_count - 3'd1;
    end
  end

  assign quiet  = fe_in_reset || (quiet_count != 3'd0);
  assign strobe = !quiet && (toggle_delay[1] != toggle_reference);

  // ---------------------------------------------------------------------------
  // Frame counter and indication period
  // ---------------------------------------------------------------------------
  logic [15:0] frame_count;
  logic [15:0] frame_count_next;
  logic [7:0]  period_phase;
  logic [8:0]  period_phase_next;
  logic [8:0]  period_length;
  logic        boundary;

  assign frame_count_next  = strobe ? frame_count + 16'd1 : frame_count;
  assign period_length     = (period == 8'd0) ? 9'd1 : {1'b0, period};
  assign period_phase_next = {1'b0, period_phase} + 9'd1;
  assign boundary          = strobe && (period_phase_next >= period_length);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count  <= '0;
      period_phase <= '0;
    end else begin
      frame_count <= frame_count_next;
      if (boundary) begin
        period_phase <= '0;
      end else if (strobe) begin
        period_phase <= period_phase_next[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held decision
  // ---------------------------------------------------------------------------
  logic held_valid;
  logic held_oos;
  logic held_is;
  logic current_valid;
  logic current_oos;
  logic current_is;

  // A decision in the same cycle as a boundary is evaluated at it. No
  // boundary falls while fe_in_reset is high, so its decisions are lost.
  assign current_valid = decision_valid || held_valid;
  assign current_oos   = decision_valid ? decision_oos : held_oos;
  assign current_is    = decision_valid ? decision_is : held_is;

  always_ff @(posedge clk) begin
    if (rst || fe_in_reset || boundary) begin
      held_valid <= 1'b0;
      held_oos   <= 1'b0;
      held_is    <= 1'b0;
    end else if (decision_valid) begin
      held_valid <= 1'b1;
      held_oos   <= decision_oos;
      held_is    <= decision_is;
    end
  end

  // ---------------------------------------------------------------------------
  // Radio link failure counters and T310
  // ---------------------------------------------------------------------------
  logic [7:0]  n310_limit;
  logic [7:0]  n311_limit;
  logic [15:0] t310_timer;
  logic        expiry;
  logic        running_after_expiry;
  logic [7:0]  n310_after_expiry;
  logic [7:0]  n311_after_expiry;
  logic        indicate_oos;
  logic        indicate_is;
  logic [7:0]  n310_incremented;
  logic [7:0]  n311_incremented;
  logic        t310_start;
  logic        t310_stop;
  logic [7:0]  indication_count;

  assign n310_limit = (n310 == 8'd0) ? 8'd1 : n310;
  assign n311_limit = (n311 == 8'd0) ? 8'd1 : n311;

  // Timer step first, then the indication of the same strobe
  assign expiry               = strobe && t310_running && (t310_timer <= 16'd1);
  assign running_after_expiry = t310_running && !expiry;
  assign n310_after_expiry    = expiry ? 8'd0 : n310_count;
  assign n311_after_expiry    = expiry ? 8'd0 : n311_count;

  assign indicate_is  = boundary && current_valid && current_is;
  assign indicate_oos = boundary && current_valid && current_oos && !current_is;

  assign n310_incremented = n310_after_expiry + 8'd1;
  assign n311_incremented = n311_after_expiry + 8'd1;

  assign t310_start = indicate_oos && !running_after_expiry && (n310_incremented >= n310_limit);
  assign t310_stop  = indicate_is && running_after_expiry && (n311_incremented >= n311_limit);

  always_comb begin
    indication_count = 8'd0;
    if (indicate_oos) begin
      indication_count = running_after_expiry ? n310_after_expiry : n310_incremented;
    end else if (indicate_is) begin
      indication_count = running_after_expiry ? n311_incremented : n311_after_expiry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t310_running <= 1'b0;
      t310_timer   <= '0;
      n310_count   <= '0;
      n311_count   <= '0;
    end else begin
      if (t310_start) begin
        t310_running <= 1'b1;
        t310_timer   <= t310;
      end else if (expiry || t310_stop) begin
        t310_running <= 1'b0;
      end else if (strobe && t310_running) begin
        t310_timer <= t310_timer - 16'd1;
      end

      if (indicate_oos) begin
        n311_count <= 8'd0;
        if (t310_start) begin
          n310_count <= 8'd0;
        end else if (!running_after_expiry) begin
          n310_count <= n310_incremented;
        end
      end else if (indicate_is) begin
        n310_count <= 8'd0;
        if (running_after_expiry && !t310_stop) begin
          n311_count <= n311_incremented;
        end else begin
          n311_count <= 8'd0;
        end
      end else if (expiry) begin
        n310_count <= 8'd0;
        n311_count <= 8'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event words, in stream order
  // ---------------------------------------------------------------------------
  logic [2:0]         event_present;
  logic               event_oos;
  logic               event_start;
  logic [7:0]         event_count_field;
  logic [EVENT_W-1:0] event_word [3];
  logic [1:0]         event_number;
  logic [EVENT_W-1:0] event_packed [3];

  // Events are queued one cycle after the strobe, to keep the queue write
  // enables off the decision path. frame_count then holds the strobe's count.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_present     <= '0;
      event_oos         <= 1'b0;
      event_start       <= 1'b0;
      event_count_field <= '0;
    end else begin
      event_present     <= {t310_start || t310_stop, indicate_oos || indicate_is, expiry};
      event_oos         <= indicate_oos;
      event_start       <= t310_start;
      event_count_field <= indication_count;
    end
  end

  assign event_word[0] = {IND_T310_EXPIRY, 8'd0, frame_count};
  assign event_word[1] = {event_oos ? IND_OUT_OF_SYNC : IND_IN_SYNC, event_count_field, frame_count};
  assign event_word[2] = {event_start ? IND_T310_START : IND_T310_STOP, 8'd0, frame_count};

  assign event_number = 2'(event_present[0]) + 2'(event_present[1]) + 2'(event_present[2]);

  // Pack the present events to the front
  always_comb begin
    event_packed[0] = event_word[2];
    if (event_present[0]) begin
      event_packed[0] = event_word[0];
    end else if (event_present[1]) begin
      event_packed[0] = event_word[1];
    end
    event_packed[1] = event_word[2];
    if (event_present[0] && event_present[1]) begin
      event_packed[1] = event_word[1];
    end
    event_packed[2] = event_word[2];
  end

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------
  logic [EVENT_W-1:0]     event_entry [EVENT_DEPTH];
  logic [EVENT_PTR_W-1:0] event_write_pointer;
  logic [EVENT_PTR_W-1:0] event_read_pointer;
  logic [EVENT_PTR_W:0]   event_count;
  logic [EVENT_PTR_W:0]   event_space;
  logic [1:0]             event_accepted;
  logic                   event_dropped;
  logic [EVENT_PTR_W:0]   event_count_after_push;
  logic                   event_pop;

  // Space is taken at the start of the cycle, so a word leaving in the same
  // cycle makes no room. This keeps ind_ready off the write decision.
  assign event_space    = (EVENT_PTR_W+1)'(EVENT_DEPTH) - event_count;
  assign event_accepted = ({2'b0, event_number} > event_space) ? event_space[1:0] : event_number;
  assign event_dropped  = {2'b0, event_number} > event_space;
  assign event_count_after_push = event_count + (EVENT_PTR_W+1)'(event_accepted);

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_event_entry
    logic [EVENT_PTR_W-1:0] offset;
    logic                   write;
    logic                   entry_clock;
    logic [EVENT_W-1:0]     entry;

    assign offset = EVENT_PTR_W'(i) - event_write_pointer;
    assign write  = {1'b0, offset} < {2'b0, event_accepted};

    rlm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .rst         (rst),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= event_packed[offset[1] ? 2 : offset[0] ? 1 : 0];
      end
    end

    assign event_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_write_pointer <= '0;
      event_read_pointer  <= '0;
      event_count         <= '0;
      event_overflow      <= 1'b0;
    end else begin
      event_write_pointer <= event_write_pointer + EVENT_PTR_W'(event_accepted);
      if (event_pop) begin
        event_read_pointer <= event_read_pointer + 1'b1;
        event_count        <= event_count_after_push - 1'b1;
      end else begin
        event_count <= event_count_after_push;
      end
      if (event_dropped) begin
        event_overflow <= 1'b1;
      end else if (clear) begin
        event_overflow <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report queue
  // ---------------------------------------------------------------------------
  logic [31:0]             report_entry [REPORT_DEPTH];
  logic [REPORT_PTR_W-1:0] report_write_pointer;
  logic [REPORT_PTR_W-1:0] report_read_pointer;
  logic [REPORT_PTR_W:0]   report_count;
  logic                    report_push;
  logic                    report_dropped;
  logic [REPORT_PTR_W:0]   report_count_after_push;
  logic                    report_pop;

  assign report_push    = report_valid && (report_count != (REPORT_PTR_W+1)'(REPORT_DEPTH));
  assign report_dropped = report_valid && !report_push;
  assign report_count_after_push = report_count + (REPORT_PTR_W+1)'(report_push);

  for (genvar i = 0; i < REPORT_DEPTH; i++) begin : g_report_entry
    logic        write;
    logic        entry_clock;
    logic [31:0] entry;

    assign write = report_push && (report_write_pointer == REPORT_PTR_W'(i));

    rlm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .rst         (rst),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= report_data;
      end
    end

    assign report_entry[i] = entry;
  end

  // A clear and a drop in the same cycle leave a count of one
  always_ff @(posedge clk) begin
    if (rst) begin
      report_write_pointer <= '0;
      report_read_pointer  <= '0;
      report_count         <= '0;
      drop_count           <= '0;
    end else begin
      report_write_pointer <= report_write_pointer + REPORT_PTR_W'(report_push);
      if (report_pop) begin
        report_read_pointer <= report_read_pointer + 1'b1;
        report_count        <= report_count_after_push - 1'b1;
      end else begin
        report_count <= report_count_after_push;
      end
      if (clear) begin
        drop_count <= {15'd0, report_dropped};
      end else if (report_dropped && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream register
  // ---------------------------------------------------------------------------
  logic        output_load;
  logic        event_waiting;
  logic        report_waiting;
  logic [31:0] next_word;

  assign event_waiting  = event_count != '0;
  assign report_waiting = report_count != '0;
  assign output_load    = !ind_valid || ind_ready;
  assign event_pop      = output_load && event_waiting;
  assign report_pop     = output_load && report_waiting && !event_waiting;

  always_comb begin
    next_word = report_entry[report_read_pointer];
    if (event_waiting) begin
      next_word = {event_entry[event_read_pointer][27:24], 4'd0, event_entry[event_read_pointer][23:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ind_valid <= 1'b0;
      ind_data  <= '0;
    end else if (output_load) begin
      ind_valid <= event_waiting || report_waiting;
      ind_data  <= next_word;
    end
  end

endmodule
