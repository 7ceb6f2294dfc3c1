# -----------------------------------------------------------------------------
# report_hold_risks.tcl : hold at the macros, between trees, on pilot buses
# -----------------------------------------------------------------------------
set started      [clock milliseconds]
set corner       $::env(HOLD_CORNER)
set mode         $::env(HOLD_MODE)
set report_file  $::env(HOLD_REPORT)
set cell_table   $::env(HOLD_CELL_TABLE)
set macro_master $::env(HOLD_MACRO)

set near_slack   10.0
set list_limit   20

# Macro inputs by the side that captures them. wmask_in is tied off.
set macro_sides {
  write {wdata_in* waddr_in* wen_in}
  read  {raddr_in* ren_in}
}
set pilot_buses {
  fe1 fe1_pilot_*
  fe2 fe2_pilot_*
}
set read_groups {
  1 u_buffer1.g_read*.held*
  2 u_buffer2.g_read*.held*
}
set estimator_pattern u_estimator.*
set clock_mux_pattern *_clk_mux.u_select
set lockup_pattern    scan_lockup_*

# The scan flops' chain pins carry no read data.
set scan_pins {SI SE}

set lines {}
set not_measured {}

proc emit {{text ""}} {
  lappend ::lines $text
}

proc file_identity {path} {
  set hash [lindex [exec sha256sum $path] 0]
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
  return [format "%s (%s, sha256 %s)" [file normalize $path] $stamp [string range $hash 0 15]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc slack_text {value} {
  if {![finite $value]} {
    return untimed
  }
  return [format %.1f $value]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Hold repair names its cells hold<N>, the rule of the cell budget check.
proc hold_cells_of {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[regexp {^hold\d+$} $name]} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

proc hold_area {names} {
  set block [ord::get_db_block]
  set area 0.0
  foreach name $names {
    set area [expr {$area + [cell_area [$block findInst $name]]}]
  }
  return $area
}

proc worst_of {values} {
  set timed [lmap value $values {expr {[finite $value] ? $value : [continue]}}]
  if {[llength $timed] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$timed]
}

proc count_below {values limit} {
  set count 0
  foreach value $values {
    if {[finite $value] && $value < $limit} {
      incr count
    }
  }
  return $count
}

# Worst hold path per endpoint, as {slack startpoint endpoint}
proc hold_paths {args} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    lappend found [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $found]
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------
proc read_checked {command path} {
  if {[catch {$command $path} message]} {
    error "$path cannot be read: $message"
  }
}

proc load_design {} {
  set libraries $::env(HOLD_LIBS)
  if {[llength $libraries] == 0} {
    error "no Liberty files given for corner $::corner"
  }
  set inputs [concat $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(HOLD_SDC) $libraries]
  if {$::env(HOLD_CONGESTION) ne ""} {
    lappend inputs $::env(HOLD_CONGESTION)
  }
  foreach path $inputs {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }

  foreach liberty $libraries {
    read_checked read_liberty $liberty
  }
  read_checked read_db $::env(HOLD_DB)

  # A cell without a timing view drops its arcs from every path unseen.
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
  read_checked read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  read_checked read_spef $::env(HOLD_SPEF)
  check_annotation
}

# A SPEF of another netlist or stage leaves routed nets without parasitics.
# Only drivers of nets without a wire, such as unused carry outputs, may
# go unannotated.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counted 0
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ } $line]} {
      incr counted
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      # An output left open has no net and no wire.
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {[llength $net] && $net ne "NULL" && [[sta::sta_to_db_net $net] getWire] ne "NULL"} {
        lappend missing $name
      }
    }
  }
  if {$counted == 0} {
    error "the parasitic annotation report cannot be parsed"
  }
  if {[llength $missing]} {
    error "[llength $missing] drivers of routed nets have no parasitics in $::env(HOLD_SPEF), such as [lindex $missing 0]"
  }
}

proc header {} {
  emit "Hold risks at corner [string toupper $::corner], $::mode mode"
  emit
  emit "database     [file_identity $::env(HOLD_DB)]"
  emit "parasitics   [file_identity $::env(HOLD_SPEF)]"
  emit "constraints  [file_identity $::env(HOLD_SDC)]"
  foreach liberty $::env(HOLD_LIBS) {
    emit "liberty      [file_identity $liberty]"
  }
  if {$::env(HOLD_CONGESTION) ne ""} {
    emit "congestion   [file_identity $::env(HOLD_CONGESTION)]"
  }
  emit
  emit "Slacks are hold slacks with the constraints' derates and hold uncertainty, in ps."
  emit "Clock arrivals are rise arrivals from the clock port without derates, in ps."
  emit "Hold cells are the instances named hold<N> that hold repair inserts."
  emit
  emit [format "Worst hold slack over every endpoint in this mode: %.1f ps." [worst_slack -min]]
  emit
}

