# -----------------------------------------------------------------------------
# spares.tcl : spare cell modules on a grid over the standard-cell area
# -----------------------------------------------------------------------------
# Sourced after global placement, before the chains are stitched (option
# spares). Each module is two short runs of LVT cells around a grid point,
# so that it fits the channels between the macro columns: the tie cells and
# simple gates in one, the AOI22s, buffer, delay cells and scan flop in the
# other. Inputs are tied low. The
# cells are locked and marked dont_touch, so that no later step moves,
# resizes, removes or uses them; the flop is left free of dont_touch, which
# the tree builder refuses on a sink, and is kept by its locked place.
# A metal-only change then joins spares to its nets.

# Module contents, in row order
set spare_module {
  TIELOx1 lo
  TIEHIx1 hi
  INVx1 inv0
  INVx1 inv1
  NAND2x1 nand
  NOR2x1 nor
  AOI21x1 aoi21
  OAI21x1 oai21
  -       -
  AOI22x1 aoi22_0
  AOI22x1 aoi22_1
  BUFx2 buf
  HB2xp67 delay0
  HB2xp67 delay1
  SDFHx1 flop
}
set spare_vt _ASAP7_75t_L

# Grid pitch, and the pitch over the south band where register-level changes
# land: the register bank, the ring node and the indication units
set spare_pitch      20.0
set spare_band_pitch 10.0
set spare_band_units {u_core_regs.* u_ring.* g_indication*}

# Largest distance from any point of the rows to the nearest module centre.
# The grid alone gives 14.1 um; the sites that a module finds near a macro
# or a tap may stand a little off, and a gap is filled by a module of its own.
set spare_reach 15.0

# Farthest that a module may stand from its grid point. A point over a macro
# gets none, and a module that the channel needs is added as a gap.
set spare_shift 5.0

proc spare_rect_overlaps {llx urx lly ury rects} {
  foreach rect $rects {
    lassign $rect rllx rlly rurx rury
    if {$llx < $rurx && $urx > $rllx && $lly < $rury && $ury > $rlly} {
      return 1
    }
  }
  return 0
}

# Percentile box of the registers of the band's units
proc spare_band {block} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    foreach pattern $::spare_band_units {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
        break
      }
    }
  }
  if {[llength $xs] < 100} {
    error "spares: only [llength $xs] registers of the south band's units"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set n [llength $xs]
  set lo [expr {int(0.05 * ($n - 1))}]
  set hi [expr {int(0.95 * ($n - 1))}]
  return [list [lindex $xs $lo] [lindex $ys $lo] [lindex $xs $hi] [lindex $ys $hi]]
}

# A legal row span of the given width nearest to (x, y), clear of fixed
# cells and of modules placed before, within spare_shift of it. Returns
# {row x_dbu} or {}.
proc spare_find_span {block x y width blocked} {
  set site   [dbu 0.054]
  set width  [dbu $width]
  set best   {}
  set best_d [dbu $::spare_shift]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set dy [expr {abs($cy - [dbu $y])}]
    if {$dy >= $best_d} {
      continue
    }
    set row_blocked {}
    foreach rect $blocked {
      if {[lindex $rect 1] < [$box yMax] && [lindex $rect 3] > [$box yMin]} {
        lappend row_blocked $rect
      }
    }
    set origin [$box xMin]
    set start [expr {[dbu $x] - $width / 2}]
    set start [expr {$origin + $site * round(double($start - $origin) / $site)}]
    for {set step 0} {$step < 400} {incr step} {
      set shift [expr {$site * (($step + 1) / 2) * ($step % 2 ? 1 : -1)}]
      set llx [expr {$start + $shift}]
      set urx [expr {$llx + $width}]
      set d [expr {hypot($dy, abs($shift))}]
      if {$d >= $best_d} {
        break
      }
      if {$llx < [$box xMin] || $urx > [$box xMax]} {
        continue
      }
      if {[spare_rect_overlaps $llx $urx [$box yMin] [$box yMax] $row_blocked]} {
        continue
      }
      set best [list $row $llx]
      set best_d $d
      break
    }
  }
  return $best
}

