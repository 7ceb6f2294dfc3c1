// -----------------------------------------------------------------------------
// rlm_ingest.sv : front-end pilot intake and run descriptors
// -----------------------------------------------------------------------------
module rlm_ingest
  import rlm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    pilot_valid,
  output logic                    pilot_ready,
  input  logic [63:0]             pilot_data,
  input  logic [2:0]              pilot_resource,
  input  logic [6:0]              pilot_slot,
  input  logic [3:0]              pilot_symbol,
  input  logic                    pilot_last,
  input  logic                    frame_start,
  output logic                    frame_toggle,

  output logic                    wr_en,
  output logic [BEAT_W-1:0]       wr_beat,
  output logic [63:0]             wr_data,

  output logic                    hand_start,
  input  logic                    hand_busy,
  input  logic                    hand_done,
  input  logic                    core_in_reset,
  input  logic                    core_busy,
  output run_desc_t [RUNS-1:0]    run_desc,
  output logic [RUN_W-1:0]        run_count,
  output logic [BEAT_COUNT_W-1:0] beat_count,

  input  logic                    enable,
  input  logic                    clear,
  output logic [3:0]              error_flags,
  output logic [15:0]             error_count,
  output logic [15:0]             occasion_count,
  output logic [15:0]             discard_count
);

  localparam int ERROR_RESOURCE_BACK = 0;
  localparam int ERROR_TIME_BACK     = 1;
  localparam int ERROR_RUN_OVERFLOW  = 2;
  localparam int ERROR_BEAT_OVERFLOW = 3;

  // Stream state
  logic                    open;
  logic                    skip;
  logic                    due;
  logic                    held;
  logic                    accepting;
  logic                    take;

  // Input stage
  logic                    input_clock;
  logic                    beat_valid;
  logic                    beat_kept_mode;
  logic                    beat_last;
  logic [2:0]              beat_resource;
  logic [6:0]              beat_slot;
  logic [3:0]              beat_symbol;
  logic [63:0]             beat_data;

  // Occasion state
  logic [BEAT_COUNT_W-1:0] beat_index;
  logic [RUN_W-1:0]        runs_seen;
  logic [RUN_W-1:0]        runs_next;
  logic [2:0]              run_resource;
  logic [6:0]              run_slot;
  logic [3:0]              run_symbol;

  // Beat checks
  logic                    kept;
  logic                    first_beat;
  logic                    same_run;
  logic [3:0]              error_kind;
  logic                    error;
  logic                    new_run;
  logic                    complete;
  logic                    discarded;
  logic [RUN_W-1:0]        run_index;
  run_desc_t               descriptor;
  logic [RUNS-1:0]         descriptor_write;

  // ---------------------------------------------------------------------------
  // Frame strobe
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_toggle <= 1'b0;
    end else if (frame_start) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Ready falls behind a kept last beat until the beat is checked, so that
  // the next occasion cannot enter before the handover is decided.
  assign accepting   = open && !due && !held && !(beat_valid && beat_last && beat_kept_mode);
  assign pilot_ready = !rst && (accepting || !enable);
  assign take        = pilot_valid && pilot_ready;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid     <= 1'b0;
      beat_kept_mode <= 1'b0;
    end else begin
      beat_valid     <= take;
      beat_kept_mode <= take && enable;
    end
  end

  rlm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (rst) begin
      beat_last     <= 1'b0;
      beat_resource <= '0;
      beat_slot     <= '0;
      beat_symbol   <= '0;
    end else begin
      beat_last     <= pilot_last;
      beat_resource <= pilot_resource;
      beat_slot     <= pilot_slot;
      beat_symbol   <= pilot_symbol;
    end
  end

  // Pilot data only goes to the buffer and is qualified by beat_valid
  always_ff @(posedge input_clock) begin
    beat_data <= pilot_data;
  end

  // ---------------------------------------------------------------------------
  // Beat checks
  // ---------------------------------------------------------------------------
  assign kept       = beat_valid && beat_kept_mode && !skip;
  assign first_beat = (beat_index == '0);
  assign same_run   = !first_beat
                      && (beat_resource == run_resource)
                      && ({beat_slot, beat_symbol} == {run_slot, run_symbol});
  assign new_run    = kept && !first_beat && !same_run;

  always_comb begin
    error_kind = '0;
    error_kind[ERROR_RESOURCE_BACK] = kept && !first_beat && (beat_resource < run_resource);
    error_kind[ERROR_TIME_BACK]     = kept && !first_beat && (beat_resource == run_resource)
                                      && ({beat_slot, beat_symbol} < {run_slot, run_symbol});
    error_kind[ERROR_RUN_OVERFLOW]  = new_run && (runs_seen == RUN_W'(RUNS));
    error_kind[ERROR_BEAT_OVERFLOW] = kept && (beat_index == BEAT_COUNT_W'(BEATS));
  end

  assign error     = |error_kind;
  assign complete  = kept && !error && beat_last;
  assign discarded = beat_valid && (!beat_kept_mode || skip || error);

  // ---------------------------------------------------------------------------
  // Buffer write
  // ---------------------------------------------------------------------------
  // A beat that fails a tag check is still written, and its occasion is
  // dropped. The 513th beat is not written, because its row would wrap.
  assign wr_en   = kept && (beat_index != BEAT_COUNT_W'(BEATS));
  assign wr_beat = beat_index[BEAT_W-1:0];
  assign wr_data = beat_data;

  // ---------------------------------------------------------------------------
  // Occasion state
  // ---------------------------------------------------------------------------
  always_comb begin
    if (first_beat) begin
      runs_next = RUN_W'(1);
    end else if (new_run) begin
      runs_next = runs_seen + 1'b1;
    end else begin
      runs_next = runs_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip         <= 1'b1;
      beat_index   <= '0;
      runs_seen    <= '0;
      run_resource <= '0;
      run_slot     <= '0;
      run_symbol   <= '0;
    end else if (beat_valid) begin
      if (!kept || error) begin
        skip       <= !beat_last;
        beat_index <= '0;
      end else begin
        skip <= 1'b0;

        if (beat_last) begin
          beat_index <= '0;
        end else begin
          beat_index <= beat_index + 1'b1;
        end

        runs_seen <= runs_next;

        if (first_beat || new_run) begin
          run_resource <= beat_resource;
          run_slot     <= beat_slot;
          run_symbol   <= beat_symbol;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run descriptors
  // ---------------------------------------------------------------------------
  // The descriptors and counts carry no reset and their gates take no reset,
  // so that a front-end reset leaves them intact while the core side may
  // still read them until it sees the reset.
  always_ff @(posedge clk) begin
    if (complete) begin
      run_count  <= runs_next;
      beat_count <= beat_index + 1'b1;
    end
  end

  assign run_index = first_beat ? '0 : runs_seen;

  assign descriptor.first_beat = beat_index[BEAT_W-1:0];
  assign descriptor.resource   = beat_resource;
  assign descriptor.slot       = beat_slot;
  assign descriptor.symbol     = beat_symbol;

  for (genvar run = 0; run < RUNS; run++) begin : g_descriptor
    logic      descriptor_clock;
    run_desc_t stored;

    assign descriptor_write[run] = kept && !error && (first_beat || new_run)
                                   && (run_index == RUN_W'(run));

    rlm_clock_gate u_gate (
      .clk         (clk),
      .enable      (descriptor_write[run]),
      .test_enable (scan_en),
      .rst         (1'b0),
      .gclk        (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
      stored <= descriptor;
    end

    assign run_desc[run] = stored;
  end

  // ---------------------------------------------------------------------------
  // Handover
  // ---------------------------------------------------------------------------
  // An occasion completed while the core is in reset is dropped, because the
  // handshake would cancel it in any case.
  assign hand_start = due && !hand_busy && !core_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      due  <= 1'b0;
      held <= 1'b0;
    end else begin
      if (!core_in_reset && !core_busy && !hand_busy) begin
        open <= 1'b1;
      end

      if (complete) begin
        due <= 1'b1;
      end else if (hand_start || core_in_reset) begin
        due <= 1'b0;
      end

      if (hand_start) begin
        held <= 1'b1;
      end else if (hand_done || !hand_busy) begin
        held <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      error_flags    <= '0;
      error_count    <= '0;
      occasion_count <= '0;
      discard_count  <= '0;
    end else begin
      error_flags <= error_flags | error_kind;

      if (error && (error_count != '1)) begin
        error_count <= error_count + 1'b1;
      end

      if (hand_start) begin
        occasion_count <= occasion_count + 1'b1;
      end

      if (discarded && (discard_count != '1)) begin
        discard_count <= discard_count + 1'b1;
      end
    end
  end

endmodule