# Register clock pins, and every clock pin of every macro. Only the read
# clock launches data, so the write clock is added from the database.
proc clock_sinks {} {
  set sinks [dict create]
  set ::launching [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
    dict set ::launching [get_full_name $pin] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set pin [sta::db_to_sta_pin $iterm]
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return $sinks
}

# The clock pin that checks a data pin of the same cell
proc check_clock_pin {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[get_full_name [get_cells -of_objects $from]] eq $cell} {
      return $from
    }
  }
  return ""
}

proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![finite $value]} {
    return ""
  }
  return $value
}

# Worst hold path through a pin, as {slack hold_cells hold_delay}, with the
# delay summed over the hold cells on that path. Empty where none is timed.
proc worst_through {pin} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -through $pin] {
    set slack [get_property $path slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} {
      continue
    }
    set cells 0
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]] && $previous ne ""} {
        incr cells
        set delay [expr {$delay + $arrival - $previous}]
      }
      set previous $arrival
    }
    set worst [list $slack $cells $delay]
  }
  return $worst
}

# A hold cell is needed in a mode when the worst hold path through it would
# miss hold without the hold cells on it, wire and load changes aside.
proc needed {slack delay} {
  return [expr {[finite $slack] && $slack < $delay}]
}

# -----------------------------------------------------------------------------
# Routed wires and global route congestion
# -----------------------------------------------------------------------------
# Wire length by layer in um, and the via count under the key via
proc wire_use {db_nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set use [dict create via 0]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $db_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        dict incr use via
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr {double([$shape getLength]) / $dbu}]
      if {[dict exists $use $layer]} {
        set length [expr {$length + [dict get $use $layer]}]
      }
      dict set use $layer $length
    }
  }
  return $use
}

proc read_congestion {path} {
  set entries {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq "" || $line eq "# no gcell edge over the adjusted capacity"} {
      continue
    } elseif {[regexp {^violation type: (.+)$} $line -> kind]} {
      lappend entries [dict create kind $kind]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources] && [llength $entries]} {
      set nets [lmap source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> net]} {
          close $file
          error "$path line $number: source $source is not a net"
        }
        set net
      }]
      lset entries end [dict replace [lindex $entries end] nets $nets]
    } elseif {[regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:\d+} $line -> capacity usage] && [llength $entries]} {
      lset entries end [dict replace [lindex $entries end] capacity $capacity usage $usage]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] && [llength $entries]} {
      lset entries end [dict replace [lindex $entries end] box [list $x0 $y0 $x1 $y1]]
    } else {
      close $file
      error "$path line $number cannot be parsed: $line"
    }
  }
  close $file
  foreach entry $entries {
    foreach key {nets capacity usage box} {
      if {![dict exists $entry $key]} {
        error "$path has an entry without its $key"
      }
    }
  }
  return $entries
}

# Output nets of the cells, as database nets
proc output_nets {cells} {
  set nets [dict create]
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && $net ne "NULL"} {
        set db_net [sta::sta_to_db_net $net]
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  return $nets
}

# -----------------------------------------------------------------------------
# Macro pins
# -----------------------------------------------------------------------------
proc macro_pins {} {
  global macro_master macro_sides near_slack
  set macros [get_cells -quiet -filter "ref_name == $macro_master" *]
  if {[llength $macros] == 0} {
    error "no instance of $macro_master"
  }
  set sinks [clock_sinks]

  set ::macro_rows {}
  set ::macro_arrivals {}
  set ::macro_totals {}
  set ::macro_hold_union {}
  foreach macro $macros {
    set macro_name [get_full_name $macro]
    set all_pins [get_pins -of_objects $macro -filter "direction == input"]
    set hold_total {}
    foreach {side patterns} $macro_sides {
      set pins {}
      foreach pin $all_pins {
        set port [string range [get_full_name $pin] [string length $macro_name]+1 end]
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            lappend pins $pin
            break
          }
        }
      }
      if {[llength $pins] == 0} {
        error "$macro_name has no pin named [join $patterns {, }]"
      }

      set slacks {}
      set on_paths {}
      foreach pin $pins {
        set worst [worst_through $pin]
        if {[llength $worst]} {
          lappend slacks [lindex $worst 0]
          lappend on_paths [lindex $worst 1]
        }
      }
      if {[llength $slacks] == 0} {
        error "no $side pin of $macro_name is timed"
      }
      set holds [hold_cells_of [get_fanin -to $pins -flat -only_cells]]
      lappend hold_total {*}$holds
      lappend ::macro_hold_union {*}$holds

      set clock_pin ""
      foreach pin $pins {
        set clock_pin [check_clock_pin $pin]
        if {$clock_pin ne ""} {
          break
        }
      }
      if {$clock_pin eq ""} {
        error "no clock pin checks the $side pins of $macro_name"
      }

      set launch {}
      set port_starts 0
      foreach start [get_fanin -to $pins -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[dict exists $sinks $name]} {
          lappend launch $start
        } elseif {[llength [get_ports -quiet $name]]} {
          incr port_starts
        }
      }
      if {[llength $launch] == 0} {
        error "no register launches into the $side pins of $macro_name"
      }
      set clocks {}
      foreach start $launch {
        lappend clocks {*}[names [get_property $start clocks]]
      }
      set clocks [lsort -unique $clocks]

      lappend ::macro_rows [list $macro_name $side [llength $pins] [llength $slacks] [worst_of $slacks] \
        [count_below $slacks $near_slack] [llength $holds] [hold_area $holds] \
        [tcl::mathfunc::max {*}$on_paths] [expr {double([tcl::mathop::+ {*}$on_paths]) / [llength $on_paths]}]]
      lappend ::macro_arrivals [list $macro_name $side $clock_pin $launch $port_starts [join $clocks ,]]
    }
    set hold_total [lsort -unique $hold_total]
    lappend ::macro_totals [list $macro_name [llength $hold_total] [hold_area $hold_total]]
  }
}

