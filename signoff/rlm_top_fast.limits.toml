# RLM block: the specification's limits for the 1.1 GHz grade, level rlm_top_fast
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

# Clocks: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909091
uncertainty_ns = [0.010, 0.027273]

[[timing.clock]]
name = ["fe1_clk"]
modes = ["func"]
period_ns = 2.034505
uncertainty_ns = [0.010, 0.061035]

[[timing.clock]]
name = ["fe2_clk"]
modes = ["func"]
period_ns = 1.356337
uncertainty_ns = [0.010, 0.040690]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets, each way, from the mean clock arrival at the registers
[[timing.port]]
name = ["fe1_pilot_*", "fe1_frame*"]
modes = ["func"]
input_ns = [0.0, 0.814]
output_ns = [0.0, 0.814]

[[timing.port]]
name = ["fe2_pilot_*", "fe2_frame*"]
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

[[timing.port]]
name = ["ind1_*", "ind2_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: estimator cycles per grid of 1,024 pilots at four lanes
[[goal]]
figure = "bench_grid_cycles"
max = 272

# Outline of release 1.0, kept for a drop-in replacement: 176.742 x 110.43 um
[[goal]]
figure = "die_area_um2"
max = 19520

# Workload power at TT with the macro clocks gated per bank (68.5 mW ungated)
[[goal]]
figure = "power_mw"
max = 45
