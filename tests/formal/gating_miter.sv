// -----------------------------------------------------------------------------
// gating_miter.sv : gated pilot buffer against release 1.1
// -----------------------------------------------------------------------------
module gating_miter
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

  // No input is constrained. The two clocks run free of each other, and
  // rd_rst and scan_en may change in any step. The watched row of the macro
  // stand-ins may also change in any step, which covers every fixed choice.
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

  lp_rlm_pilot_buffer gated (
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

`ifdef DATA
  // Read data in every step
  always_comb begin
    assert (rd_data[0] == rd_data[1]);
  end
`endif

`ifdef PINS
  // Writes and reads that took effect at each macro
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pins
    always_comb begin
      assert (original.g_bank[bank].u_bank.u_macro.write_toggle
              == gated.g_bank[bank].u_bank.u_macro.write_toggle);
      assert (original.g_bank[bank].u_bank.u_macro.write_row
              == gated.g_bank[bank].u_bank.u_macro.write_row);
      assert (original.g_bank[bank].u_bank.u_macro.write_word
              == gated.g_bank[bank].u_bank.u_macro.write_word);
      assert (original.g_bank[bank].u_bank.u_macro.read_toggle
              == gated.g_bank[bank].u_bank.u_macro.read_toggle);
      assert (original.g_bank[bank].u_bank.u_macro.read_row
              == gated.g_bank[bank].u_bank.u_macro.read_row);
    end
  end
`endif

endmodule
