// -----------------------------------------------------------------------------
// rlm_pilot_buffer.sv : four-bank pilot store of one group
// -----------------------------------------------------------------------------
module rlm_pilot_buffer
  import rlm_pkg::*;
(
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [BEAT_W-1:0]        wr_beat,
  input  logic [63:0]              wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_rst,
  input  logic                     scan_en,
  input  logic                     rd_en,
  input  logic [BEAT_W-1:0]        rd_beat,
  output logic [READ_BEATS*64-1:0] rd_data
);

  localparam int ROW_W = BEAT_W - 2;

  logic [BANKS-1:0]   bank_write;
  logic [BANKS-1:0]   bank_read;
  logic [ROW_W-1:0]   read_row [BANKS];
  logic [63:0]        macro_data [BANKS];
  logic [BANKS-1:0]   bank_read_done;
  logic [BANKS-1:0]   read_clock;
  logic [63:0]        read_register [BANKS];
  logic [1:0]         rotation_sampled;
  logic [1:0]         rotation;

  // ---------------------------------------------------------------------------
  // Bank decode
  // ---------------------------------------------------------------------------
  // Beat b lives in bank b mod 4 at row b div 4. A read of consecutive beats
  // touches each bank at most once, and a bank below the first beat's bank
  // holds a beat of the next row.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = wr_en && (wr_beat[1:0] == 2'(bank));
      bank_read[bank]  = rd_en && (2'(2'(bank) - rd_beat[1:0]) < 2'(READ_BEATS));
      read_row[bank]   = rd_beat[BEAT_W-1:2] + ROW_W'(2'(bank) < rd_beat[1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rlm_sram_128x64 u_bank (
      .wr_clk  (wr_clk),
      .wr_en   (bank_write[bank]),
      .wr_row  (wr_beat[BEAT_W-1:2]),
      .wr_data (wr_data),
      .rd_clk  (rd_clk),
      .rd_en   (bank_read[bank]),
      .rd_row  (read_row[bank]),
      .rd_data (macro_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Read registers at the macro pins
  // ---------------------------------------------------------------------------
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      bank_read_done   <= '0;
      rotation_sampled <= '0;
      rotation         <= '0;
    end else begin
      bank_read_done   <= bank_read;
      rotation_sampled <= rd_beat[1:0];
      rotation         <= rotation_sampled;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    rlm_clock_gate u_read_gate (
      .clk         (rd_clk),
      .enable      (bank_read_done[bank]),
      .test_enable (scan_en),
      .rst         (rd_rst),
      .gclk        (read_clock[bank])
    );

    logic [63:0] held;

    always_ff @(posedge read_clock[bank]) begin
      held <= macro_data[bank];
    end

    assign read_register[bank] = held;
  end

  // ---------------------------------------------------------------------------
  // Bank rotation
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int beat = 0; beat < READ_BEATS; beat++) begin
      rd_data[64*beat +: 64] = read_register[2'(rotation + 2'(beat))];
    end
  end

endmodule
