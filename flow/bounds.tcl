# -----------------------------------------------------------------------------
# bounds.tcl : placement bounds of each group at its macro block
# -----------------------------------------------------------------------------
# Each group's ingest unit, write-side logic and read registers are held
# to its macro block: the channel and the rows above and below the block,
# from the core edge to the block's inner edge. Registers are found by
# name. Logic cells have no names of their own, so a logic cell joins a
# group when every register, macro and port that drives it, or every one
# that it drives, belongs to that group. The bank mux behind the read
# registers is then inside the bound, and only the rotated read data
# leaves it.
#
# The run descriptors stay free. The estimator reads all 24 of them through
# its own run select, so they are placed by their 552 read bits rather than
# by the 47 bits of write data and clock enables that the ingest unit sends.

set bound_units(u_buffer1) {u_ingest1.* u_buffer1.*}
set bound_units(u_buffer2) {u_ingest2.* u_buffer2.*}
set bound_free             {u_ingest*.g_descriptor*}
set bound_ports(u_buffer1) {fe1_pilot_* fe1_frame_start}
set bound_ports(u_buffer2) {fe2_pilot_* fe2_frame_start}

proc bound_is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeregfile)} [[$inst getMaster] getName]]
}

proc bound_owner {name patterns_var} {
  upvar #0 $patterns_var patterns
  foreach pattern $::bound_free {
    if {[string match $pattern $name]} {
      return other
    }
  }
  foreach group {u_buffer1 u_buffer2} {
    foreach pattern $patterns($group) {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

# Strip of each macro block from the core edge to the block's inner edge,
# and the block's lower and upper edges, in database units
proc bound_strip {group} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set llx [$core xMax]
  set urx [$core xMin]
  set lly [$core yMax]
  set ury [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$group.*" [$inst getName]]} {
      set box [$inst getBBox]
      set llx [expr {min($llx, [$box xMin])}]
      set urx [expr {max($urx, [$box xMax])}]
      set lly [expr {min($lly, [$box yMin])}]
      set ury [expr {max($ury, [$box yMax])}]
    }
  }
  if {$llx >= $urx} {
    error "no macros of $group"
  }
  if {$group eq "u_buffer1"} {
    return [list [$core xMin] $urx $lly $ury]
  }
  return [list $llx [$core xMax] $lly $ury]
}

# Row area inside a box, in um2
proc bound_row_area {llx lly urx ury} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $urx) - max([$box xMin], $llx)}]
    set dy [expr {min([$box yMax], $ury) - max([$box yMin], $lly)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [microns $dx] * [microns $dy]}]
    }
  }
  return $area
}

# Owners reached from a net, back to its drivers or forward to its loads.
# Scan inputs and enables are not followed, since the chains join groups.
proc bound_reach {net direction} {
  upvar #0 bound_memo_$direction memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set memo($net) {}
  set owners {}
  foreach bterm [$net getBTerms] {
    if {($direction eq "back") == ([$bterm getIoType] eq "INPUT")} {
      lappend owners [bound_owner [$bterm getName] ::bound_ports]
    }
  }
  foreach iterm [$net getITerms] {
    if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "forward" && [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set inst [$iterm getInst]
    if {[bound_is_register $inst]} {
      lappend owners [bound_owner [$inst getName] ::bound_units]
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
        continue
      }
      if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend owners {*}[bound_reach $next $direction]
      }
    }
  }
  set memo($net) [lsort -unique $owners]
  return $memo($net)
}

# The bound reaches above and below the block by as many rows as its cells
# need at the stated density, counted with the channel's rows.
set bound_density 0.45

