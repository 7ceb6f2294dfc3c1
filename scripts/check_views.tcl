# -----------------------------------------------------------------------------
# check_views.tcl : ports, clocks and corners of the hand-off views
# -----------------------------------------------------------------------------
lassign $argv views design

set corners {ss tt ff}
set output  ind1_valid
set passes   0
set failures 0

proc verdict {name pass text} {
  puts [format "%s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
  if {$pass} {
    incr ::passes
  } else {
    incr ::failures
  }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# -----------------------------------------------------------------------------
# Reference ports and clocks
# -----------------------------------------------------------------------------
set signal_ports {}
array set port_layer {}
foreach line [split [read_file $views/${design}_pins.txt] \n] {
  if {[regexp {^\s*#} $line] || [llength $line] < 6} {
    continue
  }
  lassign $line port direction edge layer
  set port_layer($port) $layer
  if {$edge ne "over"} {
    lappend signal_ports $port
  }
}
set signal_ports [lsort -unique $signal_ports]
set all_ports [lsort [array names port_layer]]

set clocks [lsort [regexp -all -inline -line {^create_clock -name \S+} \
  [read_file $views/${design}_func.sdc]]]
set clocks [lmap clock $clocks {lindex $clock 2}]
verdict reference [expr {[llength $signal_ports] > 0 && [llength $clocks] > 0}] \
  "[llength $signal_ports] signal ports, [llength $all_ports] in all, clocks [join $clocks {, }]"

# -----------------------------------------------------------------------------
# Liberty views
# -----------------------------------------------------------------------------
# The clock-to-output figure is the late rising arc at the smallest clock slew
# and load of its table. The early arcs are the groups with an sdf_cond.
foreach corner $corners {
  set file $views/${design}_$corner.lib
  set text [read_file $file]
  set contents($corner) $text

  set pins {}
  set clock_pins {}
  set pin ""
  set late ""
  set early 0
  set lines [split $text \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {^\s*clock : true;} $line]} {
      lappend clock_pins $pin
    } elseif {$pin eq $output && [regexp {^\s*timing\(\)} $line]} {
      set early 0
    } elseif {$pin eq $output && [regexp {^\s*sdf_cond} $line]} {
      set early 1
    } elseif {$pin eq $output && !$early && $late eq "" && [regexp {^\s*cell_rise\(} $line]} {
      regexp {values\("([-0-9.eE]+)} [lindex $lines [expr {$index + 1}]] -> late
    }
  }
  set pins [lsort -unique $pins]
  set clock_pins [lsort -unique $clock_pins]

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
    append text ", missing [lrange $missing 0 4]"
  }
  if {[llength $unknown]} {
    append text ", unknown [lrange $unknown 0 4]"
  }
  verdict ${corner}_ports [expr {$missing eq {} && $unknown eq {}}] $text
  verdict ${corner}_clocks [expr {$clock_pins eq $clocks}] "clock pins [join $clock_pins {, }]"
  verdict ${corner}_arc [string is double -strict $late] "$output clock-to-output $late ps"
  set clock_to_output($corner) $late
}

set distinct [expr {$contents(ss) ne $contents(tt) && $contents(tt) ne $contents(ff) && $contents(ss) ne $contents(ff)}]
verdict corners_differ $distinct "the three Liberty files differ"
if {[string is double -strict $clock_to_output(ss)] && [string is double -strict $clock_to_output(ff)]} {
  verdict corner_order [expr {$clock_to_output(ff) < $clock_to_output(tt) && $clock_to_output(tt) < $clock_to_output(ss)}] \
    "$output clock-to-output ss $clock_to_output(ss), tt $clock_to_output(tt), ff $clock_to_output(ff) ps"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
set size ""
set pin ""
array set lef_layers {}
array set lef_use {}
foreach line [split [read_file $views/$design.lef] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE    { set size "[lindex $words 1] x [lindex $words 3] um" }
    PIN     { set pin [lindex $words 1]; set lef_layers($pin) {} }
    USE     { if {$pin ne ""} { set lef_use($pin) [lindex $words 1] } }
    LAYER   { if {$pin ne ""} { lappend lef_layers($pin) [lindex $words 1] } }
    END     { if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" } }
    OBS     { set pin "" }
  }
}
set lef_pins [lsort [array names lef_layers]]
verdict lef_pins [expr {$lef_pins eq $all_ports}] "size $size, [llength $lef_pins] pins"

set wrong {}
foreach port $all_ports {
  if {![info exists lef_layers($port)] || [lsort -unique $lef_layers($port)] ne $port_layer($port)} {
    lappend wrong $port
  }
}
set text "pins on the layers of the pin list"
if {[llength $wrong]} {
  append text ", not [lrange $wrong 0 4]"
}
verdict lef_layers [expr {$wrong eq {}}] $text

foreach {supply use} {VDD POWER VSS GROUND} {
  set layers [expr {[info exists lef_layers($supply)] ? [lsort -unique $lef_layers($supply)] : "none"}]
  set kind   [expr {[info exists lef_use($supply)] ? $lef_use($supply) : "none"}]
  verdict lef_$supply [expr {$layers eq "M9" && $kind eq $use}] "use $kind on $layers"
}

puts "check_views: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
