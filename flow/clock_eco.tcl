# -----------------------------------------------------------------------------
# clock_eco.tcl : clock-pin slew of the routed database, by threshold swap
# -----------------------------------------------------------------------------
source flow/common.tcl

set reports $build/clock_eco
file mkdir $reports

# Typical corner, functional mode, on the extracted routes
foreach liberty $::env(LIB_FILES_TT) {
  read_liberty $liberty
}
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef

set block [ord::get_db_block]

# Whether a cell's pin is a clock pin in Liberty: a register's, a clock
# gate's or a macro's, not a tree buffer's input
set clock_pin_kinds [dict create]
proc is_clock_pin {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::clock_pin_kinds $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    dict set ::clock_pin_kinds $key [expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}]
  }
  return [dict get $::clock_pin_kinds $key]
}

# Every clock pin on a clock net, with its slew and the net's driver
proc clock_sinks {} {
  set sinks {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [is_clock_pin $iterm]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {![string is double -strict $slew] || abs($slew) > 1e20} {
        continue
      }
      lappend sinks [list $slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $driver]
    }
  }
  return [lsort -real -decreasing -index 0 $sinks]
}

# Sign-off holds every clock pin to 60 ps at TT. A pin within 2 ps of it has
# its driver swapped to the SLVT cell of the same size, whose footprint and
# pins are the same, so no cell moves and no wire changes.
set limit  60.0
set target 58.0

set report [open $reports/clock_eco.rpt w]
puts $report [format "%-8s %8s  %-40s %s" action "slew ps" driver "worst pin"]

set swapped [dict create]
foreach sink [clock_sinks] {
  lassign $sink slew pin driver
  if {$slew <= $target} {
    break
  }
  if {$driver eq "" || [dict exists $swapped [$driver getName]]} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    error "clock pin $pin at $slew ps is driven by [$driver getName] ($master), which has no faster threshold"
  }
  replace_cell [$driver getName] $faster
  dict set swapped [$driver getName] 1
  puts $report [format "%-8s %8.1f  %-40s %s" swap $slew "[$driver getName] $master -> $faster" $pin]
}

# The slews again, after the swaps
set worst [lindex [clock_sinks] 0]
puts $report ""
puts $report [format "%d drivers swapped, worst clock-pin slew %.1f ps at %s (limit %.1f ps)" \
  [dict size $swapped] [lindex $worst 0] [lindex $worst 1] $limit]
close $report
if {[lindex $worst 0] > $limit} {
  error "clock pin [lindex $worst 1] still at [lindex $worst 0] ps after the swaps"
}

save_stage clock_eco