proc report_macro_pins {} {
  global near_slack
  emit "1. Macro pins"
  emit
  emit "Hold slack at the write pins (wdata_in, waddr_in, wen_in) and the read pins (raddr_in,"
  emit "ren_in) of every macro. Hold cells are counted in two ways: all those in the fan-in"
  emit "cone of the side's pins, between the launching registers and the macro, and those on"
  emit "the worst hold path into each pin (most and mean over the pins)."
  emit
  emit [format "%-36s %-5s %5s %5s %7s %6s %6s %7s %5s %5s" macro side pins timed worst \
    "<$near_slack" cone um2 most mean]
  foreach row $::macro_rows {
    lassign $row macro side pins timed worst near holds area most mean
    emit [format "%-36s %-5s %5d %5d %7s %6d %6d %7.2f %5d %5.2f" $macro $side $pins $timed \
      [slack_text $worst] $near $holds $area $most $mean]
  }
  emit
  set count 0
  set area 0.0
  foreach row $::macro_totals {
    lassign $row macro holds macro_area
    incr count $holds
    set area [expr {$area + $macro_area}]
  }
  set union [lsort -unique $::macro_hold_union]
  emit [format "Hold cells in the cones of all macro pins: %d cells, %.2f um2. Summed macro by macro" \
    [llength $union] [hold_area $union]]
  emit [format "they come to %d cells and %.2f um2, since a cell can feed several macros." $count $area]
  emit
  emit "Clock arrival at the macro clock pin and at the clock pins of the registers that launch"
  emit "into that side's pins. The difference is the macro pin minus the earliest and the latest"
  emit "launch pin, so a positive value is skew that the data path must cover."
  emit
  emit [format "%-36s %-5s %8s %6s %8s %8s %8s %8s  %s" macro pin arrival launch min max "pin-min" "pin-max" clocks]
  foreach row $::macro_arrivals {
    lassign $row macro side clock_pin launch port_starts clocks
    set arrival [rise_arrival $clock_pin]
    set launch_arrivals [lmap pin $launch {
      set value [rise_arrival $pin]
      expr {$value eq "" ? [continue] : $value}
    }]
    if {$arrival eq "" || [llength $launch_arrivals] == 0} {
      error "no clock arrives at $macro's $side side or its launching registers"
    }
    set earliest [tcl::mathfunc::min {*}$launch_arrivals]
    set latest [tcl::mathfunc::max {*}$launch_arrivals]
    set pin_name [lindex [split [get_full_name $clock_pin] /] end]
    emit [format "%-36s %-5s %8.1f %6d %8.1f %8.1f %8.1f %8.1f  %s%s" $macro $pin_name $arrival \
      [llength $launch] $earliest $latest [expr {$arrival - $earliest}] [expr {$arrival - $latest}] $clocks \
      [expr {$port_starts ? ", $port_starts ports" : ""}]]
  }
  emit
}

