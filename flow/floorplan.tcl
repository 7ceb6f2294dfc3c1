# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, rows, pins and M7 bands
# -----------------------------------------------------------------------------
source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_libraries
read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline was frozen with the RTL: a 1.6:1 die at 52% starting
# utilization of that netlist, with a margin of eight rows. It stays fixed
# whatever netlist is read, so that a later change cannot move the die.
# A derivative with a slot of its own gives its core as the option core
# (width x height in um), which must lie on the site and row grid; the
# margin stays.
set margin      2.16
set core_width  172.422
set core_height 106.11
set site_width  0.054
set row_height  0.27
set core_option [flow_option core ""]
if {$core_option ne ""} {
  if {![regexp {^([0-9.]+)x([0-9.]+)$} $core_option -> core_width core_height]} {
    error "option core=$core_option is not WIDTHxHEIGHT"
  }
  foreach {size pitch what} [list $core_width $site_width sites $core_height $row_height rows] {
    set count [expr {round($size / $pitch)}]
    if {abs($count * $pitch - $size) > 1e-6} {
      error "option core=$core_option is not a whole number of $what"
    }
  }
}
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Floorplan: core %.3f x %.2f um (%d sites, %d rows), die %.3f x %.2f um (%.1f um2), starting utilization %.1f %% (%.1f um2 of cells and macros)" \
        $core_width $core_height [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] \
        $die_width $die_height [expr {$die_width * $die_height}] [expr {100.0 * $cell_area / ($core_width * $core_height)}] $cell_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each group's four banks stand as two columns of two. The pins lie on the
# west edge of the macro, so the west column is mirrored and both pin edges
# face the channel between the columns. Group 1's block lies at the west
# core edge and group 2's at the east one, each inside its M7 band and flush
# with the band's inner edge.
# A y on the 2.16 um grid puts the macro pins on M4 tracks and the macro on
# a row boundary.
set macro_master fakeregfile_128x64
set macro        [[ord::get_db] findMaster $macro_master]
set macro_width  [microns [$macro getWidth]]
set macro_height [microns [$macro getHeight]]
set channel      10.0
set macro_grid   2.16

# The 1.1 GHz grade parts the two rows of each block by a passage, so that
# the read data leaves the channel between the rows instead of crossing the
# inner column on M6, the only horizontal layer over a macro. The passage
# is a whole number of grid steps.
set row_gap [expr {$macro_grid * round([flow_option row_gap 0.0] / $macro_grid)}]
set block_height [expr {2 * $macro_height + $row_gap}]

if {$core_height < $block_height + 8.0} {
  error "core height $core_height um leaves no rows above and below the macro blocks"
}

# The bands stand back from the core edges by one pair of M7 power straps
# and its spacing, so that straps flank both sides of each band and every
# macro column is fed from the nearer side.
set band_width [expr {$core_width / 6.0}]
set band_inset 2.1
set band_llx(u_buffer1) [expr {$core_llx + $band_inset}]
set band_llx(u_buffer2) [expr {$core_urx - $band_inset - $band_width}]

set block_width [expr {2 * $macro_width + $channel}]
set block_y [expr {$macro_grid * round(($core_lly + ($core_height - $block_height) / 2) / $macro_grid)}]
set block_x(u_buffer1) [expr {$site_width * floor(($band_llx(u_buffer1) + $band_width - $block_width) / $site_width)}]
set block_x(u_buffer2) [expr {$site_width * ceil($band_llx(u_buffer2) / $site_width)}]

