{
  "top": "rlm_top",
  "files": [
    "build/eco/src/rtl/rlm_pkg.sv",
    "build/eco/src/rtl/rlm_clock_mux.sv",
    "build/eco/src/rtl/rlm_clock_gate.sv",
    "build/eco/src/rtl/rlm_reset_sync.sv",
    "build/eco/src/rtl/rlm_sync.sv",
    "build/eco/src/rtl/rlm_handshake.sv",
    "build/eco/src/rtl/rlm_sram_128x64.sv",
    "build/eco/src/rtl/rlm_pilot_buffer.sv",
    "build/eco/src/rtl/rlm_ingest.sv",
    "build/eco/src/rtl/rlm_arbiter.sv",
    "build/eco/src/rtl/rlm_gold.sv",
    "build/eco/src/rtl/rlm_lane.sv",
    "build/eco/src/rtl/rlm_estimator.sv",
    "build/eco/src/rtl/rlm_db_table.sv",
    "build/eco/src/rtl/rlm_db_sum_table.sv",
    "build/eco/src/rtl/rlm_mapper.sv",
    "build/eco/src/rtl/rlm_indication.sv",
    "build/eco/src/rtl/rlm_ring_node.sv",
    "build/eco/src/rtl/rlm_core_regs.sv",
    "build/eco/src/rtl/rlm_fe_regs.sv",
    "build/eco/src/rtl/rlm_top.sv"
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
      "build/eco/src/macros/fakeregfile_128x64.sv",
      "build/eco/src/model/rlm_model_pkg.sv",
      "build/eco/src/tb/rlm_tb_pkg.sv",
      "build/eco/src/tb/rlm_pilot_source.sv",
      "build/eco/src/tb/rlm_ring_driver.sv",
      "build/eco/src/tb/rlm_tb.sv"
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
  "model": "build/eco/src/model/rlm_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rlm_top_func.sdc", "constraints/rlm_top_shift.sdc"]},
  "goal": {"figure": "bench_grid_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
