# -----------------------------------------------------------------------------
# rlm_top_common.tcl : derates, port loading and crossing registers
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have only a typical view, which stands in at every
# corner. They are derated 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
# The timing view sessions leave the driving cell out, so that no arc of the
# block's model holds the delay of a cell outside the block.
if {![info exists ::without_driving_cell] || !$::without_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# -----------------------------------------------------------------------------
# Synchronizer first stages, by capturing clock
# -----------------------------------------------------------------------------
set first_stages_core [get_pins {
  u_hand1.u_request_sync.stage[0]*/D
  u_hand1.u_peer_sync_dst.stage[0]*/D
  u_hand2.u_request_sync.stage[0]*/D
  u_hand2.u_peer_sync_dst.stage[0]*/D
  u_mb_core.u_request_sync.stage[0]*/D
  u_mb_core.u_peer_sync_dst.stage[0]*/D
  *u_indication*.u_frame_sync.stage[0]*/D
}]

set first_stages_fe1 [get_pins {
  u_hand1.u_ack_sync.stage[0]*/D
  u_hand1.u_peer_sync_src.stage[0]*/D
  u_mb_fe1.u_request_sync.stage[0]*/D
  u_mb_fe1.u_peer_sync_dst.stage[0]*/D
}]

set first_stages_fe2 [get_pins {
  u_hand2.u_ack_sync.stage[0]*/D
  u_hand2.u_peer_sync_src.stage[0]*/D
  u_mb_fe2.u_request_sync.stage[0]*/D
  u_mb_fe2.u_peer_sync_dst.stage[0]*/D
}]

set first_stages_ring [get_pins {
  u_mb_core.u_ack_sync.stage[0]*/D
  u_mb_core.u_peer_sync_src.stage[0]*/D
  u_mb_fe1.u_ack_sync.stage[0]*/D
  u_mb_fe1.u_peer_sync_src.stage[0]*/D
  u_mb_fe2.u_ack_sync.stage[0]*/D
  u_mb_fe2.u_peer_sync_src.stage[0]*/D
}]

# -----------------------------------------------------------------------------
# Held data, by source
# -----------------------------------------------------------------------------
# Run descriptors and counts, stable while the core owns the pilot buffer
set occasion_words [get_cells {
  u_ingest1.g_descriptor*stored*
  u_ingest1.run_count*
  u_ingest1.beat_count*
  u_ingest2.g_descriptor*stored*
  u_ingest2.run_count*
  u_ingest2.beat_count*
}]

# Ring mailbox request, stable while a bank access is in flight
set mailbox_requests [get_cells {
  u_ring.mb_write*
  u_ring.mb_addr*
  u_ring.mb_wdata*
}]

# Bank answers, stable until the next access
set mailbox_answers [get_cells {
  u_core_regs.mb_rdata*
  u_core_regs.mb_error*
  u_fe1_regs.mb_rdata*
  u_fe1_regs.mb_error*
  u_fe2_regs.mb_rdata*
  u_fe2_regs.mb_error*
}]