# -----------------------------------------------------------------------------
# Pilot buses and read data
# -----------------------------------------------------------------------------
proc pilot_buses {} {
  global pilot_buses read_groups estimator_pattern scan_pins near_slack macro_master
  set ::bus_rows {}
  set ::bus_nets {}

  foreach {bus pattern} $pilot_buses {
    set ports [get_ports -quiet -filter "direction == input" $pattern]
    if {[llength $ports] == 0} {
      error "no input port matches $pattern"
    }
    set ends [get_fanout -from $ports -flat -endpoints_only]
    if {[llength $ends] == 0} {
      error "the $bus pilot ports reach no register"
    }
    set cone [get_fanout -from $ports -flat -only_cells]
    set holds [hold_cells_of $cone]
    set paths [hold_paths -from $ports]
    set slacks [lmap path $paths {lindex $path 0}]

    set end_cells [dict create]
    foreach pin $ends {
      dict set end_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set path_cells [lmap cell $cone {
      set name [get_full_name $cell]
      expr {$name eq "" || [dict exists $end_cells $name] ? [continue] : $cell}
    }]
    set nets [output_nets $path_cells]
    foreach port $ports {
      set net [get_nets -quiet -of_objects $port]
      if {[llength $net] && $net ne "NULL"} {
        set db_net [sta::sta_to_db_net $net]
        dict set nets [$db_net getName] $db_net
      }
    }

    lappend ::bus_rows [list "$bus pilot ports" [llength $ports] [llength $ends] [worst_of $slacks] \
      [count_below $slacks $near_slack] [llength $holds] [hold_area $holds] [lindex $paths 0]]
    lappend ::bus_nets [list "$bus pilot, ports to registers" $nets]
  }

  foreach {group pattern} $read_groups {
    set registers [get_cells -quiet $pattern]
    if {[llength $registers] == 0} {
      error "no read register matches $pattern"
    }
    set macros [get_cells -quiet -filter "ref_name == $macro_master" u_buffer$group.*]
    if {[llength $macros] == 0} {
      error "no $macro_master in u_buffer$group"
    }
    set read_data [get_pins -of_objects $macros -filter "direction == output"]
    set holds [hold_cells_of [get_fanout -from $read_data -flat -only_cells]]
    set paths [hold_paths -from $macros -to $registers]
    if {[llength $paths] == 0} {
      error "no hold path is timed from the macros of u_buffer$group to $pattern"
    }
    set slacks [lmap path $paths {lindex $path 0}]
    lappend ::bus_rows [list "group $group macros" [llength $macros] [llength $paths] \
      [worst_of $slacks] [count_below $slacks $near_slack] [llength $holds] [hold_area $holds] [lindex $paths 0]]

    set outputs [get_pins -of_objects $registers -filter "direction == output"]
    set ends {}
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      set name [get_full_name $pin]
      if {[string match $estimator_pattern $name] && [lindex [split $name /] end] ni $scan_pins} {
        lappend ends $pin
      }
    }
    if {[llength $ends] == 0} {
      error "the read registers $pattern reach no $estimator_pattern endpoint"
    }
    set ahead [dict create]
    foreach cell [get_fanin -to $ends -flat -only_cells] {
      dict set ahead [get_full_name $cell] 1
    }
    set register_names [dict create]
    foreach cell $registers {
      dict set register_names [get_full_name $cell] 1
    }
    set path_cells {}
    foreach cell [get_fanout -from $outputs -flat -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $ahead $name] && ![string match $estimator_pattern $name] &&
          ![dict exists $register_names $name]} {
        lappend path_cells $cell
      }
    }
    set holds [hold_cells_of $path_cells]
    set paths [hold_paths -from $registers -to $ends]
    set slacks [lmap path $paths {lindex $path 0}]

    lappend ::bus_rows [list "group $group read registers" [llength $registers] [llength $ends] \
      [worst_of $slacks] [count_below $slacks $near_slack] [llength $holds] [hold_area $holds] [lindex $paths 0]]
    lappend ::bus_nets [list "group $group, read registers to estimator" \
      [output_nets [concat $registers $path_cells]]]

    lappend ::bus_nets [list "group $group, macro read data" [output_nets $macros]]
  }
}

