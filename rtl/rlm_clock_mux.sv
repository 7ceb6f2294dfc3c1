// -----------------------------------------------------------------------------
// rlm_clock_mux.sv : scan clock select at a domain root
// -----------------------------------------------------------------------------
module rlm_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Kit cells keep the instance names fixed for the clock constraints. The
  // select is static, so the AND-OR form needs no glitch-free switch.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk_func),
    .A2 (test_mode_n),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
