// -----------------------------------------------------------------------------
// handover_rules.sv : core-side view of the two buffer handovers
// -----------------------------------------------------------------------------
module handover_rules #(
  parameter bit SOURCE_RESET = 1'b1,
  parameter int RESET_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] hand_req,
  input  logic [1:0] fe_in_reset,
  input  logic [1:0] hand_busy,
  output logic [1:0] hand_start,
  output logic [4:0] reset_age [2]
);

  logic [1:0] request_previous;
  logic [1:0] dropped_alone;
  logic [1:0] reset_young;

  // Start rule of the handshake's destination side. A start needs a request
  // that rises while the source is not seen in reset, and none comes in the
  // first cycle after the core reset (RLM block specification, section 9.3).
  always_ff @(posedge clk) begin
    if (rst) begin
      request_previous <= '1;
    end else begin
      request_previous <= hand_req & ~fe_in_reset;
    end
  end

  assign hand_start = hand_req & ~request_previous & ~fe_in_reset & {2{!rst}};

  // Source reset rules
  always_ff @(posedge clk) begin
    dropped_alone <= ~hand_req & hand_busy & ~fe_in_reset & {2{!rst}};
  end

  for (genvar group = 0; group < 2; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (!fe_in_reset[group]) begin
        reset_age[group] <= '0;
      end else if (reset_age[group] != 5'd31) begin
        reset_age[group] <= reset_age[group] + 5'd1;
      end
    end

    assign reset_young[group] = (reset_age[group] != '0) && (reset_age[group] < 5'(RESET_CYCLES));

    if (SOURCE_RESET) begin : g_source_reset
      always_comb begin
        // A front-end reset of at least 50 ns is seen for about 45 core
        // cycles, and far fewer are assumed (section 9.5).
        if (reset_young[group]) begin
          assume (fe_in_reset[group]);
        end

        // While the core holds an occasion, the source drops its request
        // only in its own reset, whose level crosses beside the request
        // (section 9.3). One cycle of skew between the two synchronizers is
        // allowed.
        if (dropped_alone[group]) begin
          assume (fe_in_reset[group]);
        end
      end
    end
  end

endmodule
