# -----------------------------------------------------------------------------
# report_macro_gates.tcl : macro clock gates at one corner and mode
# -----------------------------------------------------------------------------
set corner      $::env(GATE_CORNER)
set mode        $::env(GATE_MODE)
set report_file $::env(GATE_REPORT)
set database    $::env(GATE_DB)
set spef        $::env(GATE_SPEF)
set sdc         $::env(GATE_SDC)
set tree_built  $::env(GATE_TREE)

set macro_master fakeregfile_128x64
set macro_inputs(wclk) {wen_in waddr_in* wdata_in*}
set macro_inputs(rclk) {ren_in raddr_in*}

foreach path [concat $database $sdc $::env(GATE_LIBS) [expr {$spef eq "" ? {} : $spef}]] {
  if {![file isfile $path]} {
    puts "Error: $path is missing"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
foreach liberty $::env(GATE_LIBS) {
  read_liberty $liberty
}
read_db $database

set ::clock_tree_built $tree_built
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $spef
  set parasitics $spef
}

# -----------------------------------------------------------------------------
# Measures
# -----------------------------------------------------------------------------
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc number {value} {
  return [expr {[finite $value] ? [format %.1f $value] : "-"}]
}

proc worst_slack_to {pins kind} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[finite $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set lines {}
set ungated {}
lappend lines [format "%-36s %-4s %-18s %6s %8s %7s %8s %7s %8s %8s %8s %8s" \
  macro pin driver "um" "gate ps" "slew" "pin ps" "slew" "ENA su" "ENA hd" "setup" "hold"]
set missing 0
set unclocked 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  foreach clock_pin {wclk rclk} {
    set iterm [$inst findITerm $clock_pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      incr missing
      lappend lines "$name $clock_pin has no driver"
      continue
    }
    set master [[$driver getMaster] getName]
    set pin [get_pins $name/$clock_pin]

    # The bank's own gate for this port, where the build gates its macros
    set bank [string range $name 0 [expr {[string last . $name] - 1}]]
    set own_gate [expr {$clock_pin eq "wclk" ? "$bank.u_write_gate" : "$bank.u_read_gate"}]
    if {![string match ICG* $master] || [string first $own_gate. [$driver getName]] != 0} {
      lappend ungated "$name/$clock_pin driven by [$driver getName] ($master)"
    }
    set data_pins {}
    foreach pattern $macro_inputs($clock_pin) {
      set data_pins [concat $data_pins [get_pins $name/$pattern]]
    }

    set distance "-"
    set gate_arrival ""
    set gate_slew ""
    set enable_setup ""
    set enable_hold ""
    if {[string match ICG* $master]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$driver getLocation] x y
      set distance [format %.1f [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / [$block getDbUnitsPerMicron]}]]
      set gate_arrival [rise_arrival [get_pins [$driver getName]/CLK]]
      set gate_slew [get_property [get_pins [$driver getName]/CLK] slew_max]
      set enable_setup [worst_slack_to [get_pins [$driver getName]/ENA] max]
      set enable_hold  [worst_slack_to [get_pins [$driver getName]/ENA] min]
    }

    # A pin that no edge reaches would drop out of every check unseen.
    if {![finite [rise_arrival $pin]]} {
      incr unclocked
      lappend lines "$name $clock_pin has no clock arrival"
      continue
    }
    lappend lines [format "%-36s %-4s %-18s %6s %8s %7s %8s %7s %8s %8s %8s %8s" \
      $name $clock_pin [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} $master] $distance \
      [number $gate_arrival] [number $gate_slew] [number [rise_arrival $pin]] [number [get_property $pin slew_max]] \
      [number $enable_setup] [number $enable_hold] \
      [number [worst_slack_to $data_pins max]] [number [worst_slack_to $data_pins min]]]
  }
}

# -----------------------------------------------------------------------------
# Every clock gate
# -----------------------------------------------------------------------------
# The macro gates share nets with the register gates, so the worst clock-pin
# slew over all gates is given too.
set gate_slews {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {[finite $slew]} {
      lappend gate_slews [list $slew [$inst getName]]
    }
  }
}
set gate_slews [lsort -real -index 0 -decreasing $gate_slews]

# -----------------------------------------------------------------------------
# Functional trees
# -----------------------------------------------------------------------------
# Register and latch clock pins without the clock gates, and both clock pins
# of every macro, by clock, from the clock port's arrival
set domains {}
if {$mode eq "func" && $tree_built} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} {
      lappend sinks $pin
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend sinks [get_pins [$inst getName]/wclk] [get_pins [$inst getName]/rclk]
    }
  }
  foreach pin $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [rise_arrival $pin]
    if {[llength $clocks] != 1 || ![finite $arrival]} {
      continue
    }
    lappend arrivals([lindex $clocks 0]) $arrival
  }
  lappend domains [format "%-10s %7s %12s %12s %9s" clock sinks "earliest ps" "insertion ps" "skew ps"]
  foreach clock {core_clk fe1_clk fe2_clk ring_clk} {
    if {![info exists arrivals($clock)]} {
      lappend domains "$clock has no sinks"
      incr missing
      continue
    }
    set port [rise_arrival [get_ports $clock]]
    set port [expr {[finite $port] ? $port : 0.0}]
    set early [expr {[tcl::mathfunc::min {*}$arrivals($clock)] - $port}]
    set late  [expr {[tcl::mathfunc::max {*}$arrivals($clock)] - $port}]
    lappend domains [format "%-10s %7d %12.1f %12.1f %9.1f" $clock [llength $arrivals($clock)] \
      $early $late [expr {$late - $early}]]
  }
}

set report [open $report_file w]
puts $report "Macro clock pins at $corner in $mode, [expr {$tree_built ? "propagated" : "ideal"}] clocks"
puts $report "database $database, parasitics $parasitics"
puts $report "um: gate to pin; gate ps and pin ps: rising arrival at the gate's CLK and the macro pin,"
puts $report "each followed by its slew in ps;"
puts $report "ENA su and hd: setup and hold slack at the gate's ENA;"
puts $report "setup and hold: worst slack at the macro's inputs of that clock"
puts $report ""
puts $report [join $lines \n]
puts $report ""
puts $report "Clock-pin slew of the [llength $gate_slews] clock gates, the worst three"
foreach entry [lrange $gate_slews 0 2] {
  puts $report [format "  %7.1f ps  %s" {*}$entry]
}
if {[llength $domains]} {
  puts $report ""
  puts $report "Functional trees, no derates, rise arrival from the clock port"
  puts $report ""
  puts $report [join $domains \n]
}
close $report
if {$missing || $unclocked} {
  puts "Error: $missing macro clock pins have no driver, $unclocked no clock arrival"
  exit 1
}

# With GATE_EXPECT at 1 every macro clock pin must be driven by its bank's
# gate for that port.
if {[info exists ::env(GATE_EXPECT)] && $::env(GATE_EXPECT)} {
  if {[llength $ungated]} {
    puts "FAIL  macro_gates  [llength $ungated] macro clock pins without their own gate, such as [lindex $ungated 0]"
    exit 1
  }
  puts "PASS  macro_gates  every macro clock pin is driven by its bank's gate"
}
puts "REPORT WRITTEN $report_file"
