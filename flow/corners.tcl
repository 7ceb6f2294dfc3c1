# -----------------------------------------------------------------------------
# corners.tcl : the modes at the slow, typical and fast corners
# -----------------------------------------------------------------------------
# From the clock tree on, a stage is timed in six scenes, one for each mode
# and corner. The macro has a typical view only, which every corner shares.
# A build may add the capture mode (option capture), whose three scenes then
# join the repairs after the clock tree. It is read before shift, so that the
# shift constraints stay the last ones read, as in every other build. The
# hand-off views session sets capture_scenes to time the mode without the
# option, and no layout stage sets it.

proc flow_modes {} {
  if {[flow_option capture 0] || [info exists ::capture_scenes]} {
    return {func capture shift}
  }
  return {func shift}
}

proc read_mode_constraints {} {
  foreach mode [flow_modes] {
    switch -- $mode {
      func    { read_sdc -mode func    $::env(SDC_FILE) }
      capture { read_sdc -mode capture $::env(SDC_CAPTURE) }
      shift   { read_sdc -mode shift   $::env(SDC_SHIFT) }
    }
  }
}

proc load_scenes {stage} {
  set libraries(ss) $::env(LIB_FILES)
  set libraries(tt) $::env(LIB_FILES_TT)
  set libraries(ff) $::env(LIB_FILES_FF)

  # The first file read sets the units, so the order of the lists is kept.
  set read {}
  foreach corner {ss tt ff} {
    foreach liberty $libraries($corner) {
      if {[lsearch -exact $read $liberty] < 0} {
        read_liberty $liberty
        lappend read $liberty
      }
    }
  }
  read_db $::build/$stage/$::design.odb

  read_mode_constraints
  foreach corner {ss tt ff} {
    foreach mode [flow_modes] {
      define_scene ${corner}_$mode -mode $mode -liberty $libraries($corner)
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The constraints again, with the port budgets taken from the built trees
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_mode_constraints
}

proc report_scenes {file} {
  set report [open $file w]
  puts $report [format "%-10s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  set scenes {ss_func tt_func ff_func ss_shift tt_shift ff_shift}
  if {[flow_option capture 0]} {
    lappend scenes ss_capture tt_capture ff_capture
  }
  foreach scene $scenes {
    puts $report [format "%-10s %10.2f %10.2f %10.2f %10.2f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $report
}
