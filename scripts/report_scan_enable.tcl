# -----------------------------------------------------------------------------
# report_scan_enable.tcl : scan_en tree delay, slew and settling time
# -----------------------------------------------------------------------------
set corner      $::env(SCAN_ENABLE_CORNER)
set report_file $::env(SCAN_ENABLE_REPORT)
set enable_port scan_en
set scan_clock  scan_clk
set worst_count 10
set failures    0

# A rise of scan_en starts the shift, and a fall the capture.
set edge_names {rise shift fall capture}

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
    puts "SCAN ENABLE REPORT FAILED: $::failures items"
    exit 1
  }
  puts "SCAN ENABLE REPORT PASSED"
  exit 0
}

proc file_identity {path} {
  set hash [lindex [exec sha256sum $path] 0]
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
  return [format "%s (%s, sha256 %s)" [file normalize $path] $stamp [string range $hash 0 15]]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------
proc read_checked {command path} {
  if {[catch {$command $path} message]} {
    error "$path cannot be read: $message"
  }
}

# The shift constraints hold scan_en at 1. That case is removed after the
# read, so the net is timed from its port like any data input. The SPEF is
# read after the SDC, because a port load set after the parasitics is timed
# wrongly until they are read again.
proc load_design {} {
  set libraries $::env(SCAN_ENABLE_LIBS)
  if {[llength $libraries] == 0} {
    error "no Liberty files given for corner $::corner"
  }
  foreach path [concat $::env(SCAN_ENABLE_DB) $::env(SCAN_ENABLE_SPEF) $::env(SCAN_ENABLE_SDC) \
                  $::env(SCAN_ENABLE_SIGNOFF) $libraries] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }

  foreach liberty $libraries {
    read_checked read_liberty $liberty
  }
  read_checked read_db $::env(SCAN_ENABLE_DB)
  if {[ord::get_db_block] eq "NULL"} {
    error "$::env(SCAN_ENABLE_DB) holds no design"
  }

  set ::clock_tree_built 1
  read_checked read_sdc $::env(SCAN_ENABLE_SDC)
  set_propagated_clock [all_clocks]
  read_checked read_spef $::env(SCAN_ENABLE_SPEF)

  if {[llength [get_clocks -quiet $::scan_clock]] == 0} {
    error "the shift SDC defines no clock $::scan_clock"
  }
  if {[llength [get_ports -quiet $::enable_port]] != 1} {
    error "the design has no port $::enable_port"
  }
  unset_case_analysis [get_ports $::enable_port]
}

# -----------------------------------------------------------------------------
# Tester window
# -----------------------------------------------------------------------------
# The scan input window of the sign-off configuration, in ns after the scan
# clock edge, from the [[timing.port]] table that names scan_in*
proc tester_window {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach table [regexp -all -inline -indices {\[\[timing\.port\]\]} $text] {
    set start [lindex $table 1]
    set rest [string range $text [expr {$start + 1}] end]
    if {[regexp -indices {\n\s*\[} $rest next]} {
      set rest [string range $rest 0 [lindex $next 0]]
    }
    if {![regexp {\mname\s*=\s*\[([^\]]*)\]} $rest -> names] || ![string match {*"scan_in\*"*} $names]} {
      continue
    }
    if {![regexp {\minput_ns\s*=\s*\[\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]} $rest -> early late]} {
      error "the scan_in* table of $path has no input_ns window"
    }
    return [list $early $late]
  }
  error "$path has no \[\[timing.port\]\] table for scan_in*"
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# Walks from the port through buffers and inverters. The result holds the
# loads as {pin kind inversions}, the buffers as {instance cell level} and
# every pin of the tree.
proc enable_tree {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $::enable_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "the port $::enable_port has no net"
  }

  set loads {}
  set buffers {}
  set tree_pins [list [get_ports $::enable_port]]
  set seen [dict create]
  set frontier [list [list [$bterm getNet] 1 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level inversions
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin  [sta::db_to_sta_pin $iterm]
        set inst [$iterm getInst]
        set cell [get_cells -of_objects $pin]
        lappend tree_pins $pin
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set inverted [expr {$inversions + [get_property $cell is_inverter]}]
          lappend buffers [list [get_full_name $cell] [[$inst getMaster] getName] $level]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend tree_pins [sta::db_to_sta_pin $output]
              lappend next [list [$output getNet] [expr {$level + 1}] $inverted]
            }
          }
        } elseif {[string match SDF* [[$inst getMaster] getName]]} {
          lappend loads [list $pin "scan flop" $inversions]
        } elseif {[get_property $cell is_clock_gate]} {
          lappend loads [list $pin "clock gate" $inversions]
        } else {
          lappend loads [list $pin other $inversions]
        }
      }
    }
    set frontier $next
  }
  return [list $loads $buffers $tree_pins [dict keys $seen]]
}

