// -----------------------------------------------------------------------------
// hold_cut.sv : the hold after radio link failure at the base's cut points
// -----------------------------------------------------------------------------
// The logic that the metal-only ECO adds, written against the nets that the
// low-power base keeps by name and the register outputs that it reads. Each
// register of the base gives its inverted output (QN), so those inputs are
// named _n. The outputs replace the cut nets: their loads move to the new
// nets, and the old nets drive only the new gates. The three registers are
// the base's spare flops, already on an ungated core_clk leaf.
module hold_cut (
  input  logic       clk,
  // Core bank: reset, CLEAR write, each group's T310 gate enable (write or reset)
  input  logic       reset,
  input  logic       clear_write,
  input  logic [1:0] t310_gate_enable,
  // Ring node's mailbox registers, inverted
  input  logic [5:0] mb_addr_n,
  input  logic       mb_wdata_n_2,
  input  logic       mb_wdata_n_3,
  input  logic       mb_wdata_n_25,
  input  logic [1:0] reply_n,
  // Indication units: expiry of T310 or T312, and the valid into evaluation
  input  logic [1:0] link_failure,
  input  logic [1:0] current_valid,
  // Cut nets of the core bank's read word and the ring node's reply word
  input  logic       read_word_0,
  input  logic       read_word_3,
  input  logic       read_word_25,
  input  logic       reply_word_0,
  output logic [1:0] current_valid_held,
  output logic       read_word_0_new,
  output logic       read_word_3_new,
  output logic       read_word_25_new,
  output logic       reply_word_0_new
);

  logic [5:0] mb_addr;
  logic [1:0] hold_enable;
  logic [1:0] hold_release;
  logic [1:0] failure_hold;
  logic [1:0] hold_mask;
  logic [1:0] wdata_release;

  assign mb_addr       = ~mb_addr_n;
  assign wdata_release = ~{mb_wdata_n_3, mb_wdata_n_2};

  // Enable, release pulse and hold of each group
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_enable  <= '0;
      hold_release <= '0;
      failure_hold <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (t310_gate_enable[g]) begin
          hold_enable[g] <= ~mb_wdata_n_25;
        end
      end
      hold_release <= clear_write ? wdata_release : 2'b00;
      failure_hold <= hold_mask;
    end
  end

  assign hold_mask          = hold_enable & (link_failure | (failure_hold & ~hold_release));
  assign current_valid_held = current_valid & ~hold_mask;

  // Read bits: G1_T310 (0x04) and G2_T310 (0x06) bit 25, G1_STATUS (0x28)
  // and G2_STATUS (0x2A) bit 3, ID (0x2E) bit 0
  assign read_word_25_new = read_word_25 | (mb_addr == 6'h04 && hold_enable[0])
                                         | (mb_addr == 6'h06 && hold_enable[1]);
  assign read_word_3_new  = read_word_3  | (mb_addr == 6'h28 && failure_hold[0])
                                         | (mb_addr == 6'h2A && failure_hold[1]);
  assign read_word_0_new  = read_word_0  | (mb_addr == 6'h2E);

  // The ring node's identifier reply (state 2) gains bit 0
  assign reply_word_0_new = reply_word_0 | (reply_n == 2'b01);

endmodule