proc create_bounds {} {
  set block [ord::get_db_block]
  foreach group {u_buffer1 u_buffer2} {
    set members($group) {}
    set registers($group) 0
    set logic($group) 0
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[bound_is_register $inst]} {
      set owner [bound_owner [$inst getName] ::bound_units]
      if {$owner ne "other"} {
        lappend members($owner) $inst
        incr registers($owner)
      }
      continue
    }
    set back {}
    set forward {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend back {*}[bound_reach $net back]
      } elseif {[$iterm isOutputSignal]} {
        lappend forward {*}[bound_reach $net forward]
      }
    }
    set back [lsort -unique $back]
    set forward [lsort -unique $forward]
    foreach owners [list $back $forward] {
      if {[llength $owners] == 1 && $owners ne "other"} {
        lappend members($owners) $inst
        incr logic($owners)
        break
      }
    }
  }

  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  foreach group {u_buffer1 u_buffer2} {
    set area 0.0
    foreach inst $members($group) {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lassign [bound_strip $group] llx urx block_lly block_ury
    set needed [expr {$area / $::bound_density}]
    set reach 0
    while {[bound_row_area $llx [expr {$block_lly - $reach}] $urx [expr {$block_ury + $reach}]] < $needed} {
      incr reach $row_height
      if {$block_lly - $reach < [$core yMin] || $block_ury + $reach > [$core yMax]} {
        error "$group needs [format %.0f $needed] um2 of rows, more than its strip holds"
      }
    }
    set lly [expr {$block_lly - $reach}]
    set ury [expr {$block_ury + $reach}]
    set region [odb::dbRegion_create $block ${group}_bound]
    odb::dbBox_create $region $llx $lly $urx $ury
    set bound [odb::dbGroup_create $region ${group}_bound]
    foreach inst $members($group) {
      $bound addInst $inst
    }
    puts [format "Bounds: %s_bound x %.2f to %.2f um, y %.2f to %.2f um (%.2f um beyond the block), %d registers and %d logic cells of %.1f um2 on %.1f um2 of rows" \
            $group [microns $llx] [microns $urx] [microns $lly] [microns $ury] [microns $reach] \
            $registers($group) $logic($group) $area [bound_row_area $llx $lly $urx $ury]]
  }
}

# Cells added by the tree builder and by repair belong to no group, and
# repair may already have legalized them outside the bounds. A cell joins a
# bound when every load that it drives is in that bound or is one of its
# macros, as hold buffers at the macro pins and the leaf buffers of the
# bound's registers are, or when it lies inside the bound.
proc bound_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {[[$inst getMaster] isBlock]} {
    foreach group {u_buffer1 u_buffer2} {
      if {[string match "$group.*" [$inst getName]]} {
        return ${group}_bound
      }
    }
  }
  return ""
}

# With the option tie_bounds, the tie cells that repair splits off for the
# macros' tied inputs join the bounds too. Left free, they were placed
# beyond the inner macro column, and their wires crossed it on M6.
proc bound_candidate {inst} {
  set master [$inst getMaster]
  set types {CORE}
  if {[flow_option tie_bounds 0]} {
    lappend types CORE_TIEHIGH CORE_TIELOW
  }
  return [expr {[$inst getGroup] eq "NULL" && ![$master isBlock] && [$master getType] in $types
                && ![bound_is_register $inst]}]
}

# A tie cell that joined a bound is moved onto the macro pin that it drives,
# and legalization then puts it on the nearest free site beside that pin.
proc move_ties_to_pins {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW} || [$inst getGroup] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            lappend pins $load
          }
        }
      }
    }
    if {[llength $pins] != 1} {
      continue
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    if {$found} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  return $moved
}

proc join_bounds {} {
  set block [ord::get_db_block]
  set by_load 0
  set by_place 0

  # Drivers of the bounds' members and macros first, then their drivers
  set work {}
  foreach inst [$block getInsts] {
    if {[bound_of $inst] eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [bound_candidate [$other getInst]]} {
            lappend work [$other getInst]
          }
        }
      }
    }
  }
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {![bound_candidate $inst]} {
      continue
    }
    set owners {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend owners ""
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend owners [bound_of [$other getInst]]
        }
      }
    }
    set owners [lsort -unique $owners]
    if {[llength $owners] != 1 || $owners eq ""} {
      continue
    }
    [$block findGroup $owners] addInst $inst
    incr by_load
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [bound_candidate [$other getInst]]} {
            lappend work [$other getInst]
          }
        }
      }
    }
  }

  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {![bound_candidate $inst] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach boundary $boxes {
        if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
          $group addInst $inst
          incr by_place
          break
        }
      }
    }
  }
  set ties 0
  if {[flow_option tie_bounds 0]} {
    set ties [move_ties_to_pins]
  }
  puts "Bounds: $by_load new cells joined by their loads and $by_place by their places, $ties tie cells moved to their pins"
}
