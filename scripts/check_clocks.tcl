# -----------------------------------------------------------------------------
# check_clocks.tcl : clock insertion delay, skew and pin slew at one corner
# -----------------------------------------------------------------------------
set corner      $::env(CLOCK_CORNER)
set mode        $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)
set failures    0

set functional_clocks {core_clk fe1_clk fe2_clk ring_clk}
set scan_clock        scan_clk
set pin_slew_limit    $::env(CLOCK_PIN_SLEW_PS)
set slew_corners      $::env(CLOCK_SLEW_CORNERS)

proc verdict {name pass text} {
  if {$pass} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "CLOCK CHECK FAILED: $::failures items"
    exit 1
  }
  puts "CLOCK CHECK PASSED"
  exit 0
}

# Time in ps, or an empty string where no edge arrives
proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc file_identity {path} {
  set hash [lindex [exec sha256sum $path] 0]
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
  return [format "%s (%s, sha256 %s)" [file normalize $path] $stamp [string range $hash 0 15]]
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------
proc read_checked {command path} {
  if {[catch {$command $path} message]} {
    error "$path cannot be read: $message"
  }
}

# The SPEF is read after the SDC, because a port load set after the
# parasitics is timed wrongly until they are read again.
proc load_design {sdc} {
  set libraries $::env(CLOCK_LIBS)
  if {[llength $libraries] == 0} {
    error "no Liberty files given for corner $::corner"
  }
  foreach path [concat $::env(CLOCK_DB) $::env(CLOCK_SPEF) $sdc $libraries] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }

  foreach liberty $libraries {
    read_checked read_liberty $liberty
  }
  read_checked read_db $::env(CLOCK_DB)

  # A cell without a timing view drops its clock pins from the sinks unseen.
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      dict set masters [$master getName] 1
    }
  }
  set unknown {}
  foreach name [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend unknown $name
    }
  }
  if {[dict size $masters] == 0 || [llength $unknown]} {
    error "[llength $unknown] of [dict size $masters] cell masters have no Liberty view, such as [lindex $unknown 0]"
  }

  set ::clock_tree_built 1
  read_checked read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_checked read_spef $::env(CLOCK_SPEF)

  # The targets are the physical skew and insertion delay of the trees, so
  # the SDC's OCV derates are taken off for this measurement.
  unset_timing_derate
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# Register and latch clock pins, and both clock pins of every macro. Only
# the read clock of a macro launches data, so the write clock is added from
# the database. Clock gates are left out.
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      continue
    }
    dict set sinks [get_full_name $pin] $pin
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {wclk rclk} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "macro [$inst getName] has no connected $name pin"
      }
      set pin [sta::db_to_sta_pin $iterm]
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return [dict values $sinks]
}

# Drivers of the clock network, from the sinks back to the ports, by name
proc clock_drivers {sinks} {
  set drivers [dict create]
  set seen [dict create]
  set frontier {}
  foreach pin $sinks {
    lappend frontier [[sta::sta_to_db_pin $pin] getNet]
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        dict set drivers [$bterm getName] 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
              [llength [get_property [sta::db_to_sta_pin $input] clocks]]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $drivers]
}

# A SPEF of another netlist or stage leaves clock nets without wires.
proc unannotated_clock_drivers {sinks} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  set drivers [clock_drivers $sinks]
  set missing {}
  foreach name $drivers {
    if {[dict exists $unannotated $name]} {
      lappend missing $name
    }
  }
  return [list [llength $drivers] $missing]
}

