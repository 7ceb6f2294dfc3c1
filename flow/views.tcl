# -----------------------------------------------------------------------------
# views.tcl : abstract, pin list and constraints of the routed block
# -----------------------------------------------------------------------------
source flow/common.tcl
source flow/corners.tcl

# The capture SDC places its port budgets against scan_clk's mean arrival in
# its own scenes, so the mode is timed here whatever the layout's options.
set capture_scenes 1
load_scenes final
read_spef $build/final/$design.spef

set block [ord::get_db_block]
set die   [$block getDieArea]
set views $::env(VIEWS_DIR)
file mkdir $views

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The M7 bands over the macro blocks are obstructions in the database, which
# kept the block's own grid and routes out of them. They are taken out here,
# because the abstract must leave the bands open for the parent's buses.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [microns [$box xMin]] [microns [$box xMax]]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $bands] != 2} {
  error "expected two M7 bands in the database, found [llength $bands]"
}
set bands [lsort -real -index 0 $bands]

# The detailed abstract shows every shape of the block, bloated. None on M7
# may reach into a band.
file mkdir $views/logs
write_abstract_lef $views/logs/${design}_shapes.lef

set lef [open $views/logs/${design}_shapes.lef]
set layer  ""
set shapes {}
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$layer eq "M7"} {
        lappend shapes [lrange $words 1 4]
      }
    }
  }
}
close $lef

set blocked 0
foreach shape $shapes {
  lassign $shape x_low y_low x_high y_high
  foreach band $bands {
    lassign $band band_low band_high
    if {$x_high > $band_low && $x_low < $band_high} {
      puts "M7 shape $x_low $y_low $x_high $y_high lies in the band $band_low to $band_high"
      incr blocked
    }
  }
}
if {$blocked} {
  error "$blocked M7 shapes of the block lie in the bands"
}

# Spans along x, less the part from low to high
proc remove_span {spans low high} {
  set remaining {}
  foreach span $spans {
    lassign $span span_low span_high
    if {$span_high <= $low || $span_low >= $high} {
      lappend remaining $span
      continue
    }
    if {$span_low < $low} {
      lappend remaining [list $span_low $low]
    }
    if {$span_high > $high} {
      lappend remaining [list $high $span_high]
    }
  }
  return $remaining
}

# The margins between the die and core edges on the west and east are
# opened on M7 too. An M7 shape of the block that enters a margin stays
# blocked over its own width.
set core [$block getCoreArea]
set margins [list \
  [list west [microns [$die xMin]] [microns [$core xMin]]] \
  [list east [microns [$core xMax]] [microns [$die xMax]]]]
set margin_openings {}
foreach margin $margins {
  lassign $margin side margin_low margin_high
  if {$margin_high <= $margin_low} {
    error "the $side margin runs from $margin_low to $margin_high um"
  }
  set spans [list [list $margin_low $margin_high]]
  foreach shape $shapes {
    lassign $shape x_low y_low x_high y_high
    if {$x_high > $margin_low && $x_low < $margin_high} {
      puts "M7 shape $x_low $y_low $x_high $y_high enters the $side margin"
      set spans [remove_span $spans $x_low $x_high]
    }
  }
  if {$spans eq {}} {
    puts "M7 stays blocked over the whole $side margin"
  }
  foreach span $spans {
    lappend margin_openings [list $side {*}$span]
  }
}

set openings [lsort -real -index 0 [concat $bands [lmap opening $margin_openings {lrange $opening 1 2}]]]
for {set index 1} {$index < [llength $openings]} {incr index} {
  if {[lindex $openings $index 0] < [lindex $openings $index-1 1]} {
    error "the M7 openings overlap: [join [lmap opening $openings {format "%.3f to %.3f um" {*}$opening}] ", "]"
  }
}

# The detailed abstract covers each pin with its own wire, and OpenROAD's
# router then finds no access to the pins (DRT-0073). The hand-off abstract
# therefore blocks every layer in use over the whole die, and the bands and
# margins are cut out of the M7 blockage.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

