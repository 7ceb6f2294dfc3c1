# -----------------------------------------------------------------------------
# report_data_flow.tcl : macro data paths and the bits leaving each block
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
if {![file readable $::env(FLOW_DEF)]} {
  error "$::env(FLOW_DEF) cannot be read"
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_REPORT) w]

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc out {text} {
  puts $::report $text
  puts $text
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeregfile)} [[$inst getMaster] getName]]
}

# Registers and ports reached from a net through logic, forward to inputs
# or back to outputs, as {name place} pairs
proc trace {net direction {depth 0}} {
  if {$depth > 12 || [info exists ::seen($net)]} {
    return {}
  }
  set ::seen($net) 1
  set ends {}
  foreach bterm [$net getBTerms] {
    if {($direction eq "forward") == ([$bterm getIoType] eq "OUTPUT")} {
      lappend ends [list [$bterm getName] [centre [$bterm getBBox]]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    if {$direction eq "forward" && [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    if {[is_register $inst]} {
      lappend ends [list [$inst getName] [centre [$inst getBBox]]]
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
        continue
      }
      if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend ends {*}[trace $next $direction [expr {$depth + 1}]]
      }
    }
  }
  return $ends
}

# -----------------------------------------------------------------------------
# Blocks
# -----------------------------------------------------------------------------
# A group's block is its four macros, the channel between them and the
# rows of its bound: from the core edge to the block's inner edge, and
# 4.86 um (18 rows) above and below the macros.
set reach [expr {round(4.86 * $units)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  error "expected 8 macros, found [llength $macros]"
}
foreach group {u_buffer1 u_buffer2} {
  set llx [$core xMax]
  set urx [$core xMin]
  set lly [$core yMax]
  set ury [$core yMin]
  foreach inst $macros {
    if {[string match "$group.*" [$inst getName]]} {
      set box [$inst getBBox]
      set llx [expr {min($llx, [$box xMin])}]
      set urx [expr {max($urx, [$box xMax])}]
      set lly [expr {min($lly, [$box yMin])}]
      set ury [expr {max($ury, [$box yMax])}]
    }
  }
  if {$group eq "u_buffer1"} {
    set llx [$core xMin]
  } else {
    set urx [$core xMax]
  }
  set area($group) [list $llx [expr {$lly - $reach}] $urx [expr {$ury + $reach}]]
}

proc group_of {place} {
  lassign $place x y
  foreach group {u_buffer1 u_buffer2} {
    lassign $::area($group) llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return $group
    }
  }
  return ""
}

out "Data flow at the macro blocks of [file normalize $::env(FLOW_DEF)]"
foreach group {u_buffer1 u_buffer2} {
  lassign $area($group) llx lly urx ury
  out [format "  block of %s: x %.2f to %.2f um, y %.2f to %.2f um" $group \
         [microns $llx] [microns $urx] [microns $lly] [microns $ury]]
}
out ""

# -----------------------------------------------------------------------------
# Registers at the macro pins
# -----------------------------------------------------------------------------
# Read data is followed forward to the registers that capture it, and each
# write and read input back to the registers or ports that launch it.
out [format "%-34s %-5s %6s %8s %8s %8s %7s" macro side paths "min um" "mean um" "max um" outside]
set all_read {}
set all_write {}
set all_address {}
foreach inst [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {
  lassign $inst name inst
  set group [lindex [split $name .] 0]
  set read {}
  set write {}
  set address {}
  set outside(read) 0
  set outside(write) 0
  set outside(address) 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin_name [$mterm getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(wclk|rclk|wmask_in)} $pin_name]} {
      continue
    }
    set place [centre [$iterm getBBox]]
    array unset ::seen
    if {[string match rdata_out* $pin_name]} {
      set ends [trace [$iterm getNet] forward]
      set kind read
    } else {
      set ends [trace [$iterm getNet] back]
      set kind [expr {[regexp {^(wdata_in|waddr_in|wen_in)} $pin_name] ? "write" : "address"}]
    }
    if {$ends eq {}} {
      error "$name/$pin_name reaches no register or port"
    }
    foreach end $ends {
      set end_place [lindex $end 1]
      lappend $kind [distance $place $end_place]
      if {[group_of $end_place] ne $group} {
        incr outside($kind)
      }
    }
  }
  foreach kind {read write address} {
    lassign [statistics [set $kind]] count minimum mean maximum
    out [format "%-34s %-5s %6d %8.1f %8.1f %8.1f %7d" $name $kind $count $minimum $mean $maximum $outside($kind)]
    lappend all_$kind {*}[set $kind]
  }
}
out ""
foreach kind {read write address} {
  lassign [statistics [set all_$kind]] count minimum mean maximum
  out [format "all macros, %-7s %6d paths, distance %.1f to %.1f um, mean %.1f um" $kind $count $minimum $maximum $mean]
}
out ""