# Drivers of the tree nets that the SPEF left without wires
proc unannotated_drivers {tree_pins} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  set missing {}
  foreach pin $tree_pins {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
      continue
    }
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  return $missing
}

# Tree pins over the Liberty max_transition, as {pin limit slew}. The case
# on scan_en kept the net out of every slew check until now.
proc slew_violators {tree_pins} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set tree [dict create]
  foreach pin $tree_pins {
    dict set tree [get_full_name $pin] 1
  }
  set found {}
  set rows 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew]} {
      continue
    }
    incr rows
    if {[dict exists $tree $name]} {
      lappend found [list $name $limit $slew]
    }
  }
  if {$rows != [sta::max_slew_violation_count]} {
    error "$rows of [sta::max_slew_violation_count] max slew violations read from report_check_types"
  }
  return $found
}

# -----------------------------------------------------------------------------
# Paths from the port
# -----------------------------------------------------------------------------
# {pin {arrival check slack}} in ps for one edge at the port. The check is
# the library setup (max) or hold (min) time at the load.
proc load_paths {transition delay_type pins} {
  set ends [find_timing_paths -${transition}_from [get_ports $::enable_port] -to $pins \
              -path_delay $delay_type -group_path_count [expr {2 * [llength $pins]}] \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  set found [dict create]
  foreach end $ends {
    dict set found [get_full_name [$end pin]] \
      [list [ps [$end data_arrival_time]] [ps [$end margin]] [ps [$end slack]]]
  }
  return $found
}

proc arrival_known {pin property} {
  set value [get_property $pin $property]
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
proc report_enable {} {
  global corner enable_port scan_clock edge_names worst_count

  load_design
  lassign [tester_window $::env(SCAN_ENABLE_SIGNOFF)] window_early window_late

  lassign [enable_tree] loads buffers tree_pins nets
  set load_pins [lmap load $loads {lindex $load 0}]
  verdict "$corner loads" [expr {[llength $loads] > 0}] \
    "[llength $loads] loads behind [llength $buffers] buffers and inverters"
  if {[llength $loads] == 0} {
    return
  }

  set missing [unannotated_drivers $tree_pins]
  verdict "$corner parasitics" [expr {[llength $missing] == 0}] \
    [format "%d of %d tree nets without parasitics%s" [llength $missing] [llength $nets] \
      [expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]]

  # Arrivals from the scan clock edge at the port, with the port's driving
  # cell and the derates of the constraints
  set port [get_ports $enable_port]
  set_input_delay 0 -clock [get_clocks $scan_clock] $port

  set unreached [dict create]
  foreach pin $tree_pins {
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      if {![arrival_known $pin $property]} {
        dict set unreached [get_full_name $pin] "no $property"
        break
      }
    }
  }
  foreach {transition edge} $edge_names {
    set late($transition)  [load_paths $transition max $load_pins]
    set early($transition) [load_paths $transition min $load_pins]
    foreach pin $load_pins {
      set name [get_full_name $pin]
      if {(![dict exists $late($transition) $name] || ![dict exists $early($transition) $name]) &&
          ![dict exists $unreached $name]} {
        dict set unreached $name "no $transition path from $enable_port"
      }
    }
  }
  set first [lindex [dict keys $unreached] 0]
  verdict "$corner arrivals" [expr {[dict size $unreached] == 0}] \
    [format "%d of %d tree pins without an arrival or a check%s" [dict size $unreached] [llength $tree_pins] \
      [expr {[dict size $unreached] ? ", such as $first ([dict get $unreached $first])" : ""}]]
  if {[dict size $unreached]} {
    return
  }

  # Slew at every pin of the tree
  set worst_slew {0.0 ""}
  foreach pin $tree_pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew [get_full_name $pin]]
      }
    }
  }

  set over_limit [lsort -real -decreasing -index 2 [slew_violators $tree_pins]]
  puts [format "INFO  %-22s worst slew %.1f ps, %d tree pins over the max_transition limit, not judged" \
    "$corner slew" [lindex $worst_slew 0] [llength $over_limit]]

  # Per load and edge
  set kinds {}
  set rows {}
  set inverted 0
  foreach load $loads {
    lassign $load pin kind inversions
    set name [get_full_name $pin]
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
    if {$inversions % 2} {
      incr inverted
    }
    set latest 0.0
    foreach {transition edge} $edge_names {
      lassign [dict get $late($transition) $name] arrival setup
      lassign [dict get $early($transition) $name] earliest hold held
      lappend stats($kind,$transition) [list $earliest $arrival $setup [expr {$arrival + $setup}] [expr {-$held}] $name]
      set latest [expr {max($latest, $arrival)}]
    }
    lappend rows [list $latest $name $kind]
  }

  set buffer_cells [dict create]
  set depth 0
  foreach buffer $buffers {
    lassign $buffer inst cell level
    dict incr buffer_cells $cell
    set depth [expr {max($depth, $level)}]
  }

  # Tester window, applied to scan_en as the shift constraints apply it to
  # scan_in
  set window_early_ps [expr {1000.0 * $window_early}]
  set window_late_ps  [expr {1000.0 * $window_late}]
  set reference [at_mean_arrival $scan_clock]
  set_input_delay {*}$reference -max $window_late_ps $port
  set_input_delay {*}$reference -min $window_early_ps $port
  foreach {transition edge} $edge_names {
    set setup_slack($transition) 1e30
    set hold_slack($transition) 1e30
    dict for {name values} [load_paths $transition max $load_pins] {
      set setup_slack($transition) [expr {min($setup_slack($transition), [lindex $values 2])}]
    }
    dict for {name values} [load_paths $transition min $load_pins] {
      set hold_slack($transition) [expr {min($hold_slack($transition), [lindex $values 2])}]
    }
    puts [format "INFO  %-22s setup slack %.1f ps, hold slack %.1f ps in the tester window, not judged" \
      "$corner $edge" $setup_slack($transition) $hold_slack($transition)]
  }

  # Report
  set period [get_property [get_clocks $scan_clock] period]
  set report [open $::report_file w]
  puts $report "scan_en at corner [string toupper $corner]"
  puts $report ""
  puts $report "database     [file_identity $::env(SCAN_ENABLE_DB)]"
  puts $report "parasitics   [file_identity $::env(SCAN_ENABLE_SPEF)]"
  puts $report "constraints  [file_identity $::env(SCAN_ENABLE_SDC)], case on $enable_port removed"
  puts $report "libraries    [llength $::env(SCAN_ENABLE_LIBS)] files, such as [file tail [lindex $::env(SCAN_ENABLE_LIBS) 0]]"
  puts $report ""
  puts $report "Times in ps from the $scan_clock edge at the port, with the port's driving cell and the SDC derates."
  puts $report ""

  puts $report "Tree"
  puts $report ""
  puts $report [format "%-30s %8d" "loads" [llength $loads]]
  foreach kind $kinds {
    puts $report [format "  %-28s %8d" $kind [llength $stats($kind,rise)]]
  }
  puts $report [format "%-30s %8d" "buffers and inverters" [llength $buffers]]
  dict for {cell count} [lsort -stride 2 -index 0 $buffer_cells] {
    puts $report [format "  %-28s %8d" $cell $count]
  }
  puts $report [format "%-30s %8d" "levels to the deepest load" $depth]
  puts $report [format "%-30s %8d" "loads behind odd inversions" $inverted]
  puts $report [format "%-30s %8.1f  %s" "worst slew" {*}$worst_slew]
  puts $report [format "%-30s %8d" "pins over max_transition" [llength $over_limit]]
  foreach violator [lrange $over_limit 0 [expr {$worst_count - 1}]] {
    lassign $violator name limit slew
    puts $report [format "  %8.1f limit %6.1f  %s" $slew $limit $name]
  }
  puts $report ""

  puts $report "Insertion delay"
  puts $report ""
  puts $report [format "%-12s %-8s %7s %12s %12s" load edge pins "earliest" "latest"]
  foreach kind $kinds {
    foreach {transition edge} $edge_names {
      set values $stats($kind,$transition)
      puts $report [format "%-12s %-8s %7d %12.1f %12.1f" $kind $transition [llength $values] \
        [lindex [lsort -real -index 0 $values] 0 0] [lindex [lsort -real -index 1 $values] end 1]]
    }
  }
  puts $report ""
  puts $report "Latest $worst_count loads"
  puts $report ""
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$worst_count - 1}]] {
    puts $report [format "%8.1f  %-11s %s" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
  }
  puts $report ""

  puts $report "Settling before a scan clock edge"
  puts $report ""
  puts $report "A rise of $enable_port must settle before the first shift edge, and a fall before the"
  puts $report "capture edge. The time needed is the arrival plus the setup time of the load,"
  puts $report "without the clock's insertion delay. The hold time is how long $enable_port must stay"
  puts $report "after the edge at the port."
  puts $report ""
  puts $report [format "%-8s %-12s %12s %10s %12s %10s  %s" edge load "arrival" "setup" "needed" "hold" "worst load"]
  foreach {transition edge} $edge_names {
    set needed_edge 0.0
    foreach kind $kinds {
      set values $stats($kind,$transition)
      set worst [lindex [lsort -real -index 3 $values] end]
      set needed_edge [expr {max($needed_edge, [lindex $worst 3])}]
      puts $report [format "%-8s %-12s %12.1f %10.1f %12.1f %10.1f  %s" $edge $kind \
        [lindex [lsort -real -index 1 $values] end 1] [lindex [lsort -real -index 2 $values] end 2] \
        [lindex $worst 3] [lindex [lsort -real -index 4 $values] end 4] [lindex $worst 5]]
    }
    set needed($edge) $needed_edge
  }
  puts $report ""
  puts $report [format "scan_en must settle %.1f ps before a shift edge and %.1f ps before a capture edge." \
    $needed(shift) $needed(capture)]
  puts $report ""

  puts $report "Tester window"
  puts $report ""
  puts $report [format "The tester drives %s like scan_in, %.1f to %.1f ns after the edge, from the" \
    $enable_port $window_early $window_late]
  puts $report [format "sign-off configuration. At a %.1f ps scan period that leaves %.1f ps before" \
    $period [expr {$period - $window_late_ps}]]
  puts $report "the next edge. The slacks are timed with that window at the mean clock arrival, as the"
  puts $report "shift constraints set it for scan_in. The sign-off configuration gives scan_en no window,"
  puts $report "so they are for information."
  puts $report ""
  puts $report [format "%-8s %10s %14s %14s %8s" edge "needed" "setup slack" "hold slack" verdict]
  foreach {transition edge} $edge_names {
    puts $report [format "%-8s %10.1f %14.1f %14.1f %8s" $edge $needed($edge) \
      $setup_slack($transition) $hold_slack($transition) \
      [expr {$setup_slack($transition) >= 0 && $hold_slack($transition) >= 0 ? "MET" : "VIOLATED"}]]
  }
  close $report
}

if {[catch report_enable message]} {
  verdict "$corner scan_en" 0 "cannot be reported: $message"
}
finish