# -----------------------------------------------------------------------------
# Clock-pin slew of clock gates and macros
# -----------------------------------------------------------------------------
# Sign-off holds only register clock pins to its slew limit. The clock pins
# of the gates and macros are held to the same limit at the corners where
# sign-off applies it, in both modes, and read at the others for information.
proc gate_and_macro_clock_pins {} {
  set classes [dict create]
  set pins [dict create gate {} macro {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $classes $name]} {
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      set class ""
      if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
        set class gate
      } elseif {[$master isBlock]} {
        set class macro
      }
      set clock_pins {}
      if {$class ne ""} {
        foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
          if {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input"} {
            lappend clock_pins [get_name $lib_pin]
          }
        }
        if {[llength $clock_pins] == 0} {
          error "the Liberty view of $name has no clock pin"
        }
      }
      dict set classes $name [list $class $clock_pins]
    }

    lassign [dict get $classes $name] class clock_pins
    if {$class eq ""} {
      continue
    }
    foreach pin_name $clock_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no connected $pin_name pin"
      }
      dict lappend pins $class [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc check_pin_slews {mode} {
  global corner pin_slew_limit
  set judged [expr {$corner in $::slew_corners}]
  set pins [gate_and_macro_clock_pins]

  set report [open $::report_file a]
  puts $report ""
  puts $report [format "Clock-pin slew of clock gates and macros, %s mode, limit %s ps%s" $mode $pin_slew_limit \
    [expr {$judged ? "" : ", for information at this corner"}]]
  puts $report ""
  puts $report [format "%-6s %6s %9s %6s  %s" class pins "worst ps" over "worst pin"]

  set over_lines {}
  foreach class {gate macro} {
    set slews {}
    set unmeasured {}
    foreach pin [dict get $pins $class] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || abs($slew) > 1e20} {
        lappend unmeasured [get_full_name $pin]
      } else {
        lappend slews [list $slew [get_full_name $pin]]
      }
    }
    if {[llength $slews] == 0 || [llength $unmeasured]} {
      verdict "$corner $mode $class slew" 0 [format "%d %s clock pins, %d without a slew%s" \
        [llength $slews] $class [llength $unmeasured] \
        [expr {[llength $unmeasured] ? ", such as [lindex $unmeasured 0]" : ""}]]
      puts $report [format "%-6s %6d %9s %6s  %s" $class [llength $slews] - - -]
      continue
    }

    set slews [lsort -real -decreasing -index 0 $slews]
    lassign [lindex $slews 0] worst worst_pin
    set over {}
    foreach entry $slews {
      if {[lindex $entry 0] > $pin_slew_limit} {
        lappend over $entry
      }
    }
    set text [format "worst %.1f ps at %s (limit %s), %d of %d pins over" \
      $worst $worst_pin $pin_slew_limit [llength $over] [llength $slews]]
    if {$judged} {
      verdict "$corner $mode $class slew" [expr {[llength $over] == 0}] $text
    } else {
      puts [format "INFO  %-22s %s, not judged" "$corner $mode $class slew" $text]
    }
    puts $report [format "%-6s %6d %9.1f %6d  %s" $class [llength $slews] $worst [llength $over] $worst_pin]
    foreach entry $over {
      lappend over_lines [format "%-6s %9.1f ps  %s" $class {*}$entry]
    }
  }

  if {[llength $over_lines]} {
    puts $report ""
    puts $report "Pins over the limit"
    puts $report [join $over_lines "\n"]
  }
  close $report
}

