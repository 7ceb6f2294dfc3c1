// -----------------------------------------------------------------------------
// rlm_reset_sync.sv : reset level synchronizer for one domain
// -----------------------------------------------------------------------------
module rlm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [STAGES-1:0] released;

  // The scan flops have no reset pin, so both edges of the port level are
  // sampled. The domain clock must run while the reset is asserted.
  always_ff @(posedge clk) begin
    released <= {released[STAGES-2:0], rst_n_async};
  end

  assign rst = ~released[STAGES-1];

endmodule
