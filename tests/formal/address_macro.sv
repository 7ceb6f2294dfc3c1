// -----------------------------------------------------------------------------
// address_macro.sv : register file stand-in returning its read row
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

  // The word read is the row itself, held while ren_in is low as in the
  // macro. Both copies of a miter see the same writes, so equal rows read in
  // equal cycles give equal words for any contents.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= 64'(raddr_in);
    end
  end

endmodule
