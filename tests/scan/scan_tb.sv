// -----------------------------------------------------------------------------
// scan_tb.sv : shift test through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

  import scan_chains_pkg::*;

  localparam realtime SCAN_PERIOD = 10.0;

  // Each chain shifts the pattern in and on until it has run through twice
  localparam int MARGIN   = 64;
  localparam int SHIFTS   = 2 * LONGEST_CHAIN + MARGIN;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------
  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rlm_top dut (
    .core_clk           (1'b0),
    .fe1_clk            (1'b0),
    .fe2_clk            (1'b0),
    .ring_clk           (1'b0),
    .scan_clk           (scan_clk),
    .core_rst_n         (1'b1),
    .fe1_rst_n          (1'b1),
    .fe2_rst_n          (1'b1),
    .ring_rst_n         (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .fe1_pilot_valid    (1'b0),
    .fe1_pilot_ready    (),
    .fe1_pilot_data     (64'h0),
    .fe1_pilot_resource (3'd0),
    .fe1_pilot_slot     (7'd0),
    .fe1_pilot_symbol   (4'd0),
    .fe1_pilot_last     (1'b0),
    .fe1_frame_start    (1'b0),
    .fe2_pilot_valid    (1'b0),
    .fe2_pilot_ready    (),
    .fe2_pilot_data     (64'h0),
    .fe2_pilot_resource (3'd0),
    .fe2_pilot_slot     (7'd0),
    .fe2_pilot_symbol   (4'd0),
    .fe2_pilot_last     (1'b0),
    .fe2_frame_start    (1'b0),
    .ind1_valid         (),
    .ind1_ready         (1'b1),
    .ind1_data          (),
    .ind2_valid         (),
    .ind2_ready         (1'b1),
    .ind2_data          (),
    .ring_in_valid      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_valid     (),
    .ring_out_data      ()
  );

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // One xorshift generator per chain, so that no two chains carry the same
  // sequence and a swapped output is caught
  logic [31:0] generator [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  logic [CHAINS-1:0] applied  [SHIFTS];
  logic [CHAINS-1:0] observed [SHIFTS];

  initial begin
    scan_clk = 1'b0;
    scan_in  = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end
    #(SCAN_PERIOD);

    // New bits while the clock is low, outputs read while it is high
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        generator[chain] = advance(generator[chain]);
        scan_in[chain]   = generator[chain][0];
      end
      applied[shift] = scan_in;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      observed[shift] = scan_out;
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b0;
    end

    judge();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // A bit shifted in before edge t leaves a chain of n flops after edge
  // t + n - 1, inverted once for every flop.
  function automatic int wrong_bits(int chain, int length, bit inverted, bit stop_early);
    int wrong = 0;
    for (int shift = length - 1; shift < SHIFTS; shift++) begin
      if (observed[shift][chain] !== (applied[shift - length + 1][chain] ^ inverted)) begin
        wrong++;
        if (stop_early) begin
          return wrong;
        end
      end
    end
    return wrong;
  endfunction

  task automatic judge();
    int passed = 0;
    int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int  length   = CHAIN_LENGTH[chain];
      bit  inverted = length % 2;
      int  wrong    = wrong_bits(chain, length, inverted, 1'b0);
      int  unknown  = 0;
      int  found    = 0;
      bit  found_inverted;

      for (int shift = length - 1; shift < SHIFTS; shift++) begin
        if ($isunknown(observed[shift][chain])) begin
          unknown++;
        end
      end

      if (wrong == 0) begin
        $display("PASS  chain %0d  %0d flops, pattern out after %0d shifts, %s", chain, length,
                 length, inverted ? "inverted" : "true polarity");
        passed++;
        continue;
      end

      // Shift count and polarity at which the chain does deliver, if any
      for (int trial = 1; trial <= SHIFTS - MARGIN && found == 0; trial++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (wrong_bits(chain, trial, polarity[0], 1'b1) == 0) begin
            found          = trial;
            found_inverted = polarity[0];
            break;
          end
        end
      end

      if (found > 0) begin
        $display("FAIL  chain %0d  %0d flops, %0d of %0d bits wrong (%0d unknown), pattern out after %0d shifts, %s",
                 chain, length, wrong, SHIFTS - length + 1, unknown, found,
                 found_inverted ? "inverted" : "true polarity");
      end else begin
        $display("FAIL  chain %0d  %0d flops, %0d of %0d bits wrong (%0d unknown), pattern never out",
                 chain, length, wrong, SHIFTS - length + 1, unknown);
      end
      failed++;
    end

    $display("check-scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan chains do not shift");
    end
  endtask

endmodule