set lef [open $views/$design.lef]
set lines [split [read -nonewline $lef] \n]
close $lef

set section  ""
set layer    ""
set cut      0
set blockage {}
set abstract [open $views/$design.lef w]
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS   { set section obs }
    PIN   { set section pin }
    LAYER { set layer [lindex $words 1] }
  }
  if {$section ne "obs" || $layer ne "M7" || [lindex $words 0] ne "RECT"} {
    puts $abstract $line
    continue
  }
  lassign [lrange $words 1 4] x_low y_low x_high y_high
  set spans [list [list $x_low $x_high]]
  foreach opening $openings {
    set remaining [remove_span $spans {*}$opening]
    if {$remaining ne $spans} {
      incr cut
    }
    set spans $remaining
  }
  foreach span $spans {
    lassign $span span_low span_high
    puts $abstract [format "     RECT  %.3f %.3f %.3f %.3f ;" $span_low $y_low $span_high $y_high]
    lappend blockage [list $span_low $y_low $span_high $y_high]
  }
}
close $abstract
if {$cut != [llength $openings]} {
  error "the M7 blockage of the abstract was cut $cut times, not once for each of [llength $openings] openings"
}

# Whatever is not opened must stay blocked over the full height of the die.
set spans {}
foreach box $blockage {
  lassign $box x_low y_low x_high y_high
  if {[dbu $y_low] > [$die yMin] || [dbu $y_high] < [$die yMax]} {
    error "the M7 blockage $x_low $y_low $x_high $y_high does not span the die's height"
  }
  lappend spans [list $x_low $x_high]
}
set edge [$die xMin]
foreach span [lsort -real -index 0 [concat $openings $spans]] {
  lassign $span low high
  if {[dbu $low] != $edge} {
    error "the M7 blockage and openings of the abstract leave a gap or an overlap at [microns $edge] um"
  }
  set edge [dbu $high]
}
if {$edge != [$die xMax]} {
  error "the M7 blockage and openings of the abstract end at [microns $edge] um, not at the east edge of the die"
}

puts [format "M7 bands open in the abstract: %s" \
  [join [lmap band $bands {format "%.3f to %.3f um" {*}$band}] ", "]]
puts [format "M7 margins open in the abstract: %s" \
  [expr {$margin_openings eq {} ? "none" : [join [lmap opening $margin_openings {format "%s %.3f to %.3f um" {*}$opening}] ", "]}]]

# -----------------------------------------------------------------------------
# Pin list
# -----------------------------------------------------------------------------
# Signal pins are listed by edge in the order of the pin order file, south to
# north on the west and east edges and west to east on the south edge. The
# supply pins are straps over the whole block, one line each.
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge    over
        set station $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge    west
        set station $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge    east
        set station $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge    south
        set station $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge    north
        set station $x
      } else {
        error "port [$bterm getName] has a pin away from the die edge"
      }
      lappend rows [list [lsearch {west east south north over} $edge] $station \
        [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}

set pins [open $views/${design}_pins.txt w]
puts $pins "# $design ports from the final database, die [format {%.3f x %.3f} \
  [microns [$die xMax]] [microns [$die yMax]]] um, pin centres in um"
puts $pins [format "# %-26s %-9s %-6s %-6s %10s %10s" port direction edge layer x y]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $pins [format "  %-26s %-9s %-6s %-6s %10.3f %10.3f" {*}[lrange $row 2 end]]
}
close $pins

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The modes are read again with the trees built, at all three corners and
# with the routed parasitics, so the port budgets stand against the routed
# clock arrivals.
reread_constraints

# A fixed layout masks the captures that fail hold. A second read_sdc in a
# mode adds to its constraints, so the exception file follows the capture
# SDC. The compact derivative has none.
if {$::env(CAPTURE_HOLDS) ne ""} {
  read_sdc -mode capture $::env(CAPTURE_HOLDS)
}

write_sdc -mode func    $views/${design}_func.sdc
write_sdc -mode shift   $views/${design}_shift.sdc
write_sdc -mode capture $views/${design}_capture.sdc
