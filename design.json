{
  "top": "rlm_top",
  "files": [
    "rtl/rlm_pkg.sv",
    "rtl/rlm_clock_mux.sv",
    "rtl/rlm_clock_gate.sv",
    "rtl/rlm_reset_sync.sv",
    "rtl/rlm_sync.sv",
    "rtl/rlm_handshake.sv",
    "rtl/rlm_sram_128x64.sv",
    "rtl/rlm_pilot_buffer.sv",
    "rtl/rlm_ingest.sv",
    "rtl/rlm_arbiter.sv",
    "rtl/rlm_gold.sv",
    "rtl/rlm_lane.sv",
    "rtl/rlm_estimator.sv",
    "rtl/rlm_db_table.sv",
    "rtl/rlm_db_sum_table.sv",
    "rtl/rlm_mapper.sv",
    "rtl/rlm_indication.sv",
    "rtl/rlm_ring_node.sv",
    "rtl/rlm_core_regs.sv",
    "rtl/rlm_fe_regs.sv",
    "rtl/rlm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fe1_clk", "period_ns": 2.034505, "target_ns": 2.034505},
    {"port": "fe2_clk", "period_ns": 1.356337, "target_ns": 1.356337},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fe1_rst_n", "active": "low", "sync": false},
    {"port": "fe2_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rlm_tb",
    "files": [
      "macros/fakeregfile_128x64.sv",
      "model/rlm_model_pkg.sv",
      "tb/rlm_tb_pkg.sv",
      "tb/rlm_pilot_source.sv",
      "tb/rlm_ring_driver.sv",
      "tb/rlm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=review",
      "+test=noise",
      "+test=errors",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rlm_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rlm_top_func.sdc", "constraints/rlm_top_shift.sdc"]},
  "goal": {"figure": "bench_grid_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