# -----------------------------------------------------------------------------
# Bits leaving each block
# -----------------------------------------------------------------------------
# A signal net crosses a block's edge if its driver and one of its loads lie
# on different sides. Each crossing net is followed through logic to the
# registers and ports at its far end, and counted once for each unit found
# there. Clock nets and nets that only carry the scan chain are left out.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_buffer[12]|u_ingest[12])} $name -> unit]} {
    return $unit
  }
  if {[string first . $name] < 0} {
    return ports
  }
  return [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] ""]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  set scan_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre [[$iterm getInst] getBBox]]
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] ni {SI}} {
        set scan_only 0
      }
      lappend loads [centre [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [centre [$bterm getBBox]]
    } else {
      lappend loads [centre [$bterm getBBox]]
    }
    set scan_only 0
  }
  if {$driver eq "" || $loads eq {} || $scan_only} {
    continue
  }
  set from [group_of $driver]
  foreach group {u_buffer1 u_buffer2} {
    set inside_load 0
    set outside_load 0
    foreach load $loads {
      if {[group_of $load] eq $group} {
        set inside_load 1
      } else {
        set outside_load 1
      }
    }
    if {$from eq $group && $outside_load} {
      set direction out
      array unset ::seen
      set ends [trace $net forward]
    } elseif {$from ne $group && $inside_load} {
      set direction in
      array unset ::seen
      set ends [trace $net back]
    } else {
      continue
    }
    incr crossing($group,$direction)
    foreach unit [lsort -unique [lmap end $ends {unit_of [lindex $end 0]}]] {
      incr by_unit($group,$direction,$unit)
    }
  }
}
foreach group {u_buffer1 u_buffer2} {
  foreach direction {out in} {
    set total [expr {[info exists crossing($group,$direction)] ? $crossing($group,$direction) : 0}]
    out [format "%s block, nets %s: %d" $group [expr {$direction eq "out" ? "leaving" : "entering"}] $total]
    set rows {}
    foreach key [array names by_unit $group,$direction,*] {
      lappend rows [list [lindex [split $key ,] 2] $by_unit($key)]
    }
    foreach row [lsort -integer -decreasing -index 1 $rows] {
      out [format "    %-24s %5d" [expr {$direction eq "out" ? "to" : "from"}]\ [lindex $row 0] [lindex $row 1]]
    }
  }
}

# -----------------------------------------------------------------------------
# Global-route overflow by place
# -----------------------------------------------------------------------------
# The router reports overflow by gcell edge and direction, not by layer.
# Over a macro M1 to M4 are blocked and M7 lies in the band, so horizontal
# overflow there is on M6 and vertical overflow on M5.
if {[info exists ::env(FLOW_CONGESTION)]} {
  foreach file $::env(FLOW_CONGESTION) {
    if {![file readable $file]} {
      error "$file cannot be read"
    }
    set text [read [set channel [open $file]]]
    close $channel
    array unset overflow
    set edges 0
    set direction ""
    set congestion ""
    foreach line [split $text \n] {
      if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
        set congestion ""
        continue
      }
      if {[regexp {congestion:(\d+)} $line -> congestion]} {
        continue
      }
      if {![regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
        continue
      }
      if {$direction eq "" || $congestion eq ""} {
        error "$file: an overflow box without its direction or count"
      }
      incr edges
      set point [list [expr {round(($x + 0.285) * $units)}] [expr {round(($y + 0.285) * $units)}]]
      set zone elsewhere
      foreach inst $macros {
        set box [$inst getBBox]
        if {[lindex $point 0] >= [$box xMin] && [lindex $point 0] <= [$box xMax] &&
            [lindex $point 1] >= [$box yMin] && [lindex $point 1] <= [$box yMax]} {
          set zone "over macros"
        }
      }
      if {$zone eq "elsewhere" && [group_of $point] ne ""} {
        set zone "block strips"
      }
      set key "$zone,[string tolower $direction]"
      if {![info exists overflow($key)]} {
        set overflow($key) 0
      }
      incr overflow($key) $congestion
      set direction ""
    }
    if {$edges == 0 && ![regexp {^\s*$} $text]} {
      error "$file holds no overflow that can be read"
    }
    out ""
    out "Global-route overflow in [file normalize $file]: $edges gcell edges"
    foreach zone {"over macros" "block strips" elsewhere} {
      foreach direction {horizontal vertical} {
        set tracks [expr {[info exists overflow($zone,$direction)] ? $overflow($zone,$direction) : 0}]
        out [format "    %-14s %-11s %5d tracks" $zone $direction $tracks]
      }
    }
  }
}
close $report