proc report_pilot_buses {} {
  global near_slack
  emit "3. Pilot buses"
  emit
  emit "Hold slack of the worst path into each endpoint from the pilot input ports, from the"
  emit "macros to the read registers and from the read registers to the estimator. Hold cells"
  emit "are those on the paths between the two ends."
  emit
  emit [format "%-30s %7s %9s %8s %6s %6s %8s" from sources endpoints worst "<$near_slack" hold um2]
  foreach row $::bus_rows {
    lassign $row label sources ends worst near holds area
    emit [format "%-30s %7d %9d %8s %6d %6d %8.2f" $label $sources $ends [slack_text $worst] $near $holds $area]
  }
  emit
  foreach row $::bus_rows {
    lassign $row label sources ends worst near holds area path
    if {[llength $path]} {
      lassign $path slack start end
      emit [format "worst, %-26s %8.1f  %s -> %s" $label $slack $start $end]
    }
  }
  emit

  set tech [ord::get_db_tech]
  set uses {}
  set layers [dict create]
  foreach row $::bus_nets {
    lassign $row label nets
    set use [wire_use [dict values $nets]]
    if {[dict size $use] == 1} {
      error "none of the [dict size $nets] nets of $label has a routed wire"
    }
    foreach layer [dict keys $use] {
      if {$layer ne "via"} {
        dict set layers $layer [[$tech findLayer $layer] getRoutingLevel]
      }
    }
    lappend uses [list $label [dict size $nets] $use]
  }
  set order [lmap entry [lsort -integer -index 1 [lmap {layer level} $layers {list $layer $level}]] {lindex $entry 0}]

  emit "Routed wire length in um by layer, from the database, and the via count."
  emit
  set title [format "%-40s %5s %8s" nets count total]
  foreach layer $order {
    append title [format " %7s" $layer]
  }
  emit "$title [format %6s vias]"
  foreach entry $uses {
    lassign $entry label count use
    set total 0.0
    foreach layer $order {
      if {[dict exists $use $layer]} {
        set total [expr {$total + [dict get $use $layer]}]
      }
    }
    set row [format "%-40s %5d %8.1f" $label $count $total]
    foreach layer $order {
      append row [format " %7.1f" [expr {[dict exists $use $layer] ? [dict get $use $layer] : 0.0}]]
    }
    emit "$row [format %6d [dict get $use via]]"
  }
  emit

  if {$::env(HOLD_CONGESTION) eq ""} {
    lappend ::not_measured "Global route congestion, since no congestion report was given."
    return
  }
  set entries [read_congestion $::env(HOLD_CONGESTION)]
  emit "Global route congestion: [llength $entries] gcell edges over the reduced capacity in the"
  emit "report, and those among them that name one of these nets as a source."
  emit
  emit [format "%-40s %6s %9s  %s" nets edges "worst use" "region in um"]
  foreach row $::bus_nets {
    lassign $row label nets
    set hits {}
    foreach entry $entries {
      foreach net [dict get $entry nets] {
        if {[dict exists $nets $net]} {
          lappend hits $entry
          break
        }
      }
    }
    if {[llength $hits] == 0} {
      emit [format "%-40s %6d %9s  %s" $label 0 - -]
      continue
    }
    set worst [lindex [lsort -integer -decreasing -index 0 [lmap entry $hits {
      list [expr {[dict get $entry usage] - [dict get $entry capacity]}] "[dict get $entry usage]/[dict get $entry capacity]"
    }]] 0 1]
    set boxes [lmap entry $hits {dict get $entry box}]
    set region [format "%.1f,%.1f to %.1f,%.1f" \
      [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
    emit [format "%-40s %6d %9s  %s" $label [llength $hits] $worst $region]
  }
  emit
}

# -----------------------------------------------------------------------------
# Hold cells in the functional mode
# -----------------------------------------------------------------------------
# One line a hold cell, for the shift session of the same corner. The
# table is written only once the whole session has been measured, so a
# failed session leaves none behind.
proc hold_cell_rows {} {
  set block [ord::get_db_block]
  set ::cell_rows {}
  set needed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set worst [worst_through [get_pins $name/Y]]
    if {[llength $worst]} {
      lassign $worst slack cells delay
      lappend ::cell_rows [format "%s %s %.4f %.2f %d %.2f" $name $master [cell_area $inst] $slack $cells $delay]
      incr needed [needed $slack $delay]
    } else {
      lappend ::cell_rows [format "%s %s %.4f untimed - -" $name $master [cell_area $inst]]
    }
  }
  if {[llength $::cell_rows] == 0} {
    error "no instance named hold<N>, so the hold cells cannot be told apart"
  }
  set ::func_needed $needed
}

proc write_cell_table {} {
  set table [open $::cell_table w]
  puts $table "# cell master area_um2 slack hold_cells_on_path hold_delay"
  puts $table [join $::cell_rows "\n"]
  close $table
}

# -----------------------------------------------------------------------------
# Trees in shift mode
# -----------------------------------------------------------------------------
# The first clock mux above a clock net, through buffers, inverters and
# clock gates, by the input that carries a clock
proc tree_of_net {net} {
  set name [$net getName]
  if {[info exists ::net_tree($name)]} {
    return $::net_tree($name)
  }
  set ::net_tree($name) ""
  set tree ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists ::mux_tree([$inst getName])]} {
      set tree $::mux_tree([$inst getName])
      break
    }
    foreach input [$inst getITerms] {
      set pin [sta::db_to_sta_pin $input]
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [get_property $pin clocks]]} {
        set tree [tree_of_net [$input getNet]]
        if {$tree ne ""} {
          dict set ::network_pins [get_full_name $pin] [list $pin $tree]
        }
        break
      }
    }
  }
  set ::net_tree($name) $tree
  return $tree
}

