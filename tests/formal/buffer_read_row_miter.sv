// -----------------------------------------------------------------------------
// buffer_read_row_miter.sv : pilot buffer against mutant 5
// -----------------------------------------------------------------------------
module buffer_read_row_miter
  import rlm_pkg::*;
(
  input  logic              clk,
  input  logic              rd_rst,
  input  logic              scan_en,
  input  logic              wr_en,
  input  logic [BEAT_W-1:0] wr_beat,
  input  logic [63:0]       wr_data,
  input  logic              rd_en,
  input  logic [BEAT_W-1:0] rd_beat
);

  logic [READ_BEATS*64-1:0] rd_data [2];

  // The write clock only reaches the macros, whose stand-in ignores writes,
  // so one clock drives both ports.
  rlm_pilot_buffer original (
    .wr_clk  (clk),
    .wr_en   (wr_en),
    .wr_beat (wr_beat),
    .wr_data (wr_data),
    .rd_clk  (clk),
    .rd_rst  (rd_rst),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_beat (rd_beat),
    .rd_data (rd_data[0])
  );

  mut_rlm_pilot_buffer mutant (
    .wr_clk  (clk),
    .wr_en   (wr_en),
    .wr_beat (wr_beat),
    .wr_data (wr_data),
    .rd_clk  (clk),
    .rd_rst  (rd_rst),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_beat (rd_beat),
    .rd_data (rd_data[1])
  );

  // Power-up reset of the core domain (RLM block specification, section 9.4)
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rd_rst);
    end
  end

  // Read data in every cycle
  always_comb begin
    if (started) begin
      assert (rd_data[0] == rd_data[1]);
    end
  end

  // Macro read pins, with the row compared only for an enabled read
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pins
    always_comb begin
      assert (original.g_bank[bank].u_bank.rd_en == mutant.g_bank[bank].u_bank.rd_en);
      if (original.g_bank[bank].u_bank.rd_en) begin
        assert (original.g_bank[bank].u_bank.rd_row == mutant.g_bank[bank].u_bank.rd_row);
      end
    end
  end

endmodule
