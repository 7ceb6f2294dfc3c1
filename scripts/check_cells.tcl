# -----------------------------------------------------------------------------
# check_cells.tcl : hold buffer area and SLVT share
# -----------------------------------------------------------------------------
set report_file $::env(CELLS_REPORT)
set failures    0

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
    puts "CELL CHECK FAILED: $::failures items"
    exit 1
  }
  puts "CELL CHECK PASSED"
  exit 0
}

proc file_identity {path} {
  set hash [lindex [exec sha256sum $path] 0]
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
  return [format "%s (%s, sha256 %s)" [file normalize $path] $stamp [string range $hash 0 15]]
}

proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
# Standard cells leave out the macros, taps and fillers. Hold repair names
# its cells hold<N>, and the Vt is the suffix of the master.
proc count_cells {} {
  global count area
  if {![file isfile $::env(CELLS_DB)]} {
    error "$::env(CELLS_DB) is missing"
  }
  if {[catch {read_db $::env(CELLS_DB)} message]} {
    error "$::env(CELLS_DB) cannot be read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(CELLS_DB) holds no design"
  }

  foreach kind {cells hold L R SL} {
    set count($kind) 0
    set area($kind)  0.0
  }
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} $name] ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    set kinds cells
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend kinds hold
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      lappend kinds $vt
    } else {
      lappend unknown $name
    }
    foreach kind $kinds {
      incr count($kind)
      set area($kind) [expr {$area($kind) + $cell_area}]
    }
  }

  if {$count(cells) == 0} {
    error "no standard cells found"
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells of unknown Vt, such as [lindex $unknown 0]"
  }
  if {$count(hold) == 0} {
    error "no instance named hold<N>, so the hold cells cannot be told apart"
  }
}

# -----------------------------------------------------------------------------
# Report and verdicts
# -----------------------------------------------------------------------------
proc judge {} {
  global count area
  set hold_limit $::env(HOLD_AREA_PCT)
  set slvt_limit $::env(SLVT_CELL_PCT)

  set report [open $::report_file w]
  puts $report "Cell budgets"
  puts $report ""
  puts $report "database  [file_identity $::env(CELLS_DB)]"
  puts $report ""
  puts $report [format "%-16s %8s %8s %10s %8s" kind cells "cells %" "area um2" "area %"]
  foreach {kind label} {cells "standard cells" hold "hold cells" L LVT R RVT SL SLVT} {
    puts $report [format "%-16s %8d %8.2f %10.1f %8.2f" $label $count($kind) \
      [percent $count($kind) $count(cells)] $area($kind) [percent $area($kind) $area(cells)]]
  }
  puts $report ""
  puts $report "Limits: hold cells under $hold_limit% of standard-cell area, SLVT at most $slvt_limit% of standard cells."
  close $report

  set hold_share [percent $area(hold) $area(cells)]
  verdict hold_area [expr {$hold_share < $hold_limit}] \
    [format "%.2f%% (%d cells, %.1f of %.1f um2), limit under %s%%" \
      $hold_share $count(hold) $area(hold) $area(cells) $hold_limit]

  set slvt_share [percent $count(SL) $count(cells)]
  verdict slvt_cells [expr {$slvt_share <= $slvt_limit}] \
    [format "%.2f%% (%d of %d cells), limit %s%%, by area %.2f%%" \
      $slvt_share $count(SL) $count(cells) $slvt_limit [percent $area(SL) $area(cells)]]
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
if {[catch {count_cells; judge} message]} {
  verdict cells 0 "cannot be counted: $message"
}
finish
