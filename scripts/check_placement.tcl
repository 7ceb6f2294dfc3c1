# -----------------------------------------------------------------------------
# check_placement.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
source flow/clock_domains.tcl

foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc verdict {name pass text} {
  if {$pass} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr ::failures
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

set macro_master fakeregfile_128x64
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every name in the mode's constraints must match, and no endpoint may be
# left unconstrained. Each pattern of a lookup is tried alone, so one wrong
# name in a list is counted too. One session reads one mode, so make runs
# this script once for each SDC.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command unchecked_$command
  proc $command {args} [string map [list @ $command] {
    set result [unchecked_@ {*}$args]
    if {"-quiet" in $args} {
      return $result
    }
    set options  [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {[string match -* $patterns] || [lindex $options end] in {-of_objects -filter}} {
      if {$result eq ""} {
        lappend ::unmatched "@ $args"
      }
      return $result
    }
    foreach pattern $patterns {
      if {[unchecked_@ {*}$options -quiet $pattern] eq ""} {
        lappend ::unmatched "@ $pattern"
      }
    }
    return $result
  }]
}

set sdc [file tail $::env(CHECK_SDC)]
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  lappend unmatched "read_sdc stopped: $message"
}
verdict "names $sdc" [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] == 0 ? "every name matches" : "[llength $unmatched] lookups match nothing, such as [lindex $unmatched 0]"}]

# An endpoint that a set_max_delay bounds counts as constrained, although
# check_setup lists it. SI pins are scan data and belong to the shift mode.
# In shift mode OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1, so every gated register reads as unclocked there. The
# shift constraints are therefore held to their names alone, and sign-off
# times that mode.
if {$::env(CHECK_LAYOUT)} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [sta::redirect_string_end]
  set open_endpoints {}
  foreach line [split $text "\n"] {
    set endpoint [string trim $line]
    if {$endpoint eq "" || [string match Warning* $endpoint] || [string match */SI $endpoint]} {
      continue
    }
    if {[string first / $endpoint] >= 0} {
      set object [unchecked_get_pins $endpoint]
    } else {
      set object [unchecked_get_ports $endpoint]
    }
    sta::redirect_string_begin
    report_checks -to $object -path_delay max -format end
    set path [sta::redirect_string_end]
    if {![regexp {\((MET|VIOLATED)\)} $path]} {
      lappend open_endpoints $endpoint
    }
  }
  verdict "endpoints $sdc" [expr {[llength $open_endpoints] == 0}] \
    [expr {[llength $open_endpoints] == 0 ? "no unconstrained endpoint" : "[llength $open_endpoints] unconstrained endpoints, such as [lrange $open_endpoints 0 2]"}]
}

proc finish {} {
  if {$::failures > 0} {
    puts "PLACEMENT CHECK FAILED: $::failures items"
    exit 1
  }
  puts "PLACEMENT CHECK PASSED"
  exit 0
}

