// -----------------------------------------------------------------------------
// xreset_tb.sv : four-state reset test from an unknown start
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xreset_tb;

  import rlm_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and reset lengths
  // ---------------------------------------------------------------------------
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FE1_PERIOD  = 2.0345;
  localparam realtime FE2_PERIOD  = 1.3563;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;

  localparam realtime CORE_RESET  = 50.0;
  localparam realtime FE_RESET    = 50.0;
  localparam realtime RING_RESET  = 20.0;

  // Reset ports are unknown until this time, as at power-up
  localparam realtime RESET_START = 5.0;
  localparam realtime RUN_END     = 1000.0;

  logic core_clk = 1'b0;
  logic fe1_clk  = 1'b0;
  logic fe2_clk  = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  // Odd phases keep the edges of the domains apart
  initial begin
    #0.13 forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end
  initial begin
    #0.71 forever #(FE1_PERIOD / 2) fe1_clk = ~fe1_clk;
  end
  initial begin
    #0.37 forever #(FE2_PERIOD / 2) fe2_clk = ~fe2_clk;
  end
  initial begin
    #2.9 forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end
  initial begin
    #4.3 forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        core_rst_n;
  logic        fe1_rst_n;
  logic        fe2_rst_n;
  logic        ring_rst_n;
  logic [7:0]  scan_out;
  logic        fe1_pilot_ready;
  logic        fe2_pilot_ready;
  logic        ind1_valid;
  logic [31:0] ind1_data;
  logic        ind2_valid;
  logic [31:0] ind2_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // The indication streams are held not ready, so a valid register that
  // misses its reset stays unknown instead of reloading itself.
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
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out),
    .fe1_pilot_valid    (1'b0),
    .fe1_pilot_ready    (fe1_pilot_ready),
    .fe1_pilot_data     (64'h0),
    .fe1_pilot_resource (3'd0),
    .fe1_pilot_slot     (7'd0),
    .fe1_pilot_symbol   (4'd0),
    .fe1_pilot_last     (1'b0),
    .fe1_frame_start    (1'b0),
    .fe2_pilot_valid    (1'b0),
    .fe2_pilot_ready    (fe2_pilot_ready),
    .fe2_pilot_data     (64'h0),
    .fe2_pilot_resource (3'd0),
    .fe2_pilot_slot     (7'd0),
    .fe2_pilot_symbol   (4'd0),
    .fe2_pilot_last     (1'b0),
    .fe2_frame_start    (1'b0),
    .ind1_valid         (ind1_valid),
    .ind1_ready         (1'b0),
    .ind1_data          (ind1_data),
    .ind2_valid         (ind2_valid),
    .ind2_ready         (1'b0),
    .ind2_data          (ind2_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Resets at their minimum length
  // ---------------------------------------------------------------------------
  initial begin
    core_rst_n = 1'bx;
    fe1_rst_n  = 1'bx;
    fe2_rst_n  = 1'bx;
    ring_rst_n = 1'bx;

    #(RESET_START);
    core_rst_n = 1'b0;
    fe1_rst_n  = 1'b0;
    fe2_rst_n  = 1'b0;
    ring_rst_n = 1'b0;

    #(RING_RESET);
    ring_rst_n = 1'b1;

    #(FE_RESET - RING_RESET);
    core_rst_n = 1'b1;
    fe1_rst_n  = 1'b1;
    fe2_rst_n  = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // A domain stays in reset for its synchronizer's stages after the port
  // rises, and the ring's registers may clear only on the edge after that,
  // because a 20 ns pulse spans just two ring_clk edges. Each output is
  // therefore judged from stages + 1 own periods after its port rises.
  localparam int OUTPUTS = 6;

  string   output_name [OUTPUTS] = '{"fe1_pilot_ready", "fe2_pilot_ready", "ind1_valid",
                                     "ind2_valid", "ring_out_valid", "scan_out"};
  localparam realtime JUDGED_FROM [OUTPUTS] = '{
    RESET_START + FE_RESET   + 3 * FE1_PERIOD,
    RESET_START + FE_RESET   + 3 * FE2_PERIOD,
    RESET_START + CORE_RESET + 4 * CORE_PERIOD,
    RESET_START + CORE_RESET + 4 * CORE_PERIOD,
    RESET_START + RING_RESET + 3 * RING_PERIOD,
    RESET_START + CORE_RESET + 4 * CORE_PERIOD
  };

  bit      judged        [OUTPUTS] = '{default: 1'b0};
  int      unknown_count [OUTPUTS] = '{default: 0};
  realtime first_unknown [OUTPUTS];

  function automatic logic [7:0] output_value(int index);
    case (index)
      0:       return {7'd0, fe1_pilot_ready};
      1:       return {7'd0, fe2_pilot_ready};
      2:       return {7'd0, ind1_valid};
      3:       return {7'd0, ind2_valid};
      4:       return {7'd0, ring_out_valid};
      default: return scan_out;
    endcase
  endfunction

  task automatic judge(int index);
    if (judged[index] && $isunknown(output_value(index))) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  // Each output is judged once at its start and again at every change
  for (genvar index = 0; index < OUTPUTS; index++) begin : g_arm
    initial begin
      #(JUDGED_FROM[index] + 0.001);
      judged[index] = 1'b1;
      judge(index);
    end
  end

  always @(fe1_pilot_ready) judge(0);
  always @(fe2_pilot_ready) judge(1);
  always @(ind1_valid) judge(2);
  always @(ind2_valid) judge(3);
  always @(ring_out_valid) judge(4);
  always @(scan_out) judge(5);

  // ---------------------------------------------------------------------------
  // Data outputs
  // ---------------------------------------------------------------------------
  // Data must be known whenever its valid is high. It may be unknown while
  // valid is low, and is only reported then.
  int ring_bytes        = 0;
  int ring_data_unknown = 0;
  int ind_data_unknown  = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes++;
      if ($isunknown(ring_out_data)) begin
        ring_data_unknown++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (ind1_valid === 1'b1 && $isunknown(ind1_data)) begin
      ind_data_unknown++;
    end
    if (ind2_valid === 1'b1 && $isunknown(ind2_data)) begin
      ind_data_unknown++;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring traffic
  // ---------------------------------------------------------------------------
  // Two reads of the node's ID register, so that ring_out_valid rises with
  // data behind it
  localparam int PACKET_BYTES = 6;
  localparam int PACKETS      = 2;

  logic [7:0] packet [PACKET_BYTES];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    packet[0] = {CMD_READ, STS_NONE, RING_NODE};
    packet[1] = {SPACE_NODE, 6'd0};
    packet[2] = 8'h00;
    packet[3] = 8'h00;
    packet[4] = 8'h00;
    packet[5] = 8'h00;

    #(RESET_START + CORE_RESET + 10 * RING_PERIOD);
    for (int count = 0; count < PACKETS; count++) begin
      for (int index = 0; index < PACKET_BYTES; index++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = packet[index];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
      repeat (10) @(negedge ring_clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  function automatic string padded(string name);
    string result = name;
    while (result.len() < 16) begin
      result = {result, " "};
    end
    return result;
  endfunction

  initial begin
    int passed;
    int failed;

    #(RUN_END);
    passed = 0;
    failed = 0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (!judged[index]) begin
        $display("FAIL  %s never judged", padded(output_name[index]));
        failed++;
      end else if (unknown_count[index] > 0) begin
        $display("FAIL  %s known from %.3f ns expected, unknown at %.3f ns, now %0b",
                 padded(output_name[index]), JUDGED_FROM[index], first_unknown[index],
                 output_value(index));
        failed++;
      end else begin
        $display("PASS  %s known from %.3f ns, now %0b", padded(output_name[index]),
                 JUDGED_FROM[index], output_value(index));
        passed++;
      end
    end

    if (ring_bytes != PACKETS * PACKET_BYTES || ring_data_unknown > 0) begin
      $display("FAIL  %s %0d bytes out of %0d, %0d unknown", padded("ring_out_data"), ring_bytes,
               PACKETS * PACKET_BYTES, ring_data_unknown);
      failed++;
    end else begin
      $display("PASS  %s %0d bytes, all known", padded("ring_out_data"), ring_bytes);
      passed++;
    end

    if (ind_data_unknown > 0) begin
      $display("FAIL  %s unknown in %0d valid cycles", padded("indN_data"), ind_data_unknown);
      failed++;
    end else begin
      $display("PASS  %s known whenever valid", padded("indN_data"));
      passed++;
    end

    $display("NOTE  unknown bits at the end, valid low: ind1_data %0d, ind2_data %0d, ring_out_data %0d",
             $countbits(ind1_data, 1'bx, 1'bz), $countbits(ind2_data, 1'bx, 1'bz),
             $countbits(ring_out_data, 1'bx, 1'bz));
    $display("check-xreset: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
