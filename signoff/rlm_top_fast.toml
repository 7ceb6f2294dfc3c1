# -----------------------------------------------------------------------------
# rlm_top_fast.toml : sign-off configuration of the 1.1 GHz grade
# -----------------------------------------------------------------------------
include = "signoff/rlm_top_fast.limits.toml"
name    = "rlm_top_fast"
design  = "design_fast.json"

# The grade's build folder, which a trial layout may replace (-D layout=...)
[vars]
layout = "build/fast"

[files]
synth = "$layout/synth/rlm_top.v"
def   = "$layout/final/rlm_top.def"
gds   = "$layout/final/rlm_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rlm_top_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlm_top_shift.sdc"]

# The layout is not repaired in the capture mode, so its capture
# constraints add the hold exceptions generated from its capture analysis.
[[mode]]
name = "capture"
sdc  = ["constraints/rlm_top_fast_capture.sdc", "constraints/capture/rlm_top_fast.tcl"]

# -----------------------------------------------------------------------------
# Scan port budgets
# -----------------------------------------------------------------------------
# The tester drives scan_in and strobes scan_out at half the scan period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In a capture cycle scan_en falls before the capture edge and rises after it
# (the RLM block specification, section 21). The grade's fixed scan_en tree
# needs the earlier late edge.
[[timing.port]]
name      = ["scan_en"]
modes     = ["capture"]
input_ns  = [0.3, 7.5]

# In a capture cycle the tester applies the functional inputs 1.0 to 5.0 ns
# after a scan_clk edge and strobes the outputs 5.0 ns before the next.
[[timing.port]]
name      = ["fe1_pilot_*", "fe1_frame*", "fe2_pilot_*", "fe2_frame*", "ind1_*", "ind2_*",
             "ring_in_*", "ring_out_*", "*_rst_n"]
modes     = ["capture"]
input_ns  = [1.0, 5.0]
output_ns = [0.0, 5.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold each scan chain's data for half a cycle where it passes from one clock tree to the next"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
stages = 3
modes  = ["func"]
reason = "asynchronous core reset port, released by a three-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fe1_rst_n", "fe2_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous front-end and ring reset ports, each released by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hand*.request*", "u_hand*.src_reset_launch*", "u_mb_core.request*", "u_mb_core.src_reset_launch*"]
to     = ["u_hand*.u_request_sync.*", "u_hand*.u_peer_sync_dst.*", "u_mb_core.u_request_sync.*", "u_mb_core.u_peer_sync_dst.*"]
stages = 3
modes  = ["func"]
reason = "request and source reset levels of the four-phase handshakes into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mb_fe*.request*", "u_mb_fe*.src_reset_launch*"]
modes  = ["func"]
reason = "request and source reset levels of the ring mailbox handshakes into the front-end banks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hand*.acknowledge*", "u_hand*.dst_busy_launch*", "u_hand*.dst_reset_launch*",
          "u_mb_*.acknowledge*", "u_mb_*.dst_reset_launch*"]
modes  = ["func"]
reason = "acknowledge, busy and reset levels returned by the four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest*.frame_toggle*"]
stages = 3
modes  = ["func"]
reason = "frame strobe toggles, synchronized into core_clk and edge-detected"

[[crossing]]
scheme = "qualified"
from   = ["u_ingest*.g_descriptor*", "u_ingest*.run_count*", "u_ingest*.beat_count*"]
modes  = ["func"]
reason = "run descriptors and counts, held stable while the buffer handover request is raised"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.mb_write*", "u_ring.mb_addr*", "u_ring.mb_wdata*"]
modes  = ["func"]
reason = "ring mailbox address, write flag and data, held stable while the mailbox request is raised"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.mb_rdata*", "u_core_regs.mb_error*", "u_fe*_regs.mb_rdata*", "u_fe*_regs.mb_error*"]
modes  = ["func"]
reason = "bank read data and error flag, held stable from the acknowledge until the next access"
