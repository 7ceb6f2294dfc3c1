// -----------------------------------------------------------------------------
// hold_miter.sv : indication unit with its hold disabled against release 2.1
// -----------------------------------------------------------------------------
module hold_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fe_in_reset,
  input  logic        frame_toggle,
  input  logic [7:0]  period,
  input  logic [7:0]  n310,
  input  logic [7:0]  n311,
  input  logic [15:0] t310,
  input  logic [7:0]  t312,
  input  logic        t312_enable,
  input  logic        t312_request,
  input  logic        hold_enable,
  input  logic        hold_release,
  input  logic        clear,
  input  logic        decision_valid,
  input  logic        decision_oos,
  input  logic        decision_is,
  input  logic        report_valid,
  input  logic [31:0] report_data,
  input  logic        ind_ready
);

  logic        ind_valid [2];
  logic [31:0] ind_data [2];
  logic        t310_running [2];
  logic        t312_running [2];
  logic        event_overflow [2];
  logic [7:0]  n310_count [2];
  logic [7:0]  n311_count [2];
  logic [15:0] drop_count [2];

  rlm_indication original (
    .ind_valid      (ind_valid[0]),
    .ind_data       (ind_data[0]),
    .t310_running   (t310_running[0]),
    .t312_running   (t312_running[0]),
    .event_overflow (event_overflow[0]),
    .n310_count     (n310_count[0]),
    .n311_count     (n311_count[0]),
    .drop_count     (drop_count[0]),
    .*
  );

  patched_rlm_indication patched (
    .failure_hold   (),
    .ind_valid      (ind_valid[1]),
    .ind_data       (ind_data[1]),
    .t310_running   (t310_running[1]),
    .t312_running   (t312_running[1]),
    .event_overflow (event_overflow[1]),
    .n310_count     (n310_count[1]),
    .n311_count     (n311_count[1]),
    .drop_count     (drop_count[1]),
    .*
  );

  // Hold disabled, every other input free
  always_comb begin
    assume (!hold_enable);
  end

  // Release 2.1's outputs in every step
  always_comb begin
    assert (ind_valid[0]      == ind_valid[1]);
    assert (ind_data[0]       == ind_data[1]);
    assert (t310_running[0]   == t310_running[1]);
    assert (t312_running[0]   == t312_running[1]);
    assert (event_overflow[0] == event_overflow[1]);
    assert (n310_count[0]     == n310_count[1]);
    assert (n311_count[0]     == n311_count[1]);
    assert (drop_count[0]     == drop_count[1]);
  end

endmodule