# The domain whose registers fill the module's surroundings, and an
# ungated net of its clock near the module
proc spare_ungated {net} {
  set driver [driver_iterm $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [spare_ungated [[[$driver getInst] findITerm CLK] getNet]]
  }
  return $net
}

proc spare_clock {flops x y} {
  set near {}
  foreach flop $flops {
    lassign $flop fx fy domain net
    lappend near [list [expr {hypot($fx - $x, $fy - $y)}] $domain $net]
  }
  set near [lrange [lsort -real -index 0 $near] 0 15]
  foreach entry $near {
    set domain [lindex $entry 1]
    if {![info exists votes($domain)]} {
      set votes($domain) 0
    }
    incr votes($domain)
  }
  set winner ""
  set most 0
  foreach entry $near {
    set domain [lindex $entry 1]
    if {$votes($domain) > $most} {
      set most $votes($domain)
      set winner $domain
    }
  }
  foreach entry $near {
    if {[lindex $entry 1] eq $winner} {
      return [list $winner [lindex $entry 2]]
    }
  }
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # Masters and the width of each run
  set run 0
  set widths {0.0 0.0}
  foreach {cell role} $::spare_module {
    if {$cell eq "-"} {
      incr run
      continue
    }
    set master [$db findMaster ${cell}$::spare_vt]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}$::spare_vt"
    }
    set masters($role) $master
    lset widths $run [expr {[lindex $widths $run] + [microns [$master getWidth]]}]
  }

  # Fixed cells block their sites
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Registers with their domain and ungated clock net
  set flops {}
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list [microns $x] [microns $y] $domain [spare_ungated [[$inst findITerm CLK] getNet]]]
  }

  # Grid points. The columns stand at the pitch and one runs along the
  # middle of the west macro block's channel. The rows divide the core's
  # height evenly into the number of steps nearest the pitch. The fine grid
  # halves both steps over the band, and holds the coarse grid's points.
  set core [$block getCoreArea]
  set llx [microns [$core xMin]]
  set lly [microns [$core yMin]]
  set urx [microns [$core xMax]]
  set ury [microns [$core yMax]]
  lassign [spare_band $block] band_llx band_lly band_urx band_ury
  set band_lly $lly
  puts [format "Spares: south band x %.1f to %.1f um, y %.1f to %.1f um" $band_llx $band_urx $band_lly $band_ury]
  set step_x [expr {$::spare_pitch / 2.0}]
  set ox [lindex [spare_grid_origin $block] 0]
  set ox [expr {$ox - 2.0 * $step_x * floor(($ox - $llx) / (2.0 * $step_x))}]
  set rows [expr {max(1, round(($ury - $lly) / $::spare_pitch))}]
  set step_y [expr {($ury - $lly) / $rows / 2.0}]
  set oy [expr {$lly + $step_y}]
  set points {}
  for {set j 0} {$oy + $j * $step_y < $ury} {incr j} {
    for {set i 0} {$ox + $i * $step_x < $urx} {incr i} {
      set x [expr {$ox + $i * $step_x}]
      set y [expr {$oy + $j * $step_y}]
      set coarse [expr {$i % 2 == 0 && $j % 2 == 0}]
      set in_band [expr {$x >= $band_llx && $x <= $band_urx && $y >= $band_lly && $y <= $band_ury}]
      if {$coarse || $in_band} {
        lappend points [list $x $y]
      }
    }
  }

  # Place a module at each point that has rows near it, then fill the gaps
  set modules {}
  foreach point $points {
    lassign $point x y
    set module [spare_place $block $x $y $widths blocked]
    if {$module ne {}} {
      lappend modules $module
    }
  }
  set filled 0
  while 1 {
    set worst [spare_worst_point $block $modules]
    lassign $worst distance x y
    if {$distance <= $::spare_reach} {
      break
    }
    set module [spare_place $block $x $y $widths blocked]
    if {$module eq {}} {
      error [format "spares: no room for a module near %.1f %.1f um" $x $y]
    }
    lappend modules $module
    incr filled
  }

  # Cells, ties and the flop's clock, enable and tied data
  set index 0
  set counts {}
  set report [open $::build/scan_stitch/spares.rpt w]
  foreach module [lsort -real -index 1 [lsort -real -index 0 $modules]] {
    lassign $module cx cy spans
    set prefix spare_$index
    set run 0
    lassign [lindex $spans $run] row x
    set y [[$row getBBox] yMin]
    set lo_net [odb::dbNet_create $block ${prefix}_tie]
    lassign [spare_clock $flops $cx $cy] domain clock_net
    foreach {cell role} $::spare_module {
      if {$cell eq "-"} {
        incr run
        lassign [lindex $spans $run] row x
        set y [[$row getBBox] yMin]
        continue
      }
      set inst [odb::dbInst_create $block $masters($role) ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      set x [expr {$x + [$masters($role) getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$role eq "lo" && [$iterm isOutputSignal]} {
          $iterm connect $lo_net
        } elseif {$role eq "flop"} {
          switch $pin {
            CLK { $iterm connect $clock_net }
            SE  { $iterm connect $scan_enable }
            SI  { $iterm connect $scan_enable }
            D   { $iterm connect $lo_net }
            QN  { $iterm connect [odb::dbNet_create $block ${prefix}_qn] }
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $lo_net
        }
      }
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
      dict incr counts $cell
    }
    $lo_net setDoNotTouch 1
    puts $report [format "%s %.2f %.2f %s" $prefix $cx $cy $domain]
    incr index
  }
  close $report
  set summary {}
  dict for {cell count} $counts {
    lappend summary "$count $cell"
  }
  puts [format "Spares: %d modules (%d to fill gaps), %s" $index $filled [join $summary ", "]]
}

# The middle of the west macro block's channel, and of the passage between
# its rows
proc spare_grid_origin {block} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_buffer1.* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {[llength $xs] != 8} {
    error "spares: expected four macros in group 1's block"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [microns [expr {([lindex $xs 3] + [lindex $xs 4]) / 2}]] \
               [microns [expr {([lindex $ys 3] + [lindex $ys 4]) / 2}]]]
}

# Finds both runs of a module near (x, y), blocks their sites and returns
# the module's centre and its runs, or {} where there is no room
proc spare_place {block x y widths blocked_var} {
  upvar $blocked_var blocked
  set spans {}
  set added {}
  set sx 0.0
  set sy 0.0
  foreach width $widths {
    set span [spare_find_span $block $x $y $width $blocked]
    if {$span eq {}} {
      set blocked [lrange $blocked 0 end-[llength $added]]
      return {}
    }
    lassign $span row start
    set box [$row getBBox]
    set end [expr {$start + [dbu $width]}]
    set rect [list $start [$box yMin] $end [$box yMax]]
    lappend blocked $rect
    lappend added $rect
    lappend spans $span
    set sx [expr {$sx + [microns [expr {($start + $end) / 2}]]}]
    set sy [expr {$sy + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set count [llength $widths]
  return [list [expr {$sx / $count}] [expr {$sy / $count}] $spans]
}

# The point of the rows farthest from every module, sampled every micron
# along each row
proc spare_worst_point {block modules} {
  set worst {0 0 0}
  set step [dbu 1.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set xd [$box xMin]} {$xd <= [$box xMax]} {incr xd $step} {
      set x [microns $xd]
      set nearest 1e30
      foreach module $modules {
        set d [expr {hypot([lindex $module 0] - $x, [lindex $module 1] - $y)}]
        if {$d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}
