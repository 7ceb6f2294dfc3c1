# -----------------------------------------------------------------------------
# count_m7_tracks.tcl : free M7 tracks over a block abstract
# -----------------------------------------------------------------------------
# Usage: tclsh scripts/count_m7_tracks.tcl BLOCK.lef FINAL.def TECH.lef REQUIRED
# A track is free when its wire, of the M7 width of the technology, touches
# no M7 shape of the abstract anywhere along the die. Shared edges count as
# touching.

if {[llength $argv] != 4} {
  puts "usage: count_m7_tracks.tcl BLOCK.lef FINAL.def TECH.lef REQUIRED"
  exit 2
}
lassign $argv block_lef final_def tech_lef required

proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

proc open_file {path} {
  if {![file isfile $path] || [catch {open $path} channel]} {
    error "$path cannot be read"
  }
  return $channel
}

proc is_number {value} {
  return [string is double -strict $value]
}

# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------
# Property strings and comments are dropped before the layer is split into
# statements, since their text holds WIDTH keywords of other rules.
proc read_m7_rule {path} {
  set channel [open_file $path]
  set body ""
  set inside 0
  while {[gets $channel line] >= 0} {
    set fields [words $line]
    if {$fields eq {LAYER M7}} {
      set inside 1
    } elseif {$inside && $fields eq {END M7}} {
      set inside 2
      break
    } elseif {$inside} {
      append body $line \n
    }
  }
  close $channel
  if {$inside != 2} {
    error "$path has no complete LAYER M7"
  }

  set body [regsub -all {"[^"]*"} $body ""]
  set body [regsub -all -line {#.*$} $body ""]
  set widths {}
  set directions {}
  foreach statement [split $body ";"] {
    set fields [words $statement]
    switch -- [lindex $fields 0] {
      WIDTH     { lappend widths [lrange $fields 1 end] }
      DIRECTION { lappend directions [lrange $fields 1 end] }
    }
  }
  set widths [lsort -unique $widths]
  set directions [lsort -unique $directions]
  if {[llength $widths] != 1 || ![is_number [lindex $widths 0]] || [lindex $widths 0] <= 0} {
    error "$path: M7 width cannot be read from '[join $widths {, }]'"
  }
  if {$directions ne {VERTICAL}} {
    error "$path: M7 direction is '[join $directions {, }]', not VERTICAL"
  }
  return [lindex $widths 0]
}

# -----------------------------------------------------------------------------
# Layout grid
# -----------------------------------------------------------------------------
# Only the header is read, up to the components.
proc read_def_grid {path} {
  set channel [open_file $path]
  set units ""
  set die ""
  set grids {}
  while {[gets $channel line] >= 0} {
    set line [string trim [regsub -all {\s+} $line " "]]
    set keyword [lindex [words $line] 0]
    if {$keyword eq "COMPONENTS"} {
      break
    }
    switch -- $keyword {
      UNITS {
        if {![regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> units]} {
          close $channel
          error "$path: cannot parse '$line'"
        }
      }
      DIEAREA {
        if {![regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> x_low y_low x_high y_high]} {
          close $channel
          error "$path: cannot parse '$line'"
        }
        set die [list $x_low $y_low $x_high $y_high]
      }
      TRACKS {
        if {![regexp {^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([^;]+) ;$} \
                $line -> axis start count step layers]} {
          close $channel
          error "$path: cannot parse '$line'"
        }
        if {$axis eq "X" && "M7" in [words $layers]} {
          lappend grids [list $start $count $step]
        }
      }
    }
  }
  close $channel
  if {$units eq "" || $units == 0} {
    error "$path has no UNITS DISTANCE MICRONS"
  }
  if {$die eq ""} {
    error "$path has no DIEAREA"
  }
  if {$grids eq {}} {
    error "$path has no TRACKS X line for M7"
  }
  return [dict create units $units die $die grids $grids]
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every statement inside a PORT or OBS must be a plain LAYER or RECT, so
# that no shape on M7 can pass unread.
proc read_block {path} {
  set channel [open_file $path]
  set lines [split [read $channel] \n]
  close $channel

  set macros 0
  set size ""
  set section ""
  set geometry 0
  set layer ""
  set obstruction_layers 0
  set obstructions {}
  set pin_shapes {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub -all {\s+} $line " "]]
    set fields [words $line]
    if {$fields eq {} || [string index $line 0] eq "#"} {
      continue
    }
    if {$geometry} {
      if {$line eq "END"} {
        set geometry 0
        set section [expr {$section eq "obs" ? "macro" : $section}]
      } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
        if {$section eq "obs" && $layer eq "M7"} {
          incr obstruction_layers
        }
      } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x_low y_low x_high y_high]
                && [is_number $x_low] && [is_number $y_low] && [is_number $x_high] && [is_number $y_high]} {
        if {$layer eq ""} {
          error "$path:$number: RECT before any LAYER"
        }
        if {$layer eq "M7"} {
          if {$section eq "obs"} {
            lappend obstructions [list $x_low $x_high]
          } else {
            lappend pin_shapes [list $x_low $x_high]
          }
        }
      } elseif {!($section eq "pin" && [regexp {^CLASS \S+ ;$} $line])} {
        error "$path:$number: cannot parse '$line'"
      }
      continue
    }
    switch -- [lindex $fields 0] {
      MACRO {
        incr macros
        set section macro
      }
      SIZE {
        if {![regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height] || ![is_number $width] || ![is_number $height]} {
          error "$path:$number: cannot parse '$line'"
        }
        set size [list $width $height]
      }
      ORIGIN {
        if {![regexp {^ORIGIN (\S+) (\S+) ;$} $line -> x y] || ![is_number $x] || ![is_number $y] || $x != 0 || $y != 0} {
          error "$path:$number: only ORIGIN 0 0 is read, not '$line'"
        }
      }
      PIN {
        set section pin
      }
      PORT {
        set geometry 1
        set layer ""
      }
      OBS {
        set section obs
        set geometry 1
        set layer ""
      }
    }
  }
  if {$macros != 1} {
    error "$path holds $macros macros, expected one"
  }
  if {$size eq ""} {
    error "$path has no SIZE"
  }
  if {$obstruction_layers == 0 || $obstructions eq {}} {
    error "$path has no M7 obstruction"
  }
  return [dict create size $size obstructions $obstructions pin_shapes $pin_shapes]
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
if {[catch {
  if {![string is integer -strict $required] || $required < 0} {
    error "required count '$required' is not a whole number"
  }
  set width [read_m7_rule $tech_lef]
  set grid  [read_def_grid $final_def]
  set block [read_block $block_lef]
} message]} {
  puts "FAIL  m7_tracks  $message"
  exit 1
}

