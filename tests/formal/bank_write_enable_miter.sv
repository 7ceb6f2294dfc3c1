// -----------------------------------------------------------------------------
// bank_write_enable_miter.sv : gated pilot buffer against mutant 14
// -----------------------------------------------------------------------------
module bank_write_enable_miter
  import rlm_pkg::*;
(
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [BEAT_W-1:0] wr_beat,
  input  logic [63:0]       wr_data,
  input  logic              rd_clk,
  input  logic              rd_rst,
  input  logic              scan_en,
  input  logic              rd_en,
  input  logic [BEAT_W-1:0] rd_beat,
  input  logic [6:0]        watched_row
);

  logic [READ_BEATS*64-1:0] rd_data [2];

  // Both clocks run free of each other, and rd_rst and the watched row of
  // the macro stand-ins may change in any step.
  rlm_pilot_buffer original (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_beat (wr_beat),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_rst  (rd_rst),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_beat (rd_beat),
    .rd_data (rd_data[0])
  );

  mut_rlm_pilot_buffer mutant (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_beat (wr_beat),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_rst  (rd_rst),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_beat (rd_beat),
    .rd_data (rd_data[1])
  );

  // Functional mode only. With scan_en high the write gates pass every edge,
  // and the mutant's macros then write where the original's do not.
  always_comb begin
    assume (!scan_en);
  end

  // Read data in every step
  always_comb begin
    assert (rd_data[0] == rd_data[1]);
  end

  // Watched word of each macro. Each bank's inputs come from the decode and
  // not from any macro, so equal words in every bank with all four mutated
  // also hold with bank 0 mutated alone.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_words
    always_comb begin
      assert (original.g_bank[bank].u_bank.u_macro.watched_word
              == mutant.g_bank[bank].u_bank.u_macro.watched_word);
    end
  end

endmodule