if {!$::env(CHECK_LAYOUT)} {
  finish
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The starting utilization is that of the floorplan: the synthesized cells
# and the macros over the core, taps left out.
set cell_area 0.0
set floorplan [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $floorplan line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $floorplan

# Spare cells, which enter after global placement, count in as well.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
# The release's outline was sized to 52 +- 2 %. A derivative with a slot of
# its own (option core) states its figure with the spares in (option
# utilization), and is held to it within one point, so that a netlist that
# grows or shrinks fails.
set core_option ""
set utilization_target 52.0
set utilization_band 2.0
if {[info exists ::env(FLOW_OPTIONS)]} {
  foreach item $::env(FLOW_OPTIONS) {
    regexp {^core=(.*)$} $item -> core_option
    if {[regexp {^utilization=(.*)$} $item -> utilization_target]} {
      set utilization_band 1.0
    }
  }
}
if {$core_option ne "" && $utilization_band != 1.0} {
  error "option core=$core_option needs the derivative's stated utilization (option utilization)"
}
set utilization [expr {100.0 * ($cell_area + $spare_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
  [format "%.1f %% at the floorplan%s, target %.1f +- %.0f" $utilization \
     [expr {$spare_area > 0 ? [format " with %.1f um2 of spare cells" $spare_area] : ""}] \
     $utilization_target $utilization_band]

set aspect [expr {$die_width / $die_height}]
verdict aspect_ratio [expr {abs($aspect - 1.6) <= 0.016}] \
  [format "%.3f (%.2f x %.2f um), target 1.6 wider than tall" $aspect $die_width $die_height]

# The outline was frozen with the RTL and holds for every later netlist.
# A derivative's slot is its core (option core) with the release's margin
# of eight rows on each side.
set frozen_die {176.742 110.43}
if {$core_option ne ""} {
  if {![regexp {^([0-9.]+)x([0-9.]+)$} $core_option -> slot_width slot_height]} {
    error "option core=$core_option is not WIDTHxHEIGHT"
  }
  set frozen_die [list [expr {$slot_width + 2 * 2.16}] [expr {$slot_height + 2 * 2.16}]]
  verdict core [expr {abs($core_width - $slot_width) < 0.001 && abs($core_height - $slot_height) < 0.001}] \
    [format "core %.3f x %.3f um, slot %.3f x %.3f um" $core_width $core_height $slot_width $slot_height]
}
verdict outline [expr {abs($die_width - [lindex $frozen_die 0]) < 0.001 && abs($die_height - [lindex $frozen_die 1]) < 0.001}] \
  [format "die %.3f x %.3f um (%.1f um2), frozen at %.3f x %.3f um" $die_width $die_height \
     [expr {$die_width * $die_height}] {*}$frozen_die]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each group is two columns of two, the west column mirrored so that both
# pin edges face the channel. Group 1 lies at the west core edge and group 2
# at the east one, each at most 5 um in, which leaves room for the M7 pair
# beside the band and the band's spare width.
set edge_reach 5.0
set macro_ok 1

# The rows of a block abut, or stand apart by the passage that the flow
# was given (option row_gap, rounded to the 2.16 um macro grid).
set row_gap 0.0
if {[info exists ::env(FLOW_OPTIONS)]} {
  foreach item $::env(FLOW_OPTIONS) {
    regexp {^row_gap=(.*)$} $item -> row_gap
  }
}
set row_pitch [expr {33.6 + 2.16 * round($row_gap / 2.16)}]
set notes {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach group {u_buffer1 u_buffer2} {
  set members {}
  foreach inst $macros {
    if {[string match "$group.*" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != 4} {
    set macro_ok 0
    lappend notes "$group has [llength $members] macros"
    continue
  }

  set xs {}
  set ys {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set macro_ok 0
      lappend notes "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      set macro_ok 0
      lappend notes "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      set macro_ok 0
      lappend notes "[$inst getName] lies outside the core"
    }
  }
  set columns [lsort -integer -unique $xs]
  set rows    [lsort -integer -unique $ys]
  if {[llength $columns] != 2 || [llength $rows] != 2} {
    set macro_ok 0
    lappend notes "$group is not two columns of two"
    continue
  }
  lassign $columns west_x east_x

  foreach inst $members {
    set box [$inst getBBox]
    set column [expr {[$box xMin] == $west_x ? "west" : "east"}]
    set orient [$inst getOrient]
    if {($column eq "west" && $orient ne "MY") || ($column eq "east" && $orient ne "R0")} {
      set macro_ok 0
      lappend notes "[$inst getName] in the $column column is $orient"
    }
    set pin [[$inst findITerm wclk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set facing [expr {$column eq "west" ? [$box xMax] - $pin_x : $pin_x - [$box xMin]}]
    if {$facing > [expr {$units / 2}]} {
      set macro_ok 0
      lappend notes "[$inst getName] has its pins away from the channel"
    }
  }

  set rows_gap [microns [expr {[lindex $rows 1] - [lindex $rows 0]}]]
  set channel  [expr {[microns [expr {$east_x - $west_x}]] - [microns [[[lindex $members 0] getMaster] getWidth]]}]
  if {abs($rows_gap - $row_pitch) > 0.01} {
    set macro_ok 0
    lappend notes "$group rows are [format %.2f $rows_gap] um apart, not [format %.2f $row_pitch]"
  }
  if {$channel < 9.0 || $channel > 11.0} {
    set macro_ok 0
    lappend notes "$group channel is [format %.2f $channel] um"
  }
  set block_llx [microns $west_x]
  set block_urx [expr {[microns $east_x] + [microns [[[lindex $members 0] getMaster] getWidth]]}]
  set group_box($group) [list $block_llx $block_urx]
  if {$group eq "u_buffer1" && $block_llx - [microns [$core xMin]] > $edge_reach} {
    set macro_ok 0
    lappend notes "group 1 is not at the west core edge"
  }
  if {$group eq "u_buffer2" && [microns [$core xMax]] - $block_urx > $edge_reach} {
    set macro_ok 0
    lappend notes "group 2 is not at the east core edge"
  }
}

foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set macro_ok 0
      lappend notes "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros $macro_ok [expr {$macro_ok ? "8 macros, two blocks of 2 x 2 at the west and east edges" : [join $notes "; "]}]

# -----------------------------------------------------------------------------
# Group bounds
# -----------------------------------------------------------------------------
# Each group's ingest and pilot buffer registers stand at its own macro
# block: between the core edge and the block's inner edge, and at most
# 4.86 um (18 rows) above or below the block. The run descriptors are read
# by the estimator and are placed freely.
set bound_reach 4.86
set bound_ok 1
set bound_notes {}
foreach group {u_buffer1 u_buffer2} ingest {u_ingest1 u_ingest2} {
  set members {}
  foreach inst $macros {
    if {[string match "$group.*" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    set bound_ok 0
    lappend bound_notes "$group has no macros"
    continue
  }
  set llx [$core xMax]
  set urx [$core xMin]
  set lly [$core yMax]
  set ury [$core yMin]
  foreach inst $members {
    set box [$inst getBBox]
    set llx [expr {min($llx, [$box xMin])}]
    set urx [expr {max($urx, [$box xMax])}]
    set lly [expr {min($lly, [$box yMin])}]
    set ury [expr {max($ury, [$box yMax])}]
  }
  if {$group eq "u_buffer1"} {
    set llx [$core xMin]
  } else {
    set urx [$core xMax]
  }
  set reach [expr {round($bound_reach * $units)}]
  set lly [expr {$lly - $reach}]
  set ury [expr {$ury + $reach}]

  set count 0
  set outside 0
  set worst 0.0
  set example ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([string match "$group.*" $name] || [string match "$ingest.*" $name]) || [[$inst getMaster] isBlock]
        || [string match "$ingest.g_descriptor*" $name]} {
      continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set dx [expr {max($llx - [$box xMin], [$box xMax] - $urx, 0)}]
    set dy [expr {max($lly - [$box yMin], [$box yMax] - $ury, 0)}]
    if {$dx > 0 || $dy > 0} {
      incr outside
      if {[microns [expr {$dx + $dy}]] > $worst} {
        set worst [microns [expr {$dx + $dy}]]
        set example $name
      }
    }
  }
  if {$count == 0} {
    set bound_ok 0
    lappend bound_notes "$group and $ingest have no registers"
  } elseif {$outside > 0} {
    set bound_ok 0
    lappend bound_notes [format "%d of %d registers of %s and %s outside, up to %.1f um (%s)" \
                           $outside $count $group $ingest $worst $example]
  } else {
    lappend bound_notes [format "%d registers of %s and %s inside" $count $group $ingest]
  }
}
verdict group_bounds $bound_ok [join $bound_notes "; "]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# No row may come within 2 um of a macro. Cells are held to the same ring
# once they are legalized, because global placement may still overlap it.
set halo [expr {round(2.0 * $units)}]

proc gap {first second} {
  set dx [expr {max([$first xMin] - [$second xMax], [$second xMin] - [$first xMax])}]
  set dy [expr {max([$first yMin] - [$second yMax], [$second yMin] - [$first yMax])}]
  return [list $dx $dy]
}

set intruders 0
set example ""
foreach row [$block getRows] {
  foreach macro $macros {
    lassign [gap [$row getBBox] [$macro getBBox]] dx dy
    if {$dx < $halo && $dy < $halo} {
      incr intruders
      set example "row [$row getName]"
    }
  }
}
if {$::env(CHECK_LEGAL)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach macro $macros {
      lassign [gap [$inst getBBox] [$macro getBBox]] dx dy
      if {$dx < $halo && $dy < $halo} {
        incr intruders
        set example [$inst getName]
      }
    }
  }
}
set scope [expr {$::env(CHECK_LEGAL) ? "row or cell" : "row"}]
verdict keep_outs [expr {$intruders == 0}] \
  [expr {$intruders == 0 ? "no $scope within 2 um of a macro" : "$intruders within 2 um of a macro, such as $example"}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# FR1 west, FR2 east, indications, ring, scan, core and ring clocks and
# resets south, nothing north.
set pin_edges {
  fe1_*       west
  fe2_*       east
  ind1_*      south
  ind2_*      south
  ring_*      south
  scan_*      south
  test_mode   south
  core_*      south
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set edge ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set edge $side
    }
  }
  if {$wanted eq "" || $edge ne $wanted} {
    lappend misplaced "$name ($edge)"
  }
}
verdict pin_edges [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] == 0 ? "every port on its edge, none north" : "[llength $misplaced] ports off their edge: [lrange $misplaced 0 4]"}]

# The ports stand along each edge in the order of the pin order file, south
# to north on the west and east edges and west to east on the south edge,
# so a derivative's abstract keeps release 1.0's order on its own outline.
set cfg_order {}
set cfg [open flow/pin_order.cfg]
while {[gets $cfg line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set side [lindex $line 0]
  foreach pattern [lrange $line 1 end] {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    foreach port [lsort -dictionary $matched] {
      dict lappend cfg_order $side $port
    }
  }
}
close $cfg
set order_ok [expr {[dict size $cfg_order] > 0}]
set order_notes {}
dict for {side ports} $cfg_order {
  set placed {}
  foreach port $ports {
    set box [[$block findBTerm $port] getBBox]
    set along [expr {$side eq "south" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    lappend placed [list $port $along]
  }
  set placed [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
  if {$placed ne $ports} {
    set order_ok 0
    lappend order_notes "$side edge out of order"
  }
  lappend order_notes "[llength $ports] $side"
}
verdict pin_order $order_ok "ports in the pin order file's order: [join $order_notes {, }]"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Two M7 bands, each a sixth of the core width, each holding a macro block.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box getDY]]]
  }
}
set bands_ok [expr {[llength $bands] == 2}]
foreach group {u_buffer1 u_buffer2} {
  if {![info exists group_box($group)]} {
    set bands_ok 0
    continue
  }
  lassign $group_box($group) block_llx block_urx
  set covered 0
  foreach band $bands {
    lassign $band llx urx height
    if {$llx <= $block_llx && $block_urx <= $urx &&
        abs(($urx - $llx) - $core_width / 6.0) <= 0.01 * $core_width / 6.0 &&
        $height >= $core_height} {
      set covered 1
    }
  }
  set bands_ok [expr {$bands_ok && $covered}]
}
verdict m7_bands $bands_ok "[llength $bands] M7 blockages: [lmap band $bands {format {%.1f-%.1f um} [lindex $band 0] [lindex $band 1]}]"

set supply_layers {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } else {
        lappend signal_layers $layer
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set signal_layers [lsort -unique $signal_layers]
verdict supply_pins [expr {$supply_layers eq "M9"}] "supply pins on [join $supply_layers {, }]"

set signal_ok 1
foreach layer $signal_layers {
  if {![regexp {^M[1-7]$} $layer]} {
    set signal_ok 0
  }
}
set band_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {![regexp {^M[1-7]$} $layer]} {
        set signal_ok 0
      }
      if {$layer eq "M7"} {
        foreach band $bands {
          if {[microns [$shape xMax]] > [lindex $band 0] && [microns [$shape xMin]] < [lindex $band 1]} {
            incr band_wires
          }
        }
      }
    }
  }
}
verdict signal_layers [expr {$signal_ok && $band_wires == 0}] \
  "signal pins on [join $signal_layers {, }], $band_wires M7 wires in the bands"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    lappend unconnected "$net_name has no grid or pin"
  }
}
verdict supplies [expr {[llength $unconnected] == 0}] \
  [expr {[llength $unconnected] == 0 ? "every supply pin on VDD or VSS, both with a grid and pins" : "[llength $unconnected] open: [lrange $unconnected 0 4]"}]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain is traced from scan_in through the SI pins, across repair
# buffers and lockup latches, to scan_out.
# Repair also uses the clock inverters as data buffers.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc next_elements {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_lockup_latch $inst] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

set chain_ok 1
set notes {}
set lengths {}
set latch_count 0
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  set pending_latch ""
  set last_flop ""
  set steps 0
  while {1} {
    set found [next_elements $net]
    if {[llength $found] != 1} {
      set chain_ok 0
      lappend notes "chain $chain forks or stops after $length flops ([llength $found] next elements)"
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set chain_ok 0
        lappend notes "chain $chain ends at $object"
      }
      break
    }
    if {$kind eq "latch"} {
      set domain [clock_domain $object]
      if {$previous eq "" || $domain eq "" || $domain ne [clock_domain $previous]} {
        set chain_ok 0
        lappend notes "latch [$object getName] is not clocked in the domain of the flop before it"
      }
      set pending_latch $object
      incr latch_count
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {$previous ne ""} {
      set changed [expr {[clock_domain $previous] ne [clock_domain $object]}]
      if {$changed && $pending_latch eq ""} {
        set chain_ok 0
        lappend notes "chain $chain changes domain at [$object getName] without a lockup latch"
      }
      if {!$changed && $pending_latch ne ""} {
        set chain_ok 0
        lappend notes "chain $chain has a lockup latch inside one domain at [$object getName]"
      }
    }
    set pending_latch ""
    set previous $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {[incr steps] > $scan_flops} {
      set chain_ok 0
      lappend notes "chain $chain loops"
      break
    }
  }
  if {$previous ne "" && [crosses_domain $previous]} {
    set chain_ok 0
    lappend notes "chain $chain ends on the crossing register [$previous getName]"
  }
  lappend lengths $length
  incr stitched $length
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  set chain_ok 0
  lappend notes "chain lengths $shortest to $longest"
}
if {$stitched != $scan_flops} {
  set chain_ok 0
  lappend notes "$stitched of $scan_flops scan flops on the chains"
}
verdict scan_chains $chain_ok \
  [expr {$chain_ok ? "8 chains of $shortest to $longest flops, $latch_count lockup latches" : [join [lrange $notes 0 5] "; "]}]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# With the option spares, every module holds the specification's mix of LVT
