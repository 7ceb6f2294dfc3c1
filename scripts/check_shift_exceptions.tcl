# -----------------------------------------------------------------------------
# check_shift_exceptions.tcl : proof of the shift-mode hold exceptions
# -----------------------------------------------------------------------------
# In shift mode the crossings between the functional domains become paths on
# one clock, and the shift SDC removes their hold checks at the capturing
# pins. That is only right if no such pin can change a register while scan_en
# is 1. This script proves it: every excepted capture pin is the D pin of a
# scan flop or the ENA pin of a clock gate whose SE pin is driven from the
# scan_en port through buffers and an even number of inverters, and the
# Liberty function of every such scan flop leaves D out when SE is 1.

set failures 0

proc verdict {name pass text} {
  if {$pass} {
    puts [format "PASS  %-24s %s" $name $text]
  } else {
    puts [format "FAIL  %-24s %s" $name $text]
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)

# -----------------------------------------------------------------------------
# Hold exceptions of the shift SDC
# -----------------------------------------------------------------------------
# Every set_false_path -hold with a -to list of pins is recorded while the
# SDC is read. Those from or to ports bound asynchronous ports, not paths on
# one clock, and are left to the sign-off checks.
set excepted_pins {}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  set to_index [lsearch -exact $args -to]
  if {[lsearch -exact $args -hold] >= 0 && $to_index >= 0} {
    if {[catch {get_pins -quiet [lindex $args [expr {$to_index + 1}]]} pins]} {
      set pins {}
    }
    if {[llength $pins]} {
      set ::excepted_pins [concat $::excepted_pins $pins]
    }
  }
  eval sdc_set_false_path $args
}
read_sdc $::env(CHECK_SDC)
rename set_false_path {}
rename sdc_set_false_path set_false_path

verdict exceptions_found [expr {[llength $excepted_pins] > 0}] \
  "[llength $excepted_pins] excepted capture pins in [file tail $::env(CHECK_SDC)]"

# -----------------------------------------------------------------------------
# Capture pins and their scan enables
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set scan_en_net [$block findNet scan_en]

# Follows a net back through buffers and inverters to the net that a port
# drives. Returns that net and the number of inversions on the way.
proc source_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    # By the cell's function, since repair may place clock inverters
    # (CKINVDC) in the scan_en tree
    set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inversions]
}

set wrong_pins {}
set masters {}
foreach pin $excepted_pins {
  set name [get_full_name $pin]
  set pin_name [get_property $pin lib_pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  set kind ""
  if {[string match SDFH* $master] && $pin_name eq "D"} {
    set kind flop
  } elseif {[string match ICG* $master] && $pin_name eq "ENA"} {
    set kind gate
  }
  set enable [$inst findITerm SE]
  set root ""
  set inversions 0
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    lassign [source_net [$enable getNet]] root inversions
  }
  if {$kind eq "" || $root ne $scan_en_net || $inversions % 2 != 0} {
    lappend wrong_pins "$name ($master)"
    continue
  }
  if {$kind eq "flop"} {
    dict set masters $master 1
  }
}
verdict capture_pins [expr {[llength $wrong_pins] == 0}] \
  [expr {[llength $wrong_pins] == 0 ? "every excepted pin is D of a scan flop or ENA of a clock gate with SE from scan_en" : "[llength $wrong_pins] not: [lrange $wrong_pins 0 4]"}]

# -----------------------------------------------------------------------------
# Scan flop function
# -----------------------------------------------------------------------------
# The next state is read from Liberty and evaluated for every D and SI with
# SE at 1. It must not depend on D.
proc liberty_next_state {master} {
  foreach liberty $::env(LIB_FILES) {
    if {[string match *.gz $liberty]} {
      set text [exec gzip -dc $liberty]
    } else {
      set handle [open $liberty]
      set text [read $handle]
      close $handle
    }
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {[regexp {next_state\s*:\s*"([^"]+)"} $body -> function]} {
      return $function
    }
  }
  return ""
}

proc evaluate {function values} {
  set expression [string map {* && + || ! !} $function]
  dict for {name value} $values {
    set expression [regsub -all "\\m$name\\M" $expression $value]
  }
  return [expr $expression]
}

foreach master [dict keys $masters] {
  set function [liberty_next_state $master]
  set independent [expr {$function ne ""}]
  foreach scan_input {0 1} {
    if {!$independent} {
      break
    }
    set with_low  [evaluate $function [dict create SE 1 SI $scan_input D 0]]
    set with_high [evaluate $function [dict create SE 1 SI $scan_input D 1]]
    if {$with_low != $with_high} {
      set independent 0
    }
  }
  verdict "function_$master" $independent \
    [expr {$function eq "" ? "no next_state in Liberty" : "next_state \"$function\" leaves D out at SE = 1"}]
}

if {$failures} {
  puts "SHIFT EXCEPTION CHECK FAILED: $failures items"
  exit 1
}
puts "SHIFT EXCEPTION CHECK PASSED"
exit 0
