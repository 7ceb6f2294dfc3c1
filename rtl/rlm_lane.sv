// -----------------------------------------------------------------------------
// rlm_lane.sv : one pilot's power and de-scrambled correlation
// -----------------------------------------------------------------------------
module rlm_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // stage loads
  input  logic        load_input,
  input  logic        load_partial,
  input  logic        load_product,

  // pilot {q, i} and its sequence bits {c(2m+1), c(2m)}
  input  logic [31:0] pilot_in,
  input  logic [1:0]  code_in,
  output logic [31:0] pilot,
  output logic [1:0]  code,

  // the pilot before this one in the run
  input  logic [31:0] earlier_pilot,
  input  logic [1:0]  earlier_code,

  // |y|^2, and twice the de-scrambled pair product, inverted where negated
  output logic [31:0] power,
  output logic [33:0] corr_re,
  output logic [33:0] corr_im,
  output logic        corr_re_negated,
  output logic        corr_im_negated
);

  logic clk_input;
  logic clk_partial;
  logic clk_product;

  rlm_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (load_input),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (clk_input)
  );

  rlm_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (load_partial),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (clk_partial)
  );

  rlm_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (clk_product)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_input) begin
    if (rst) begin
      pilot <= '0;
      code  <= '0;
    end
    else begin
      pilot <= pilot_in;
      code  <= code_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each 16 x 16 product is split on the later operand into a signed high
  // byte and an unsigned low byte, so that this stage holds 16 x 8 multiplies
  // and the next one only the add that joins the two halves.
  logic signed [15:0] later_i;
  logic signed [15:0] later_q;
  logic signed [15:0] earlier_i;
  logic signed [15:0] earlier_q;
  logic signed [7:0]  later_i_high;
  logic signed [7:0]  later_q_high;
  logic signed [8:0]  later_i_low;
  logic signed [8:0]  later_q_low;

  assign later_i      = pilot[15:0];
  assign later_q      = pilot[31:16];
  assign earlier_i    = earlier_pilot[15:0];
  assign earlier_q    = earlier_pilot[31:16];
  assign later_i_high = pilot[15:8];
  assign later_q_high = pilot[31:24];
  assign later_i_low  = {1'b0, pilot[7:0]};
  assign later_q_low  = {1'b0, pilot[23:16]};

  // conj(u_earlier) u_later is twice one of 1, j, -1 and -j.
  logic real_flip;
  logic imag_flip;
  logic same_sign;
  logic turn_swap;
  logic turn_negate_re;
  logic turn_negate_im;

  assign real_flip = earlier_code[0] ^ code[0];
  assign imag_flip = earlier_code[1] ^ code[1];
  assign same_sign = earlier_code[0] == earlier_code[1];

  always_comb begin
    turn_swap      = real_flip ^ imag_flip;
    turn_negate_re = real_flip;
    turn_negate_im = imag_flip;
    if (real_flip && !imag_flip) begin
      turn_negate_re = same_sign;
      turn_negate_im = !same_sign;
    end
    if (!real_flip && imag_flip) begin
      turn_negate_re = !same_sign;
      turn_negate_im = same_sign;
    end
  end

  logic signed [25:0] power_high;
  logic signed [25:0] power_low;
  logic signed [25:0] re_high;
  logic signed [25:0] re_low;
  logic signed [25:0] im_high;
  logic signed [25:0] im_low;
  logic               swap;
  logic               negate_re;
  logic               negate_im;

  always_ff @(posedge clk_partial) begin
    if (rst) begin
      power_high <= '0;
      power_low  <= '0;
      re_high    <= '0;
      re_low     <= '0;
      im_high    <= '0;
      im_low     <= '0;
      swap       <= 1'b0;
      negate_re  <= 1'b0;
      negate_im  <= 1'b0;
    end
    else begin
      power_high <= later_i * later_i_high + later_q * later_q_high;
      power_low  <= later_i * later_i_low + later_q * later_q_low;
      re_high    <= earlier_i * later_i_high + earlier_q * later_q_high;
      re_low     <= earlier_i * later_i_low + earlier_q * later_q_low;
      im_high    <= earlier_q * later_i_high - earlier_i * later_q_high;
      im_low     <= earlier_q * later_i_low - earlier_i * later_q_low;
      swap       <= turn_swap;
      negate_re  <= turn_negate_re;
      negate_im  <= turn_negate_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  logic [31:0] power_full;
  logic [32:0] re_full;
  logic [32:0] im_full;
  logic [33:0] re_twice;
  logic [33:0] im_twice;

  assign power_full = 32'({power_high, 8'b0} + {{8{power_low[25]}}, power_low});
  assign re_full    = 33'({re_high, 8'b0} + {{8{re_low[25]}}, re_low});
  assign im_full    = 33'({im_high, 8'b0} + {{8{im_low[25]}}, im_low});
  assign re_twice   = {re_full, 1'b0};
  assign im_twice   = {im_full, 1'b0};

  always_ff @(posedge clk_product) begin
    if (rst) begin
      power           <= '0;
      corr_re         <= '0;
      corr_im         <= '0;
      corr_re_negated <= 1'b0;
      corr_im_negated <= 1'b0;
    end
    else begin
      power           <= power_full;
      corr_re         <= (swap ? im_twice : re_twice) ^ {34{negate_re}};
      corr_im         <= (swap ? re_twice : im_twice) ^ {34{negate_im}};
      corr_re_negated <= negate_re;
      corr_im_negated <= negate_im;
    end
  end

endmodule
