// -----------------------------------------------------------------------------
// watched_row_macro.sv : register file stand-in storing one watched row
// -----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // Only the watched row keeps its word, and any other row reads back as its
  // own number. The miter feeds one row to every stand-in of both copies, so
  // a write that one copy's clock gate drops or adds shows in its read data
  // whenever the solver watches that row, and since the buffer's control never
  // reads the data, a proof for every watched row covers the whole memory.

  // The row is a wire left undriven here, which prepare_miter.py connects to
  // the miter's input watched_row. An undriven variable would read as x.
  (* probe = "watched_row" *)
  wire  [6:0]  watched_row;
  logic [63:0] watched_word;

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == watched_row) begin
      watched_word <= (watched_word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, output held while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == watched_row) ? watched_word : 64'(raddr_in);
    end
  end

  // Record of the last write and read that took effect
  logic        write_toggle;
  logic [6:0]  write_row;
  logic [63:0] write_word;
  logic        read_toggle;
  logic [6:0]  read_row;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      write_toggle <= !write_toggle;
      write_row    <= waddr_in;
      write_word   <= wdata_in & wmask_in;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_toggle <= !read_toggle;
      read_row    <= raddr_in;
    end
  end

endmodule
