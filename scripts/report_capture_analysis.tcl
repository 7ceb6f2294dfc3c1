# -----------------------------------------------------------------------------
# report_capture_analysis.tcl : a layout timed in the capture mode, one corner
# -----------------------------------------------------------------------------
# Reads the final DEF with the sign-off run's parasitics of one corner and
# the capture constraints without any exception file, and writes:
#   CAPTURE_TABLE   every endpoint whose setup or hold slack is negative, one
#                   line each: check slack class endpoint startpoint domains
#   CAPTURE_REPORT  the endpoints by class with their worst slack, and the
#                   trees' latencies under scan_clk
# Any input that is missing or unread, or a report that cannot be parsed,
# stops the session with an error and no table.
#
# The exceptions generated from the table must name exactly the captures
# that fail at sign-off. The layout tool's own timer was seen to put a port's
# clock arrival 3 ps away from sign-off's, so this session runs on OpenROAD
# from the DEF, with on-chip variation, gating and removal checks as
# sign-off times them, and the SPEF read after the constraints.
set corner      $::env(CAPTURE_CORNER)
set table_file  $::env(CAPTURE_TABLE)
set report_file $::env(CAPTURE_REPORT)
set macro_master fakeregfile_128x64

source flow/clock_domains.tcl

file delete -force $::table_file $::report_file

proc read_checked {command path} {
  if {[catch {$command $path} message]} {
    error "$path cannot be read: $message"
  }
}

proc file_identity {path} {
  set hash [lindex [exec sha256sum $path] 0]
  return [format "%s (sha256 %s)" [file normalize $path] [string range $hash 0 15]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------
proc load_design {} {
  set libraries $::env(CAPTURE_LIBS)
  if {[llength $libraries] == 0} {
    error "no Liberty files given for corner $::corner"
  }
  set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)]
  foreach path [concat $::env(CAPTURE_DEF) $::env(CAPTURE_SPEF) $::env(CAPTURE_SDC) $libraries $lefs] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }
  foreach lef $lefs {
    read_checked read_lef $lef
  }
  foreach liberty $libraries {
    read_checked read_liberty $liberty
  }
  read_checked read_def $::env(CAPTURE_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    error "$::env(CAPTURE_DEF) holds no design"
  }

  set ::clock_tree_built 1
  read_checked read_sdc $::env(CAPTURE_SDC)
  if {[llength [get_clocks -quiet scan_clk]] != 1 || [llength [all_clocks]] != 1} {
    error "the constraints must create scan_clk alone"
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_checked read_spef $::env(CAPTURE_SPEF)

  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "the parasitic annotation report cannot be parsed"
  }
  set ::unannotated $unannotated
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
proc name_set {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

proc endpoint_class {end start} {
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {[sta::object_type $start] eq "Port" || [$start is_top_level_port]} {
    return [expr {$start_name eq "scan_en" ? "scan_en" : "port"}]
  }
  if {[$end is_top_level_port]} {
    return port
  }
  set cell [get_cells -of_objects $end]
  if {[get_property $cell ref_name] eq $::macro_master} {
    return macro
  }
  if {[get_property $end name] eq "SE"} {
    return scan_en
  }
  if {[dict exists $::first_stage_names $end_name]} {
    return first-stage
  }
  set start_cell [get_full_name [get_cells -of_objects $start]]
  if {[dict exists $::held_data_names $start_cell]} {
    return held-data
  }
  return other
}

proc domain_of_pin {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set domain [clock_domain [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  return [expr {$domain eq "" ? "-" : $domain}]
}

# -----------------------------------------------------------------------------
# Failing endpoints
# -----------------------------------------------------------------------------
proc failing {kind} {
  set rows {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max -0.0001] {
    set slack [get_property $path slack]
    if {![finite $slack] || $slack >= 0} {
      continue
    }
    set end   [get_property $path endpoint]
    set start [get_property $path startpoint]
    lappend rows [list [expr {$kind eq "min" ? "hold" : "setup"}] [format %.1f $slack] \
      [endpoint_class $end $start] [get_full_name $end] [get_full_name $start] \
      [domain_of_pin $start] [domain_of_pin $end]]
  }
  return $rows
}

# -----------------------------------------------------------------------------
# Tree latencies under scan_clk
# -----------------------------------------------------------------------------
# The latest rising arrival at each register's clock pin, by tree
proc tree_latencies {} {
  set latencies [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {![finite $arrival]} {
      error "no arrival at [$inst getName]/CLK"
    }
    dict lappend latencies $domain $arrival
  }
  if {[dict size $latencies] != 4} {
    error "registers found on [dict size $latencies] trees, not four"
  }
  return $latencies
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
proc run {} {
  load_design

  set ::first_stage_names [name_set [concat $::first_stages_core $::first_stages_fe1 \
    $::first_stages_fe2 $::first_stages_ring]]
  set ::held_data_names [name_set [concat $::occasion_words $::mailbox_requests $::mailbox_answers]]
  if {[dict size $::first_stage_names] == 0 || [dict size $::held_data_names] == 0} {
    error "the crossing registers of the constraints match nothing"
  }

  set rows [concat [failing min] [failing max]]
  set latencies [tree_latencies]

  set table [open $::table_file.next w]
  puts $table "# check\tslack_ps\tclass\tendpoint\tstartpoint\tstart_tree\tend_tree"
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table

  set report [open $::report_file.next w]
  puts $report "Capture mode at $::corner"
  puts $report "layout       [file_identity $::env(CAPTURE_DEF)]"
  puts $report "parasitics   [file_identity $::env(CAPTURE_SPEF)]"
  puts $report "constraints  [file_identity $::env(CAPTURE_SDC)]"
  puts $report "unannotated drivers: $::unannotated"
  puts $report ""
  puts $report [format "%-6s %-12s %9s %12s" check class endpoints "worst, ps"]
  foreach check {setup hold} {
    foreach class {first-stage held-data scan_en port macro other} {
      set count 0
      set worst ""
      foreach row $rows {
        if {[lindex $row 0] eq $check && [lindex $row 2] eq $class} {
          incr count
          set slack [lindex $row 1]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      puts $report [format "%-6s %-12s %9d %12s" $check $class $count [expr {$count ? $worst : "-"}]]
    }
    puts $report [format "%-6s %-12s %9s %12.1f" $check "(all)" "" [worst_slack -[expr {$check eq "hold" ? "min" : "max"}]]]
  }
  puts $report ""
  puts $report "Tree latency under scan_clk at the scan flops' clock pins, ps"
  puts $report [format "%-10s %6s %9s %9s %9s" tree flops earliest mean latest]
  set all {}
  dict for {domain values} $latencies {
    lappend all {*}$values
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $report [format "%-10s %6d %9.1f %9.1f %9.1f" $domain [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  puts $report [format "%-10s %6d %9.1f %9.1f %9.1f" all [llength $all] \
    [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]
  close $report

  file rename -force $::table_file.next $::table_file
  file rename -force $::report_file.next $::report_file
  puts "INFO capture $::corner: [llength $rows] failing endpoints, report in $::report_file"
}

if {[catch run message]} {
  puts "Error: capture analysis at $corner: $message"
  file delete -force $::table_file.next $::report_file.next
  exit 1
}
exit 0
