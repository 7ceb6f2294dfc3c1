// -----------------------------------------------------------------------------
// rlm_gold.sv : Gold sequence generator with jump-ahead
// -----------------------------------------------------------------------------
module rlm_gold
  import rlm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // start state of the next run
  input  logic                               prep_start,
  input  logic                               prep_flush,
  input  logic                               prep_seq_type,
  input  logic [9:0]                         prep_id,
  input  logic [2:0]                         prep_ssb_index,
  input  logic [6:0]                         prep_slot,
  input  logic [3:0]                         prep_symbol,
  input  logic [10:0]                        prep_m0,
  output logic                               prep_ready,

  // running sequence, two bits per pilot
  input  logic                               load,
  input  logic                               step,
  input  logic [$clog2(READ_BEATS+1)-1:0]    step_beats,
  output logic [2*LANES-1:0]                 seq_bits
);

  // ---------------------------------------------------------------------------
  // Sequence polynomials
  // ---------------------------------------------------------------------------
  // Low terms of the x1 and x2 polynomials of TS 38.211, section 5.2.1
  localparam logic [30:0] X1_TAPS   = 31'h0000_0009;
  localparam logic [30:0] X2_TAPS   = 31'h0000_000F;
  localparam logic [30:0] X1_START  = 31'h0000_0001;
  localparam int          OFFSET    = 1600;
  localparam int          STEP_W    = $clog2(READ_BEATS + 1);

  // A window holds x(n) .. x(n+30) with x(n) in bit 0. Jumping a window by
  // K uses R = z^K mod p: x(n+K+i) is the sum over k of R[k] x(n+k+i), so
  // the jumped window is a product of R with the first 61 sequence bits.

  function automatic logic [61:0] extend(input logic [30:0] window, input logic [30:0] taps);
    logic [61:0] stream;
    stream = {31'b0, window};
    for (int n = 31; n < 62; n++) begin
      stream[n] = ^(stream[n-31 +: 31] & taps);
    end
    return stream;
  endfunction

  function automatic logic [30:0] reduce(input logic [60:0] value, input logic [30:0] taps);
    logic [60:0] folded;
    folded = value;
    for (int degree = 60; degree >= 31; degree--) begin
      folded = folded ^ ({61{folded[degree]}} & (61'(taps) << (degree - 31)));
    end
    return folded[30:0];
  endfunction

  function automatic logic [30:0] monomial(input logic [4:0] exponent, input logic [30:0] taps);
    logic [31:0] onehot;
    onehot = 32'd1 << exponent;
    return onehot[30:0] ^ ({31{onehot[31]}} & taps);
  endfunction

  function automatic logic [30:0] square_step(input logic [30:0] value, input logic times_z,
                                              input logic [30:0] taps);
    logic [60:0] spread;
    logic [30:0] squared;
    spread = '0;
    for (int k = 0; k < 31; k++) begin
      spread[2*k] = value[k];
    end
    squared = reduce(spread, taps);
    if (times_z) begin
      squared = {squared[29:0], 1'b0} ^ ({31{squared[30]}} & taps);
    end
    return squared;
  endfunction

  function automatic logic [30:0] jump(input logic [30:0] window, input logic [30:0] power,
                                       input logic [30:0] taps);
    logic [61:0] stream;
    logic [30:0] result;
    stream = extend(window, taps);
    for (int i = 0; i < 31; i++) begin
      result[i] = ^(power & stream[i +: 31]);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Preparation phases
  // ---------------------------------------------------------------------------
  logic [4:0]  phase;
  logic        seq_type;
  logic [12:0] exponent;
  logic [10:0] csi_symbol_term;
  logic [10:0] csi_id_term;
  logic [3:0]  ssb_term;
  logic [8:0]  ssb_id_term;
  logic [9:0]  id;
  logic [14:0] csi_partial0;
  logic [14:0] csi_partial1;
  logic [12:0] csi_partial2;
  logic [9:0]  ssb_partial0;
  logic [9:0]  ssb_partial1;
  logic [20:0] csi_product;
  logic [11:0] ssb_product;
  logic [30:0] c_init;
  logic [30:0] power1;
  logic [30:0] power2;
  logic [30:0] prepared1;
  logic [30:0] prepared2;

  logic [30:0] power_base1;
  logic [30:0] power_base2;
  logic [1:0]  power_bits;
  logic [30:0] power_half1;
  logic [30:0] power_half2;

  // Exponent bits are taken two per phase, after the top five.
  always_comb begin
    power_base1 = phase[0] ? monomial(exponent[12:8], X1_TAPS) : power1;
    power_base2 = phase[0] ? monomial(exponent[12:8], X2_TAPS) : power2;
    power_bits  = exponent[1:0];
    if (phase[0]) begin
      power_bits = exponent[7:6];
    end
    if (phase[1]) begin
      power_bits = exponent[5:4];
    end
    if (phase[2]) begin
      power_bits = exponent[3:2];
    end
    power_half1 = square_step(power_base1, power_bits[1], X1_TAPS);
    power_half2 = square_step(power_base2, power_bits[1], X2_TAPS);
  end

  always_ff @(posedge clk) begin
    if (rst || prep_flush) begin
      phase      <= '0;
      prep_ready <= 1'b0;
    end
    else begin
      phase      <= {phase[3:0], prep_start};
      prep_ready <= (prep_ready && !load && !prep_start) || phase[4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_type         <= 1'b0;
      exponent         <= '0;
      csi_symbol_term  <= '0;
      csi_id_term      <= '0;
      ssb_term         <= '0;
      ssb_id_term      <= '0;
      id               <= '0;
      csi_partial0     <= '0;
      csi_partial1     <= '0;
      csi_partial2     <= '0;
      ssb_partial0     <= '0;
      ssb_partial1     <= '0;
      csi_product      <= '0;
      ssb_product      <= '0;
      c_init           <= '0;
      power1           <= '0;
      power2           <= '0;
      prepared1        <= '0;
      prepared2        <= '0;
    end
    else begin
      // operands
      if (prep_start) begin
        seq_type        <= prep_seq_type;
        exponent        <= 13'(OFFSET) + {1'b0, prep_m0, 1'b0};
        csi_symbol_term <= 11'(prep_slot) * 11'd14 + 11'(prep_symbol) + 11'd1;
        csi_id_term     <= {prep_id, 1'b1};
        ssb_term        <= {1'b0, prep_ssb_index} + 4'd1;
        ssb_id_term     <= {1'b0, prep_id[9:2]} + 9'd1;
        id              <= prep_id;
      end

      // scrambling seed, products in three phases
      if (phase[0]) begin
        csi_partial0 <= csi_symbol_term[3:0] * csi_id_term;
        csi_partial1 <= csi_symbol_term[7:4] * csi_id_term;
        csi_partial2 <= 13'(csi_symbol_term[10:8] * csi_id_term);
        ssb_partial0 <= 10'(ssb_term[1:0] * ssb_id_term);
        ssb_partial1 <= 10'(ssb_term[3:2] * ssb_id_term);
      end
      if (phase[1]) begin
        csi_product <= 21'(csi_partial0) + 21'({csi_partial1, 4'b0}) + {csi_partial2, 8'b0};
        ssb_product <= 12'(ssb_partial0) + {ssb_partial1, 2'b0};
      end
      if (phase[2]) begin
        if (seq_type == SEQ_SSB) begin
          c_init <= {8'b0, ssb_product, 1'b0, ssb_term, 4'b0, id[1:0]};
        end
        else begin
          c_init <= {csi_product, id};
        end
      end

      // z^(1600 + 2 m0) for both polynomials
      if (|phase[3:0]) begin
        power1 <= square_step(power_half1, power_bits[0], X1_TAPS);
        power2 <= square_step(power_half2, power_bits[0], X2_TAPS);
      end

      if (phase[4]) begin
        prepared1 <= jump(X1_START, power1, X1_TAPS);
        prepared2 <= jump(c_init, power2, X2_TAPS);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Running windows
  // ---------------------------------------------------------------------------
  logic [30:0] window1;
  logic [30:0] window2;
  logic [61:0] stream1;
  logic [61:0] stream2;
  logic [30:0] advanced1;
  logic [30:0] advanced2;

  always_comb begin
    stream1   = extend(window1, X1_TAPS);
    stream2   = extend(window2, X2_TAPS);
    advanced1 = window1;
    advanced2 = window2;
    for (int beats = 1; beats <= READ_BEATS; beats++) begin
      if (step_beats == STEP_W'(beats)) begin
        advanced1 = stream1[4*beats +: 31];
        advanced2 = stream2[4*beats +: 31];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window1 <= X1_START;
      window2 <= '0;
    end
    else if (load) begin
      window1 <= prepared1;
      window2 <= prepared2;
    end
    else if (step) begin
      window1 <= advanced1;
      window2 <= advanced2;
    end
  end

  assign seq_bits = window1[2*LANES-1:0] ^ window2[2*LANES-1:0];

endmodule