foreach group {u_buffer1 u_buffer2} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match "$group.*" [$inst getName]]} {
      lappend banks [$inst getName]
    }
  }
  set banks [lsort -dictionary $banks]
  if {[llength $banks] != 4} {
    error "expected four $macro_master instances under $group, found [llength $banks]"
  }

  set west_x $block_x($group)
  set east_x [expr {$west_x + $macro_width + $channel}]
  foreach bank $banks column {west west east east} row {0 1 0 1} {
    set y [expr {$block_y + $row * ($macro_height + $row_gap)}]
    if {$column eq "west"} {
      place_macro -macro_name $bank -location [list $west_x $y] -orientation MY -exact
    } else {
      place_macro -macro_name $bank -location [list $east_x $y] -orientation R0 -exact
    }
    [$block findInst $bank] setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
# The rows stop 2 um short of every macro, which keeps the pin edges free
# for access on M4.
set macro_halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# The strips between the core edges and the blocks' outer columns are about
# 2 um wide, too narrow for logic. Their rows and tap cells are removed, so
# that the macro grid can reach over them to the M7 pair beside the band.
set strip_lly [dbu [expr {$block_y - $macro_halo}]]
set strip_ury [dbu [expr {$block_y + $block_height + $macro_halo}]]
set strips [list [list [dbu $core_llx] [dbu $block_x(u_buffer1)]] \
                 [list [dbu [expr {$block_x(u_buffer2) + $block_width}]] [dbu $core_urx]]]
proc in_strip {box strips lly ury} {
  foreach strip $strips {
    lassign $strip llx urx
    if {[$box xMin] >= $llx && [$box xMax] <= $urx && [$box yMin] >= $lly && [$box yMax] <= $ury} {
      return 1
    }
  }
  return 0
}
set removed 0
foreach row [$block getRows] {
  if {[in_strip [$row getBBox] $strips $strip_lly $strip_ury]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [in_strip [$inst getBBox] $strips $strip_lly $strip_ury]} {
    odb::dbInst_destroy $inst
  }
}
puts "Floorplan: $removed rows removed beside the outer macro columns"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Each line of the pin order file names an edge and port patterns. Ports go
# along the edge in file order, south to north on the west and east edges and
# west to east on the south edge, spread evenly over the core span.
set pin_layer(west)  M4
set pin_layer(east)  M4
set pin_layer(south) M5

set placed_ports {}
set order [open flow/pin_order.cfg]
while {[gets $order line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set side [lindex $line 0]
  if {![info exists pin_layer($side)]} {
    error "pin_order.cfg: unknown edge $side"
  }
  foreach pattern [lrange $line 1 end] {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "pin_order.cfg: $pattern matches no port"
    }
    foreach port [lsort -dictionary $matched] {
      if {[lsearch -exact $placed_ports $port] >= 0} {
        error "pin_order.cfg: $port is listed twice"
      }
      lappend placed_ports $port
      lappend side_ports($side) $port
    }
  }
}
close $order

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed_ports $name] < 0} {
    error "pin_order.cfg: port $name has no edge"
  }
}

foreach side [array names side_ports] {
  set ports $side_ports($side)
  set count [llength $ports]
  if {$side eq "south"} {
    set step [expr {$core_width / ($count + 1)}]
  } else {
    set step [expr {$core_height / ($count + 1)}]
  }
  set index 1
  foreach port $ports {
    switch $side {
      west  { set location [list 0 [expr {$core_lly + $index * $step}]] }
      east  { set location [list $die_width [expr {$core_lly + $index * $step}]] }
      south { set location [list [expr {$core_llx + $index * $step}] 0] }
    }
    place_pin -pin_name $port -layer $pin_layer($side) -location $location -force_to_die_boundary
    incr index
  }
}

# -----------------------------------------------------------------------------
# M7 bands
# -----------------------------------------------------------------------------
# The band over each macro block is kept free of M7 for the buses that the
# parent routes north to south. The grid and the signal routes both stay out
# of it.
set m7 [[ord::get_db_tech] findLayer M7]
foreach group {u_buffer1 u_buffer2} {
  set band_urx($group) [expr {$band_llx($group) + $band_width}]
  odb::dbObstruction_create $block $m7 [dbu $band_llx($group)] 0 [dbu $band_urx($group)] [dbu $die_height]
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
source flow/pdn.tcl

save_stage floorplan
