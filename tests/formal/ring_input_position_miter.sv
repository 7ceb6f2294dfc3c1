// -----------------------------------------------------------------------------
// ring_input_position_miter.sv : ring node against mutant 106
// -----------------------------------------------------------------------------
module ring_input_position_miter
  import rlm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  input  logic [2:0]       mb_busy,
  input  logic [2:0]       mb_done,
  input  logic [2:0]       mb_target_in_reset,
  input  logic [2:0][31:0] mb_rdata,
  input  logic [2:0]       mb_error
);

  logic             out_valid [2];
  logic [7:0]       out_data [2];
  logic [2:0]       mb_start [2];
  logic             mb_write [2];
  logic [5:0]       mb_addr [2];
  logic [31:0]      mb_wdata [2];

  rlm_ring_node original (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (out_valid[0]),
    .ring_out_data      (out_data[0]),
    .mb_start           (mb_start[0]),
    .mb_busy            (mb_busy),
    .mb_done            (mb_done),
    .mb_target_in_reset (mb_target_in_reset),
    .mb_write           (mb_write[0]),
    .mb_addr            (mb_addr[0]),
    .mb_wdata           (mb_wdata[0]),
    .mb_rdata           (mb_rdata),
    .mb_error           (mb_error)
  );

  mut_rlm_ring_node mutant (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (out_valid[1]),
    .ring_out_data      (out_data[1]),
    .mb_start           (mb_start[1]),
    .mb_busy            (mb_busy),
    .mb_done            (mb_done),
    .mb_target_in_reset (mb_target_in_reset),
    .mb_write           (mb_write[1]),
    .mb_addr            (mb_addr[1]),
    .mb_wdata           (mb_wdata[1]),
    .mb_rdata           (mb_rdata),
    .mb_error           (mb_error)
  );

  // Power-up reset of the ring domain (RLM block specification, section 9.4)
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Outputs in every cycle
  always_comb begin
    if (started) begin
      assert (out_valid[0] == out_valid[1]);
      assert (out_data[0]  == out_data[1]);
      assert (mb_start[0]  == mb_start[1]);
      assert (mb_write[0]  == mb_write[1]);
      assert (mb_addr[0]   == mb_addr[1]);
      assert (mb_wdata[0]  == mb_wdata[1]);
    end
  end

endmodule
