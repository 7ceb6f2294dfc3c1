# -----------------------------------------------------------------------------
# check_views.tcl : ports, clocks, modes and corners of the hand-off views
# -----------------------------------------------------------------------------
if {[llength $argv] != 3} {
  puts "usage: check_views.tcl VIEWS DESIGN HOLDS, with HOLDS empty for a level without capture exceptions"
  exit 1
}
lassign $argv views design holds

set modes      {func shift}
set corners    {ss tt ff}
set output     ind1_valid
set scan_clock scan_clk
set passes     0
set failures   0

proc verdict {name pass text} {
  puts [format "%s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
  if {$pass} {
    incr ::passes
  } else {
    incr ::failures
  }
}

# A file that cannot be read fails here, and the checks on its empty text
# fail after it.
proc read_file {path} {
  if {[catch {open $path} channel]} {
    verdict missing 0 "cannot read $path"
    return ""
  }
  set text [read $channel]
  close $channel
  return $text
}

proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

proc is_number {value} {
  return [string is double -strict $value]
}

proc unquote {value} {
  return [string trim $value {" }]
}

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
# The view becomes a dict of the library name, the cell names, the pins and
# the lines of no known form. Each pin keeps its clock flag and timing
# groups, and each timing group its attributes and the first value of
# each table, which is the entry at the smallest slew and load.
proc read_liberty_view {text} {
  set view  [dict create library "" cells {} pins {} unparsed {}]
  set stack {}
  set statement ""
  set number 0
  foreach line [split $text \n] {
    incr number

    # Tables run over several lines, each ending in a backslash
    set line [string trim $line]
    if {[string index $line end] eq "\\"} {
      append statement [string range $line 0 end-1]
      continue
    }
    set line "$statement$line"
    set statement ""

    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> type name]} {
      lappend stack [dict create type $type name [unquote $name] attributes {} tables {} timing {} first ""]
      continue
    }
    if {$line eq "\}" && [llength $stack]} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set type  [dict get $group type]
      set name  [dict get $group name]
      switch -- $type {
        library { dict set view library $name }
        cell    { dict lappend view cells $name }
        pin {
          dict set view pins $name [dict create \
            clock  [expr {[dict exists $group attributes clock] && [dict get $group attributes clock] eq "true"}] \
            timing [dict get $group timing]]
        }
      }
      if {[llength $stack]} {
        set parent [lindex $stack end]
        if {$type eq "timing"} {
          dict lappend parent timing [dict create attributes [dict get $group attributes] tables [dict get $group tables]]
        } elseif {[dict get $group first] ne ""} {
          dict set parent tables $type [dict get $group first]
        }
        lset stack end $parent
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*(.*);$} $line -> key value] && [llength $stack]} {
      set group [lindex $stack end]
      dict set group attributes $key [unquote $value]
      lset stack end $group
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value] && [llength $stack]} {
      if {$key eq "values"} {
        set numbers [regexp -all -inline {[^",\s]+} $value]
        set bad [lmap entry $numbers {if {[is_number $entry]} continue; set entry}]
        if {$numbers eq {} || $bad ne {}} {
          dict lappend view unparsed "$number: [string range $line 0 59]"
          continue
        }
        set group [lindex $stack end]
        dict set group first [lindex $numbers 0]
        lset stack end $group
      }
      continue
    }
    dict lappend view unparsed "$number: [string range $line 0 59]"
  }
  if {$statement ne ""} {
    dict lappend view unparsed "$number: unfinished table"
  }
  foreach group $stack {
    dict lappend view unparsed "end of file inside [dict get $group type] [dict get $group name]"
  }
  return $view
}

# Timing groups of a pin with the given related pin and type. Late picks the
# groups without an sdf_cond, early those with one.
proc arcs {view pin related type {kind any}} {
  set found {}
  if {![dict exists $view pins $pin]} {
    return $found
  }
  foreach arc [dict get $view pins $pin timing] {
    set attributes [dict get $arc attributes]
    set actual_related [expr {[dict exists $attributes related_pin] ? [dict get $attributes related_pin] : ""}]
    if {[dict exists $attributes timing_type] && [dict get $attributes timing_type] eq $type && $actual_related eq $related} {
      set early [dict exists $attributes sdf_cond]
      if {$kind eq "any" || ($kind eq "early") == $early} {
        lappend found [dict get $arc tables]
      }
    }
  }
  return $found
}

# First values of the named tables in every group given
proc table_values {groups tables} {
  set values {}
  foreach group $groups {
    foreach table $tables {
      if {[dict exists $group $table]} {
        lappend values [dict get $group $table]
      }
    }
  }
  return $values
}

# -----------------------------------------------------------------------------
# Reference ports and clocks
# -----------------------------------------------------------------------------
set signal_ports {}
set unparsed {}
array set port_layer {}
foreach line [split [read_file $views/${design}_pins.txt] \n] {
  set fields [words $line]
  if {$fields eq {} || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  if {[llength $fields] != 6 || ![is_number [lindex $fields 4]] || ![is_number [lindex $fields 5]]} {
    lappend unparsed $line
    continue
  }
  lassign $fields port direction edge layer
  set port_layer($port) $layer
  if {$edge ne "over"} {
    lappend signal_ports $port
  }
}
set signal_ports [lsort -unique $signal_ports]
set all_ports [lsort [array names port_layer]]
set scan_inputs  [lsearch -all -inline -glob $signal_ports scan_in*]
set scan_outputs [lsearch -all -inline -glob $signal_ports scan_out*]

foreach mode $modes {
  set clocks($mode) {}
  set sdc [read_file $views/${design}_$mode.sdc]
  foreach {-> clock} [regexp -all -inline -line {^create_clock -name (\S+)} $sdc] {
    lappend clocks($mode) $clock
  }
  set clocks($mode) [lsort $clocks($mode)]
}

set text "[llength $signal_ports] signal ports, [llength $all_ports] in all, [llength $scan_inputs] scan_in,\
  [llength $scan_outputs] scan_out, func clocks [join $clocks(func) {, }], shift clocks [join $clocks(shift) {, }]"
if {[llength $unparsed]} {
  append text ", unparsed [string trim [lindex $unparsed 0]]"
}
verdict reference [expr {[llength $signal_ports] && [llength $clocks(func)] && $clocks(shift) eq [list $scan_clock] \
  && [llength $scan_inputs] && [llength $scan_outputs] && $unparsed eq {}}] $text

# -----------------------------------------------------------------------------
# Liberty views
# -----------------------------------------------------------------------------
# Each view is named by mode and corner in its file and library. The ports
# and clock pins are held to the pin list and to the clocks of its mode.
foreach mode $modes {
  foreach corner $corners {
    set name ${mode}_$corner
    set text [read_file $views/${design}_$name.lib]
    set contents($name) $text
    set figure($name) ""
    if {$text eq ""} {
      verdict ${name}_syntax 0 "no text, so the view is not checked"
      continue
    }
    set view [read_liberty_view $text]

    set unparsed [dict get $view unparsed]
    set text "[llength [split $text \n]] lines"
    if {[llength $unparsed]} {
      append text ", [llength $unparsed] unparsed, first [lindex $unparsed 0]"
    }
    verdict ${name}_syntax [expr {$unparsed eq {}}] $text

    set library [dict get $view library]
    set cells   [dict get $view cells]
    verdict ${name}_library [expr {$library eq "${design}_$name" && $cells eq [list $design]}] \
      "library [expr {$library eq {} ? {none} : $library}], cell [expr {$cells eq {} ? {none} : [join $cells {, }]}]"

    set pins [lsort [dict keys [dict get $view pins]]]
    set missing {}
    foreach port $signal_ports {
      if {[lsearch -exact -sorted $pins $port] < 0} {
        lappend missing $port
      }
    }
    set unknown {}
    foreach port $pins {
      if {[lsearch -exact -sorted $signal_ports $port] < 0} {
        lappend unknown $port
      }
    }
    set text "[llength $pins] ports"
    if {[llength $missing]} {
      append text ", missing [join [lrange $missing 0 4] {, }]"
    }
    if {[llength $unknown]} {
      append text ", unknown [join [lrange $unknown 0 4] {, }]"
    }
    verdict ${name}_ports [expr {$pins ne {} && $missing eq {} && $unknown eq {}}] $text

    set clock_pins {}
    dict for {pin data} [dict get $view pins] {
      if {[dict get $data clock]} {
        lappend clock_pins $pin
      }
    }
    set clock_pins [lsort $clock_pins]
    verdict ${name}_clocks [expr {$clock_pins ne {} && $clock_pins eq $clocks($mode)}] \
      "clock pins [expr {$clock_pins eq {} ? {none} : [join $clock_pins {, }]}]"

    # The clock-to-output figure is the late rising arc at the smallest clock
    # slew and load of its table.
    if {$mode eq "func"} {
      set late {}
      foreach related $clocks(func) {
        lappend late {*}[table_values [arcs $view $output $related rising_edge late] cell_rise]
      }
      set value [lindex $late 0]
      verdict ${name}_arc [is_number $value] "$output clock-to-output [expr {$value eq {} ? {none} : $value}] ps"
      set figure($name) $value
      continue
    }

    # Shift: each chain input has setup and hold to scan_clk, each chain
    # output an early and a late arc from it, and scan_clk its insertion.
    set faults {}
    set setup {}
    set hold {}
    foreach port $scan_inputs {
      set port_setup [table_values [arcs $view $port $scan_clock setup_rising] {rise_constraint fall_constraint}]
      set port_hold  [table_values [arcs $view $port $scan_clock hold_rising]  {rise_constraint fall_constraint}]
      if {$port_setup eq {} || $port_hold eq {}} {
        lappend faults $port
      }
      lappend setup {*}$port_setup
      lappend hold  {*}$port_hold
    }
    set text "[llength $scan_inputs] ports"
    if {[llength $setup] && [llength $hold]} {
      append text [format ", setup up to %.2f ps, hold up to %.2f ps" \
        [tcl::mathfunc::max {*}$setup] [tcl::mathfunc::max {*}$hold]]
    }
    if {[llength $faults]} {
      append text ", no setup or hold to $scan_clock at [join [lrange $faults 0 4] {, }]"
    }
    verdict ${name}_scan_in [expr {$faults eq {}}] $text

    set faults {}
    set late {}
    set early {}
    foreach port $scan_outputs {
      set port_late  [table_values [arcs $view $port $scan_clock rising_edge late]  {cell_rise cell_fall}]
      set port_early [table_values [arcs $view $port $scan_clock rising_edge early] {cell_rise cell_fall}]
      if {$port_late eq {} || $port_early eq {}} {
        lappend faults $port
      }
      lappend late  {*}$port_late
      lappend early {*}$port_early
    }
    set text "[llength $scan_outputs] ports"
    if {[llength $late] && [llength $early]} {
      set figure($name) [tcl::mathfunc::max {*}$late]
      append text [format ", clock-to-output %.2f to %.2f ps" [tcl::mathfunc::min {*}$early] $figure($name)]
    }
    if {[llength $faults]} {
      append text ", no early and late arc from $scan_clock at [join [lrange $faults 0 4] {, }]"
    }
    verdict ${name}_scan_out [expr {$faults eq {}}] $text

    set insertion_late  [table_values [arcs $view $scan_clock "" max_clock_tree_path] {cell_rise}]
    set insertion_early [table_values [arcs $view $scan_clock "" min_clock_tree_path] {cell_rise}]
    set pass [expr {[lsearch -exact $clock_pins $scan_clock] >= 0 && [llength $insertion_late] && [llength $insertion_early]}]
    set text "$scan_clock insertion"
    if {[llength $insertion_late] && [llength $insertion_early]} {
      append text [format " %.2f to %.2f ps" [tcl::mathfunc::min {*}$insertion_early] [tcl::mathfunc::max {*}$insertion_late]]
    } else {
      append text " not modelled"
    }
    verdict ${name}_scan_clk $pass $text
  }

  set ss $contents(${mode}_ss)
  set tt $contents(${mode}_tt)
  set ff $contents(${mode}_ff)
  verdict ${mode}_corners_differ [expr {$ss ne "" && $ss ne $tt && $tt ne $ff && $ss ne $ff}] \
    "the three $mode Liberty files differ"

  set ss $figure(${mode}_ss)
  set tt $figure(${mode}_tt)
  set ff $figure(${mode}_ff)
  set subject [expr {$mode eq "func" ? $output : "scan_out"}]
  if {[is_number $ss] && [is_number $tt] && [is_number $ff]} {
    verdict ${mode}_corner_order [expr {$ff < $tt && $tt < $ss}] \
      "$subject clock-to-output ss $ss, tt $tt, ff $ff ps"
  } else {
    verdict ${mode}_corner_order 0 "$subject clock-to-output missing at a corner"
  }
}

# -----------------------------------------------------------------------------
# Capture constraints
# -----------------------------------------------------------------------------
# The level's exception file is run in a safe interpreter in which get_pins
# returns its patterns and set_false_path keeps the pins of a -hold
# exception. Any other SDC command stops it, and the item fails.
proc exception_pins {path} {
  set interp [interp create -safe]
  interp eval $interp {
    set held {}
    proc get_pins {patterns} {
      return $patterns
    }
    proc set_false_path {args} {
      if {[lsearch -exact $args -hold] >= 0} {
        foreach option {-from -to} {
          set position [lsearch -exact $args $option]
          if {$position >= 0} {
            lappend ::held {*}[lindex $args $position+1]
          }
        }
      }
    }
  }
  set failed [catch {interp eval $interp [read_file $path]} message]
  set pins [interp eval $interp {set held}]
  interp delete $interp
  if {$failed} {
    error "$path: $message"
  }
  return [lsort -unique $pins]
}

# The written SDC is read statement by statement, each joined across its
# continuation lines.
set statements {}
set statement  ""
foreach line [split [read_file $views/${design}_capture.sdc] \n] {
  if {[string index $line end] eq "\\"} {
    append statement [string range $line 0 end-1]
    continue
  }
  lappend statements "$statement$line"
  set statement ""
}

set capture_clocks {}
set held_pins {}
array set case_value {}
array set scan_en_delay {}
foreach statement $statements {
  set fields [words $statement]
  switch -- [lindex $fields 0] {
    create_clock {
      if {[regexp {\s-name\s+(\S+)} $statement -> clock]} {
        lappend capture_clocks $clock
      }
    }
    set_case_analysis {
      if {[regexp {\[get_ports \{([^\}]*)\}\]} $statement -> ports]} {
        foreach port $ports {
          set case_value($port) [lindex $fields 1]
        }
      }
    }
    set_input_delay {
      if {[regexp {\[get_ports \{scan_en\}\]$} $statement]} {
        foreach side {-max -min} {
          if {[lsearch -exact $fields $side] >= 0} {
            set scan_en_delay($side) [list [lindex $fields 1] \
              [regexp {\-clock \[get_clocks \{scan_clk\}\]} $statement] \
              [regexp {\-reference_pin \[get_pins} $statement]]
          }
        }
      }
    }
    set_false_path {
      if {[lsearch -exact $fields -hold] >= 0} {
        foreach {-> pins} [regexp -all -inline {get_pins \{([^\}]*)\}} $statement] {
          lappend held_pins {*}$pins
        }
      }
    }
  }
}
set capture_clocks [lsort $capture_clocks]
set held_pins [lsort -unique $held_pins]

verdict capture_clocks [expr {$capture_clocks eq [list $scan_clock]}] \
  "clocks [expr {$capture_clocks eq {} ? {none} : [join $capture_clocks {, }]}]"

set value [expr {[info exists case_value(test_mode)] ? $case_value(test_mode) : "none"}]
verdict capture_test_mode [expr {$value eq "1"}] "test_mode held at $value"

set pass 1
set text ""
if {[info exists case_value(scan_en)]} {
  set pass 0
  append text "held at $case_value(scan_en), "
}
foreach side {-max -min} {
  if {![info exists scan_en_delay($side)]} {
    set pass 0
    append text "no $side input delay, "
    continue
  }
  lassign $scan_en_delay($side) delay on_clock referenced
  if {!$on_clock || !$referenced} {
    set pass 0
  }
  append text "$side $delay ps" \
    [expr {$on_clock ? "" : " not on $scan_clock"}] \
    [expr {$referenced ? "" : " without a reference pin"}] ", "
}
verdict capture_scan_en $pass "scan_en [string trimright $text {, }]"

set readable 1
if {$holds eq ""} {
  set expected {}
  set source "no exception file"
} elseif {[catch {exception_pins $holds} expected]} {
  set readable 0
} else {
  set source [file tail $holds]
}
if {!$readable} {
  verdict capture_holds 0 "cannot run the exception file, $expected"
} else {
  set missing {}
  foreach pin $expected {
    if {[lsearch -exact -sorted $held_pins $pin] < 0} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $held_pins {
    if {[lsearch -exact -sorted $expected $pin] < 0} {
      lappend extra $pin
    }
  }
  set text "[llength $held_pins] pins without hold checks, [llength $expected] in $source"
  if {[llength $missing]} {
    append text ", missing [join [lrange $missing 0 2] {, }]"
  }
  if {[llength $extra]} {
    append text ", extra [join [lrange $extra 0 2] {, }]"
  }
  verdict capture_holds [expr {$missing eq {} && $extra eq {}}] $text
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
set size ""
set pin ""
array set lef_layers {}
array set lef_use {}
foreach line [split [read_file $views/$design.lef] \n] {
  set fields [words $line]
  switch -- [lindex $fields 0] {
    SIZE    { set size "[lindex $fields 1] x [lindex $fields 3] um" }
    PIN     { set pin [lindex $fields 1]; set lef_layers($pin) {} }
    USE     { if {$pin ne ""} { set lef_use($pin) [lindex $fields 1] } }
    LAYER   { if {$pin ne ""} { lappend lef_layers($pin) [lindex $fields 1] } }
    END     { if {$pin ne "" && [lindex $fields 1] eq $pin} { set pin "" } }
    OBS     { set pin "" }
  }
}
set lef_pins [lsort [array names lef_layers]]
verdict lef_pins [expr {$lef_pins ne {} && $lef_pins eq $all_ports}] "size $size, [llength $lef_pins] pins"

set wrong {}
foreach port $all_ports {
  if {![info exists lef_layers($port)] || [lsort -unique $lef_layers($port)] ne $port_layer($port)} {
    lappend wrong $port
  }
}
set text "pins on the layers of the pin list"
if {[llength $wrong]} {
  append text ", not [join [lrange $wrong 0 4] {, }]"
}
verdict lef_layers [expr {$all_ports ne {} && $wrong eq {}}] $text

foreach {supply use} {VDD POWER VSS GROUND} {
  set layers [expr {[info exists lef_layers($supply)] ? [lsort -unique $lef_layers($supply)] : "none"}]
  set kind   [expr {[info exists lef_use($supply)] ? $lef_use($supply) : "none"}]
  verdict lef_$supply [expr {$layers eq "M9" && $kind eq $use}] "use $kind on $layers"
}

puts "check_views: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