# cells under its own names (none removed or resized), and every point of
# the rows lies within 15 um of a whole module's centre. A spare is free
# while no input leaves its module's tie net; the flop while its D does not.
set spares 0
if {[info exists ::env(FLOW_OPTIONS)]} {
  foreach item $::env(FLOW_OPTIONS) {
    regexp {^spares=(.*)$} $item -> spares
  }
}
if {$spares} {
  set spare_mix {
    lo TIELOx1 hi TIEHIx1 inv0 INVx1 inv1 INVx1 nand NAND2x1 nor NOR2x1
    aoi21 AOI21x1 oai21 OAI21x1 aoi22_0 AOI22x1 aoi22_1 AOI22x1 buf BUFx2
    delay0 HB2xp67 delay1 HB2xp67 flop SDFHx1
  }
  set spare_reach 15.0
  set spare_ok 1
  set notes {}
  array unset module_cells
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role]} {
      lappend module_cells($index) [list $role $inst]
    }
  }
  set whole {}
  set counts {}
  set used {}
  foreach index [lsort -integer [array names module_cells]] {
    set roles {}
    set sx 0.0
    set sy 0.0
    foreach entry $module_cells($index) {
      lassign $entry role inst
      if {![dict exists $spare_mix $role]} {
        set spare_ok 0
        lappend notes "spare_${index}_$role is no spare of the mix"
        continue
      }
      set expected [dict get $spare_mix $role]
      set master [[$inst getMaster] getName]
      if {$master ne "${expected}_ASAP7_75t_L"} {
        set spare_ok 0
        lappend notes "spare_${index}_$role is $master"
      }
      dict incr counts $expected
      lappend roles $role
      set box [$inst getBBox]
      set sx [expr {$sx + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sy [expr {$sy + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      set tie [$block findNet spare_${index}_tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $role ne "lo"} {
          set pin [[$iterm getMTerm] getName]
          if {$role eq "flop" && $pin ne "D"} {
            continue
          }
          if {$tie eq "NULL" || [$iterm getNet] ne $tie} {
            dict incr used $expected
            break
          }
        }
      }
    }
    set missing {}
    foreach {role cell} $spare_mix {
      if {[lsearch -exact $roles $role] < 0} {
        lappend missing $role
      }
    }
    if {$missing ne {}} {
      set spare_ok 0
      lappend notes "spare_$index lacks [join $missing {, }]"
      continue
    }
    set count [llength $module_cells($index)]
    lappend whole [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set summary {}
  dict for {cell count} $counts {
    set in_use [expr {[dict exists $used $cell] ? [dict get $used $cell] : 0}]
    lappend summary "$count $cell ($in_use used)"
  }
  if {[llength $whole] == 0} {
    set spare_ok 0
    lappend notes "no whole module"
  }
  verdict spare_cells $spare_ok \
    [expr {$spare_ok ? "[llength $whole] modules: [join $summary {, }]" : [join [lrange $notes 0 5] "; "]}]

  # Distance from every point of the rows, sampled each micron along each
  # row, to the nearest whole module
  set worst {0.0 0.0 0.0}
  set step [expr {int($units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set xd [$box xMin]} {$xd <= [$box xMax]} {incr xd $step} {
      set x [microns $xd]
      set nearest 1e30
      foreach centre $whole {
        set d [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  verdict spare_reach [expr {[lindex $worst 0] <= $spare_reach}] \
    [format "farthest row point %.1f um from a module (at %.1f, %.1f um), target %.1f um" {*}$worst $spare_reach]
}

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
if {$::env(CHECK_LEGAL)} {
  set legal [expr {![catch {check_placement} message]}]
  verdict legal_placement $legal [expr {$legal ? "check_placement clean" : $message}]
}

finish
