# -----------------------------------------------------------------------------
# rlm_top_fast_capture.sdc : capture mode of the 1.1 GHz grade
# -----------------------------------------------------------------------------
# Only scan_en's late edge changes. The grade's layout is fixed, and setup
# repair strung its scan_en tree through up to 14 stages, which reach the
# latest test enable 1.75 ns after the port at SS.
set scan_en_late 7500.000

source [file join [file dirname [info script]] rlm_top_capture.sdc]