proc launch_pin {start} {
  foreach edge [get_timing_edges -to $start] {
    set from [get_property $edge from_pin]
    if {[dict exists $::sink_tree [get_full_name $from]]} {
      return [get_full_name $from]
    }
  }
  return ""
}

proc shift_trees {} {
  global clock_mux_pattern lockup_pattern
  set muxes [get_cells -quiet $clock_mux_pattern]
  if {[llength $muxes] == 0} {
    error "no clock mux matches $clock_mux_pattern"
  }
  set ::trees {}
  foreach mux $muxes {
    set name [get_full_name $mux]
    set tree [expr {[regexp {^u_(.+)_mux\.} $name -> domain] ? $domain : $name}]
    set ::mux_tree($name) $tree
    set output [get_pins -of_objects $mux -filter "direction == output"]
    if {[llength $output] != 1} {
      error "clock mux $name has [llength $output] outputs"
    }
    dict set ::trees $tree [dict create mux $name output $output registers {} macros {} gates {}]
  }

  set ::sink_tree [dict create]
  set ::network_pins [dict create]
  set off_tree {}
  dict for {name pin} [clock_sinks] {
    set tree [tree_of_net [[sta::sta_to_db_pin $pin] getNet]]
    if {$tree eq ""} {
      lappend off_tree $name
      continue
    }
    dict set ::sink_tree $name $tree
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macros" : "registers"}]
    dict with ::trees $tree {
      lappend $kind $pin
    }
  }
  set ::off_tree $off_tree

  # Clock gates capture their enables on the tree that clocks them.
  dict for {name entry} $::network_pins {
    lassign $entry pin tree
    dict set ::sink_tree $name $tree
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      dict with ::trees $tree {
        lappend gates $cell
      }
    }
  }
  dict for {tree fields} $::trees {
    if {[llength [dict get $fields registers]] == 0} {
      error "no register is clocked from [dict get $fields mux]"
    }
  }

  # Launch by register clock pin, capture by the endpoint's check clock pin
  set ::crossings {}
  set ::pair_rows {}
  dict for {from from_fields} $::trees {
    set starts [lmap pin [concat [dict get $from_fields registers] [dict get $from_fields macros]] {
      expr {[dict exists $::launching [get_full_name $pin]] ? $pin : [continue]}
    }]
    dict for {to to_fields} $::trees {
      if {$from eq $to} {
        continue
      }
      set capture_cells [concat [get_cells -of_objects [concat [dict get $to_fields registers] \
        [dict get $to_fields macros]]] [dict get $to_fields gates]]
      set kept {}
      foreach path [find_timing_paths -path_delay min -from $starts -to $capture_cells \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[catch {get_full_name [get_property $path endpoint_clock_pin]} capture] ||
            ![dict exists $::sink_tree $capture] || [dict get $::sink_tree $capture] ne $to} {
          continue
        }
        set start [get_property $path startpoint]
        set launch [launch_pin $start]
        if {$launch eq "" || [dict get $::sink_tree $launch] ne $from} {
          continue
        }
        lappend kept [list [get_property $path slack] [get_full_name $start] \
          [get_full_name [get_property $path endpoint]] $from $to]
      }
      set kept [lsort -real -index 0 $kept]
      lappend ::crossings {*}$kept
      lappend ::pair_rows [list $from $to [llength $kept] [lindex $kept 0 0]]
    }
  }

  set lockups [get_cells -quiet $lockup_pattern]
  if {[llength $lockups] == 0} {
    error "no lockup latch matches $lockup_pattern"
  }
  set ::lockup_rows {}
  foreach latch $lockups {
    set name [get_full_name $latch]
    set tree -
    foreach pin [get_pins -of_objects $latch] {
      if {[dict exists $::sink_tree [get_full_name $pin]]} {
        set tree [dict get $::sink_tree [get_full_name $pin]]
      }
    }
    set into [lindex [hold_paths -to $latch] 0]
    set out_of [lindex [find_timing_paths -path_delay min -from $latch] 0]
    if {[llength $out_of] == 0} {
      error "no hold path is timed from the lockup latch $name"
    }
    set capture_tree -
    if {![catch {get_full_name [get_property $out_of endpoint_clock_pin]} capture] &&
        [dict exists $::sink_tree $capture]} {
      set capture_tree [dict get $::sink_tree $capture]
    }
    lappend ::lockup_rows [list $name $tree $into [get_property $out_of slack] $capture_tree \
      [get_full_name [get_property $out_of endpoint]]]
  }
}

