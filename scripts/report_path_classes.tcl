# -----------------------------------------------------------------------------
# report_path_classes.tcl : worst setup slack by path class
# -----------------------------------------------------------------------------
source flow/common.tcl

set stage $::env(CLASS_STAGE)
set spef  [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]

# Clocks are ideal up to placement and propagated from the trees on.
read_libraries
read_db $build/$stage/$design.odb
if {$stage ni {synth floorplan scan_swap global_place scan_stitch place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} elseif {[info exists ::clock_tree_built]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# The first class whose start and end patterns both match takes the path.
# Patterns are regular expressions on the start and end pin or port names.
set classes {
  indication_ready   {^ind[12]_ready$}                 {.}
  indication_out     {.}                               {^ind[12]_(valid|data)}
  pilot_ports        {^fe[12]_(pilot|frame)}           {.}
  pilot_ready_out    {.}                               {^fe[12]_pilot_ready$}
  ring_ports         {^ring_}                          {.}
  ring_out           {.}                               {^ring_out}
  macro_read         {^u_buffer[12]\..*/rdata_out}     {.}
  macro_inputs       {.}                               {^u_buffer[12]\..*/(wen|waddr|wdata|ren|raddr)_in}
  read_to_lanes      {^u_buffer[12]\.}                 {^u_estimator\.}
  lane_input         {.}                               {^u_estimator\.g_lane\[\d+\]\.u_lane\.(pilot|code)}
  lane_product       {.}                               {^u_estimator\.g_lane\[\d+\]\.u_lane\.(power|re|im)_(high|low)}
  lane_sum           {.}                               {^u_estimator\.g_lane\[\d+\]\.u_lane\.}
  estimator          {.}                               {^u_estimator\.}
  mapper             {.}                               {^u_mapper\.}
  arbiter            {.}                               {^u_arbiter\.}
  indication         {.}                               {u_indication\.}
  ingest             {.}                               {^u_(ingest|buffer)[12]\.}
  banks_and_ring     {.}                               {.}
}

proc path_class {start end} {
  foreach {name start_pattern end_pattern} $::classes {
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      return $name
    }
  }
  return other
}

proc object_name {object} {
  return [get_full_name $object]
}

# -----------------------------------------------------------------------------
# Worst path to every endpoint
# -----------------------------------------------------------------------------
# Crossings bounded by set_max_delay form a class of their own, whatever
# their ends.
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
if {[llength $ends] == 0} {
  error "no timed paths in stage $stage"
}

foreach end $ends {
  set slack [get_property $end slack]
  set start_pin [object_name [get_property $end startpoint]]
  set end_pin   [object_name [get_property $end endpoint]]
  set start_clock [get_property $end startpoint_clock]
  set end_clock   [get_property $end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock   [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    set class crossings
  } else {
    set class [path_class $start_pin $end_pin]
  }
  if {![info exists worst($class)]} {
    set worst($class) $slack
    set worst_path($class) [list $start_pin $end_pin $start_clock $end_clock]
    set count($class) 0
    set failing($class) 0
    set near($class) 0
  }
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
  }
  if {$slack < 50.0} {
    incr near($class)
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $::env(CLASS_REPORT) w]
puts $report "Setup by path class, stage $stage, [expr {$spef eq "" ? "estimated wires" : "extracted wires"}], ps"
puts $report ""
puts $report [format "%-18s %9s %9s %8s %8s  %s" class "worst" endpoints failing "< 50 ps" "worst path"]
set order [lsort -real -index 1 [lmap class [array names worst] {list $class $worst($class)}]]
foreach class [lmap entry $order {lindex $entry 0}] {
  lassign $worst_path($class) start_pin end_pin start_clock end_clock
  puts $report [format "%-18s %9.1f %9d %8d %8d  %s (%s) -> %s (%s)" $class $worst($class) \
    $count($class) $failing($class) $near($class) $start_pin $start_clock $end_pin $end_clock]
}
close $report
puts "wrote $::env(CLASS_REPORT)"
