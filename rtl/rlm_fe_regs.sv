// -----------------------------------------------------------------------------
// rlm_fe_regs.sv : front-end domain control and status registers
// -----------------------------------------------------------------------------
module rlm_fe_regs
  import rlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mb_start,
  input  logic        mb_write,
  input  logic [5:0]  mb_addr,
  input  logic [31:0] mb_wdata,
  output logic        mb_ack,
  output logic [31:0] mb_rdata,
  output logic        mb_error,
  output logic        enable,
  output logic        clear,
  input  logic [3:0]  error_flags,
  input  logic [15:0] error_count,
  input  logic [15:0] occasion_count,
  input  logic [15:0] discard_count
);

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic        refused;
  logic        accepted_write;
  logic [31:0] read_word;

  always_comb begin
    refused   = 1'b0;
    read_word = '0;
    case (mb_addr)
      FE_CTRL: begin
        read_word = {31'd0, enable};
      end
      FE_STATUS: begin
        read_word = {error_count, 12'd0, error_flags};
        refused   = mb_write;
      end
      FE_COUNTS: begin
        read_word = {discard_count, occasion_count};
        refused   = mb_write;
      end
      FE_CLEAR: begin
        read_word = '0;
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  assign accepted_write = mb_start && mb_write && !refused;

  // ---------------------------------------------------------------------------
  // Control and clear
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      clear  <= 1'b0;
    end else begin
      if (accepted_write && (mb_addr == FE_CTRL)) begin
        enable <= mb_wdata[0];
      end
      clear <= accepted_write && (mb_addr == FE_CLEAR) && mb_wdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Mailbox answer
  // ---------------------------------------------------------------------------
  logic answer_clock;

  rlm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (mb_start),
    .test_enable (scan_en),
    .rst         (1'b0),
    .gclk        (answer_clock)
  );

  // Read data is a held mailbox word and carries no reset. Its gate opens
  // only at an access's start, never for the bank's reset, since the node
  // may still sample the word after the bank's reset has begun.
  always_ff @(posedge answer_clock) begin
    mb_rdata <= (mb_write || refused) ? 32'd0 : read_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_ack   <= 1'b0;
      mb_error <= 1'b0;
    end else begin
      mb_ack <= mb_start;
      if (mb_start) begin
        mb_error <= refused;
      end
    end
  end

endmodule