set units [dict get $grid units]
lassign [dict get $grid die] die_x_low die_y_low die_x_high die_y_high
lassign [dict get $block size] size_x size_y
if {$die_x_low != 0 || $die_y_low != 0 || $die_x_high != round($size_x * $units) || $die_y_high != round($size_y * $units)} {
  puts "FAIL  m7_tracks  the DEF's die ([dict get $grid die]) is not the LEF's SIZE $size_x BY $size_y"
  exit 1
}

# Shapes are widened to whole database units, outwards.
set blocked {}
foreach shape [concat [dict get $block obstructions] [dict get $block pin_shapes]] {
  lassign $shape x_low x_high
  lappend blocked [list [expr {floor($x_low * $units + 1e-6)}] [expr {ceil($x_high * $units - 1e-6)}]]
}
set half [expr {$width * $units / 2.0}]

set positions {}
foreach track [dict get $grid grids] {
  lassign $track start count step
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$start + $index * $step}]
  }
}
set positions [lsort -integer -unique $positions]

set over_die 0
set free 0
set runs {}
set run {}
foreach x $positions {
  if {$x - $half < $die_x_low || $x + $half > $die_x_high} {
    continue
  }
  incr over_die
  set open 1
  foreach interval $blocked {
    lassign $interval low high
    if {$x - $half <= $high && $x + $half >= $low} {
      set open 0
      break
    }
  }
  if {$open} {
    incr free
    lappend run $x
  } elseif {$run ne {}} {
    lappend runs $run
    set run {}
  }
}
if {$run ne {}} {
  lappend runs $run
}

set steps [lsort -unique [lmap track [dict get $grid grids] {lindex $track 2}]]
puts [format "M7 grid    %d tracks over the die, pitch %s um, wire %s um" \
  $over_die [join [lmap step $steps {expr {double($step) / $units}}] ", "] $width]
puts [format "M7 shapes  %d obstructions, %d pin shapes" \
  [llength [dict get $block obstructions]] [llength [dict get $block pin_shapes]]]
foreach run $runs {
  puts [format "free       %8.3f to %8.3f um  %4d tracks" \
    [expr {double([lindex $run 0]) / $units}] [expr {double([lindex $run end]) / $units}] [llength $run]]
}

set pass [expr {$free >= $required}]
puts [format "%s  m7_tracks  %d free M7 tracks of %d, %d required" \
  [expr {$pass ? "PASS" : "FAIL"}] $free $over_die $required]
exit [expr {$pass ? 0 : 1}]