proc report_shift_trees {} {
  global list_limit lockup_pattern
  emit "2. Scan shift across the trees"
  emit
  emit "Each tree is the fan-out of one clock mux output, traced from the register clock pins"
  emit "up through buffers, inverters and clock gates. Latency runs from the mux output to the"
  emit "register clock pins, with the clock gates and macro clock pins left out."
  emit
  emit [format "%-10s %-26s %9s %6s %6s %8s %8s %8s" tree "mux output" registers gates macros mean min max]
  set means {}
  set all_latencies {}
  dict for {tree fields} $::trees {
    set origin [rise_arrival [dict get $fields output]]
    if {$origin eq ""} {
      error "no clock arrives at [get_full_name [dict get $fields output]]"
    }
    set latencies {}
    foreach pin [dict get $fields registers] {
      set arrival [rise_arrival $pin]
      if {$arrival ne ""} {
        lappend latencies [expr {$arrival - $origin}]
      }
    }
    if {[llength $latencies] == 0} {
      error "no clock arrives at the registers of $tree"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend means $mean
    lappend all_latencies {*}$latencies
    emit [format "%-10s %-26s %9d %6d %6d %8.1f %8.1f %8.1f" $tree [get_full_name [dict get $fields output]] \
      [llength $latencies] [llength [dict get $fields gates]] [llength [dict get $fields macros]] $mean \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    if {[llength $latencies] < [llength [dict get $fields registers]]} {
      emit "           [expr {[llength [dict get $fields registers]] - [llength $latencies]}] registers without a clock arrival"
    }
  }
  emit
  emit [format "The tree means lie within %.1f ps of each other, and all registers within %.1f ps." \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
    [expr {[tcl::mathfunc::max {*}$all_latencies] - [tcl::mathfunc::min {*}$all_latencies]}]]
  if {[llength $::off_tree]} {
    emit "[llength $::off_tree] clock pins lie on no mux's fan-out, such as [lindex $::off_tree 0]."
  }
  emit

  emit "Worst hold slack from one tree to another, over the endpoints that shift mode times."
  emit "Launch is taken at the register's clock pin and capture at the endpoint's check clock pin."
  emit
  emit [format "%-10s %-10s %9s %9s" from to endpoints worst]
  foreach row $::pair_rows {
    lassign $row from to count worst
    emit [format "%-10s %-10s %9d %9s" $from $to $count [expr {$count ? [format %.1f $worst] : "-"}]]
  }
  emit

  emit "Chain crossings, with the worst hold path into and out of each lockup latch."
  emit
  emit [format "%-18s %-9s %7s %9s %-9s  %s" latch tree into "out of" "to tree" "to"]
  foreach row $::lockup_rows {
    lassign $row name tree into out_slack capture_tree out_end
    set into_text [expr {[llength $into] ? [format %.1f [lindex $into 0]] : "untimed"}]
    emit [format "%-18s %-9s %7s %9.1f %-9s  %s" $name $tree $into_text $out_slack $capture_tree $out_end]
  }
  emit

  set others [lsort -real -index 0 [lmap crossing $::crossings {
    lassign $crossing slack start end
    expr {[string match $lockup_pattern $start] || [string match $lockup_pattern $end] ? [continue] : $crossing}
  }]]
  emit "[llength $others] other cross-tree endpoints are timed in shift mode."
  foreach crossing [lrange $others 0 [expr {$list_limit - 1}]] {
    lassign $crossing slack start end from to
    emit [format "%9.1f  %s (%s) -> %s (%s)" $slack $start $from $end $to]
  }
  emit
}

# -----------------------------------------------------------------------------
# Hold cells that only shift mode needs
# -----------------------------------------------------------------------------
proc shift_only_cells {} {
  global list_limit
  set block [ord::get_db_block]
  set file [open $::cell_table]
  set rows {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      close $file
      error "$::cell_table line $number cannot be parsed: $line"
    }
    lappend rows $line
  }
  close $file
  if {[llength $rows] == 0} {
    error "$::cell_table lists no hold cell"
  }

  set counts [dict create func 0 shift 0 both 0 only 0 close 0 neither 0]
  set only_area 0.0
  set only {}
  foreach row $rows {
    lassign $row name master area func_slack func_cells func_delay
    if {[$block findInst $name] eq "NULL"} {
      error "hold cell $name of $::cell_table is not in the design"
    }
    set in_func [needed $func_slack $func_delay]
    set worst [worst_through [get_pins $name/Y]]
    set in_shift 0
    if {[llength $worst]} {
      lassign $worst shift_slack shift_cells shift_delay
      set in_shift [needed $shift_slack $shift_delay]
    }
    dict incr counts func $in_func
    dict incr counts shift $in_shift
    if {$in_func && $in_shift} {
      dict incr counts both
    } elseif {$in_shift && [finite $func_slack] && $func_slack - $func_delay < $::near_slack} {
      dict incr counts close
    } elseif {$in_shift} {
      dict incr counts only
      set only_area [expr {$only_area + $area}]
      lappend only [list $shift_slack $name $master $shift_cells $shift_delay $func_slack]
    } elseif {!$in_func} {
      dict incr counts neither
    }
  }

  set listed {}
  foreach entry [lrange [lsort -real -index 0 $only] 0 [expr {$list_limit - 1}]] {
    lassign [lindex [hold_paths -through [get_pins [lindex $entry 1]/Y]] 0] slack start end
    lappend listed [concat $entry [list $start $end]]
  }
  set ::shift_only [list [llength $rows] $counts $only_area [llength $only] $listed]
}

proc report_shift_only {} {
  lassign $::shift_only total counts only_area only_count listed
  emit "Hold cells that only shift mode needs, at this corner."
  emit
  emit "A hold cell is needed in a mode when the worst hold path through it in that mode would"
  emit "miss hold without the hold cells on it, so its slack is smaller than their summed delay."
  emit "A shift-only cell is needed in shift, and in func its worst path is not timed or would"
  emit "keep at least $::near_slack ps without the hold cells on it. Cells needed in shift whose func"
  emit "path would keep less are counted apart."
  emit
  emit [format "%-40s %6d" "hold cells" $total]
  emit [format "%-40s %6d" "needed in func" [dict get $counts func]]
  emit [format "%-40s %6d" "needed in shift" [dict get $counts shift]]
  emit [format "%-40s %6d" "needed in both" [dict get $counts both]]
  emit [format "%-40s %6d" "needed in shift, func within $::near_slack ps" [dict get $counts close]]
  emit [format "%-40s %6d  %.2f um2" "needed in shift only" [dict get $counts only] $only_area]
  emit [format "%-40s %6d" "needed in neither at this corner" [dict get $counts neither]]
  emit
  if {$only_count == 0} {
    return
  }
  emit "Shift-only cells, worst shift slack first, with the hold cells and their delay on that"
  emit "path and the worst func slack through the cell."
  emit
  emit [format "%-10s %-20s %7s %5s %7s %8s  %s" cell master shift cells delay func path]
  foreach entry $listed {
    lassign $entry shift_slack name master cells delay func_slack start end
    emit [format "%-10s %-20s %7.1f %5d %7.1f %8s  %s -> %s" $name $master $shift_slack $cells $delay \
      [slack_text $func_slack] $start $end]
  }
  if {$only_count > [llength $listed]} {
    emit "and [expr {$only_count - [llength $listed]}] more"
  }
  emit
}

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
proc functional_session {} {
  load_design
  header
  macro_pins
  pilot_buses
  if {$::cell_table ne ""} {
    hold_cell_rows
  }

  # Arrivals are read without derates, after every slack has been taken.
  unset_timing_derate
  report_macro_pins
  report_pilot_buses
  if {$::cell_table ne ""} {
    emit "Hold cells in this mode: [llength $::cell_rows], of which $::func_needed are needed here by the rule"
    emit "of the shift report. The table for the shift session is [file normalize $::cell_table]."
    emit
  }

  lappend ::not_measured \
    "Scan shift across the trees, which the shift session reports." \
    "Hold inside the macros beyond their Liberty hold checks, which rest on the typical view." \
    "Crosstalk on hold, which this timing leaves out." \
    "Global route overflow totals, which only the router's log gives."
}

proc shift_session {} {
  load_design
  header
  shift_trees
  if {$::cell_table ne ""} {
    if {![file isfile $::cell_table]} {
      error "$::cell_table is missing, so the functional session must run first"
    }
    shift_only_cells
  } else {
    lappend ::not_measured "Hold cells that only shift mode needs, which are judged at FF alone."
  }

  # Latencies are read without derates, after every slack has been taken.
  unset_timing_derate
  report_shift_trees
  if {$::cell_table ne ""} {
    report_shift_only
  }

  lappend ::not_measured \
    "Macro pins and pilot buses, which the functional session reports." \
    "Paths under the shift constraints' hold exceptions, which are not timed." \
    "The capture cycle (test_mode 1, scan_en 0), which is not a timed mode."
}

proc finish_report {} {
  emit "Not measured"
  emit
  foreach item $::not_measured {
    emit "* $item"
  }
  emit
  set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
  emit [format "Session time %.1f s." $seconds]
  set report [open $::report_file w]
  puts $report [join $::lines "\n"]
  close $report
  if {[info exists ::cell_rows]} {
    write_cell_table
  }
  puts [format "INFO  %-12s reported in %.1f s, %s" "$::corner $::mode" $seconds $::report_file]
}

switch -- $mode {
  func    { set command functional_session }
  shift   { set command shift_session }
  default { set command [list error "unknown mode $mode"] }
}
if {[catch {eval $command; finish_report} message]} {
  puts [format "FAIL  %-12s cannot be measured: %s" "$corner $mode" $message]
  exit 1
}
exit 0