# -----------------------------------------------------------------------------
# Functional mode
# -----------------------------------------------------------------------------
proc check_functional {} {
  global corner functional_clocks
  set insertion_limit $::env(CLOCK_INSERTION_PS)
  set skew_limit      $::env(CLOCK_SKEW_PS)

  load_design $::env(SDC_FILE)

  set sinks [clock_sinks]
  foreach clock $functional_clocks {
    set arrivals($clock) {}
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "the functional SDC defines no clock $clock"
    }
    set port_arrival($clock) [rise_arrival [get_ports $clock]]
    if {$port_arrival($clock) eq ""} {
      error "no arrival at the clock port $clock"
    }
  }

  set unclocked {}
  set foreign {}
  foreach pin $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [rise_arrival $pin]
    if {[llength $clocks] == 0 || $arrival eq ""} {
      lappend unclocked [get_full_name $pin]
    } elseif {[llength $clocks] > 1 || [lindex $clocks 0] ni $functional_clocks} {
      lappend foreign "[get_full_name $pin] ($clocks)"
    } else {
      set clock [lindex $clocks 0]
      lappend arrivals($clock) [list [expr {$arrival - $port_arrival($clock)}] [get_full_name $pin]]
    }
  }
  verdict "$corner sinks" [expr {[llength $unclocked] == 0 && [llength $foreign] == 0}] \
    [format "%d sinks, %d without a clock edge, %d on other or several clocks%s" \
      [llength $sinks] [llength $unclocked] [llength $foreign] \
      [expr {[llength $unclocked] + [llength $foreign] ? ", such as [lindex [concat $unclocked $foreign] 0]" : ""}]]

  lassign [unannotated_clock_drivers $sinks] driver_count missing
  verdict "$corner parasitics" [expr {$driver_count > 0 && [llength $missing] == 0}] \
    [format "%d of %d clock net drivers without parasitics%s" [llength $missing] $driver_count \
      [expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]]

  set report [open $::report_file w]
  puts $report "Clock trees at corner [string toupper $corner]"
  puts $report ""
  puts $report "database    [file_identity $::env(CLOCK_DB)]"
  puts $report "parasitics  [file_identity $::env(CLOCK_SPEF)]"
  puts $report "libraries   [llength $::env(CLOCK_LIBS)] files, such as [file tail [lindex $::env(CLOCK_LIBS) 0]]"
  puts $report ""
  puts $report "Functional mode, propagated clocks, no derates, rise arrival from the clock port"
  puts $report ""
  puts $report [format "%-10s %7s %12s %12s %9s %8s" clock sinks "earliest ps" "insertion ps" "skew ps" verdict]

  set extremes {}
  foreach clock $functional_clocks {
    set count [llength $arrivals($clock)]
    if {$count == 0} {
      verdict "$corner $clock" 0 "no sinks found"
      puts $report [format "%-10s %7d %12s %12s %9s %8s" $clock 0 - - - FAIL]
      continue
    }
    set sorted [lsort -real -index 0 $arrivals($clock)]
    lassign [lindex $sorted 0] earliest earliest_sink
    lassign [lindex $sorted end] latest latest_sink
    set skew [expr {$latest - $earliest}]
    set pass [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
    verdict "$corner $clock" $pass [format "insertion %.1f ps (limit %s), skew %.1f ps (limit %s), %d sinks" \
      $latest $insertion_limit $skew $skew_limit $count]
    puts $report [format "%-10s %7d %12.1f %12.1f %9.1f %8s" $clock $count $earliest $latest $skew \
      [expr {$pass ? "PASS" : "FAIL"}]]
    lappend extremes [format "%-10s earliest %7.1f ps  %s" $clock $earliest $earliest_sink]
    lappend extremes [format "%-10s latest   %7.1f ps  %s" $clock $latest $latest_sink]
  }
  puts $report ""
  puts $report "Limits: insertion delay $insertion_limit ps, skew $skew_limit ps."
  puts $report ""
  puts $report [join $extremes "\n"]
  close $report

  check_pin_slews func
}

# -----------------------------------------------------------------------------
# Shift mode
# -----------------------------------------------------------------------------
# The arrivals at the clock muxes and over all sinks are reported and not
# judged. The clock-pin slew of gates and macros is judged as in functional
# mode.
proc check_shift {} {
  global corner scan_clock

  load_design $::env(SDC_SHIFT)

  if {[llength [get_clocks -quiet $scan_clock]] == 0} {
    error "the shift SDC defines no clock $scan_clock"
  }
  set muxes [get_cells -quiet *_clk_mux.u_select]
  if {[llength $muxes] != 4} {
    error "[llength $muxes] clock muxes found, 4 expected"
  }

  set sinks [clock_sinks]
  set timed {}
  foreach pin $sinks {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      lappend timed [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $timed] == 0} {
    error "$scan_clock reaches none of [llength $sinks] sinks"
  }
  set sorted [lsort -real -index 0 $timed]
  lassign [lindex $sorted 0] earliest earliest_sink
  lassign [lindex $sorted end] latest latest_sink

  set mux_rows {}
  foreach mux $muxes {
    set pin [get_pins [get_full_name $mux]/B1]
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      error "no $scan_clock arrival at [get_full_name $pin]"
    }
    lappend mux_rows [format "%-26s %12.1f" [get_full_name $pin] $arrival]
  }

  set report [open $::report_file a]
  puts $report ""
  puts $report "Shift mode, $scan_clock, for information"
  puts $report ""
  puts $report [format "%-26s %12s" "clock mux input" "arrival ps"]
  puts $report [join $mux_rows "\n"]
  puts $report ""
  puts $report [format "%d of %d sinks reached, arrivals %.1f to %.1f ps, spread %.1f ps" \
    [llength $timed] [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
  puts $report [format "earliest %7.1f ps  %s" $earliest $earliest_sink]
  puts $report [format "latest   %7.1f ps  %s" $latest $latest_sink]
  close $report

  puts [format "INFO  %-22s spread %.1f ps over %d sinks, not judged" "$corner $scan_clock" \
    [expr {$latest - $earliest}] [llength $timed]]

  check_pin_slews shift
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
switch -- $mode {
  func    { set command check_functional }
  shift   { set command check_shift }
  default { set command [list error "unknown mode $mode"] }
}
if {[catch $command message]} {
  verdict "$corner $mode" 0 "cannot be measured: $message"
}
finish
