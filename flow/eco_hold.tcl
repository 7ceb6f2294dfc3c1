# -----------------------------------------------------------------------------
# eco_hold.tcl : hold after radio link failure, a metal-only ECO on spares
# -----------------------------------------------------------------------------
# Reads the low-power base's final database and the change at its cut
# points, mapped onto the spare cell types (ECO_CUT). Each gate of the
# change is bound to a free spare of its type near its pins, and only
# connections change: spare inputs leave their tie nets, and the loads of
# each cut net move to the gate that replaces it. Hold on the new paths is
# repaired with spare delay cells. No cell is added, moved, resized or
# removed, fill included, and only the changed nets are routed.
source flow/common.tcl
source flow/corners.tcl
source flow/clock_domains.tcl

set out $::env(ECO_OUT)
file mkdir $out

load_scenes final
reread_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]

# The base's global routes open an incremental session, so that only the
# nets that the change touches are routed again. The fill stays.
global_route -start_incremental

# Start state: master, place and orientation of every cell, and the wires
# of every net, to show that the change moved nothing
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Cut points
# -----------------------------------------------------------------------------
# Each port bit of the change and the base net that it reads, by the net's
# name or by a pin. A cut net hands its loads to the port that replaces it.
# The core reset is the inverted output of its synchronizer's last stage.
proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return $net
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

set cut_inputs [dict create \
  reset                 [pin_net {u_core_rst_sync.released[2]$_DFF_P_} QN] \
  clear_write           [named_net u_core_regs.clear_write] \
  {t310_gate_enable[0]} [pin_net {u_core_regs.g_group[0].u_t310_gate.g_weak.u_icg} ENA] \
  {t310_gate_enable[1]} [pin_net {u_core_regs.g_group[1].u_t310_gate.g_weak.u_icg} ENA] \
  mb_wdata_n_2          [pin_net {u_ring.mb_wdata[2]$_DFF_P_} QN] \
  mb_wdata_n_3          [pin_net {u_ring.mb_wdata[3]$_DFF_P_} QN] \
  mb_wdata_n_25         [pin_net {u_ring.mb_wdata[25]$_DFF_P_} QN] \
  {reply_n[0]}          [pin_net {u_ring.reply[0]$_DFFE_PP_} QN] \
  {reply_n[1]}          [pin_net {u_ring.reply[1]$_DFFE_PP_} QN] \
  {link_failure[0]}     [named_net {g_indication[0].u_indication.link_failure}] \
  {link_failure[1]}     [named_net {g_indication[1].u_indication.link_failure}] \
  {current_valid[0]}    [named_net {g_indication[0].u_indication.current_valid}] \
  {current_valid[1]}    [named_net {g_indication[1].u_indication.current_valid}] \
  read_word_0           [named_net {u_core_regs.read_word[0]}] \
  read_word_3           [named_net {u_core_regs.read_word[3]}] \
  read_word_25          [named_net {u_core_regs.read_word[25]}] \
  reply_word_0          [named_net {u_ring.reply_word[0]}] \
]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set cut_inputs "mb_addr_n\[$bit\]" [pin_net "u_ring.mb_addr\[$bit\]\$_DFF_P_" QN]
}

# Output port, and the input port whose net it replaces
set cut_outputs [dict create \
  {current_valid_held[0]} {current_valid[0]} \
  {current_valid_held[1]} {current_valid[1]} \
  read_word_0_new         read_word_0 \
  read_word_3_new         read_word_3 \
  read_word_25_new        read_word_25 \
  reply_word_0_new        reply_word_0 \
]

# Loads of a cut net that stay on it: those whose logic reaches only these
# registers. The held slot takes and drops decisions on the unmasked valid,
# and synthesis shares current_valid with its next state.
set cut_keep_loads [dict create \
  {current_valid_held[0]} {{g_indication\[0\].u_indication.held_*}} \
  {current_valid_held[1]} {{g_indication\[1\].u_indication.held_*}} \
]

# The registers of the change are clocked by the spare flop's own leaf
set cut_clock clk
set cut_domain core_clk

# -----------------------------------------------------------------------------
# The change's netlist
# -----------------------------------------------------------------------------
# A flat structural netlist: cells with named pin connections, and assign
# statements that join a port to a net.
proc read_cut {file} {
  set text [read [set channel [open $file]]]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {\(\*[^*]*\*\)} $text {} text
  set cells {}
  foreach {all master name body} [regexp -all -inline {(\w+_ASAP7_75t_L)\s+(\\\S+|\w+)\s*\(((?:[^;])*?)\)\s*;} $text] {
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin [string trim [string map {"\\" ""} $net]]
    }
    lappend cells [list [string trimleft $name "\\"] $master $pins]
  }
  set aliases {}
  foreach {all left right} [regexp -all -inline {assign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;} $text] {
    lappend aliases [string trim [string map {"\\" ""} $left]] [string trim [string map {"\\" ""} $right]]
  }
  return [list $cells $aliases]
}

lassign [read_cut $::env(ECO_CUT)] cut_cells cut_aliases
if {[llength $cut_cells] == 0} {
  error "eco: no cells in $::env(ECO_CUT)"
}

# A net of the change joins its alias's net
proc cut_root {name} {
  global cut_alias_of
  while {[info exists cut_alias_of($name)]} {
    set name $cut_alias_of($name)
  }
  return $name
}
foreach {left right} $cut_aliases {
  set cut_alias_of($left) $right
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------
# A spare is free while its inputs (the flop's D) sit on its module's tie net.
proc spare_free {inst} {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    return 0
  }
  set tie [$::block findNet spare_${index}_tie]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF} [[$inst getMaster] getName]] && $pin ne "D"} {
      continue
    }
    if {[$iterm getNet] ne $tie} {
      return 0
    }
  }
  return 1
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_free $inst]} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[clock_domain $inst] ne $cut_domain} {
        continue
      }
      set master DFFHQNx1_ASAP7_75t_L
    }
    dict lappend free $master $inst
  }
}

# -----------------------------------------------------------------------------
# Binding
# -----------------------------------------------------------------------------
# A gate's place is the mean of the points that it connects to: the pins of
# the base nets that it reads or replaces, and the gates bound before it.
# The gate with the most such points goes first, to the nearest free spare
# of its type.
proc net_point {net} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$net getITerms] {
    lassign [inst_point [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
  }
  if {$n == 0} {
    return {}
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

foreach port [dict keys $cut_inputs] {
  set base_point($port) [net_point [dict get $cut_inputs $port]]
}
foreach port [dict keys $cut_outputs] {
  set base_point($port) $base_point([dict get $cut_outputs $port])
}

set unbound {}
foreach cell $cut_cells {
  lappend unbound [lindex $cell 0]
  set cell_master([lindex $cell 0]) [lindex $cell 1]
  set cell_pins([lindex $cell 0]) [lindex $cell 2]
}

# Nets of the change and the cells on them
foreach cell $cut_cells {
  lassign $cell name master pins
  dict for {pin net} $pins {
    lappend net_cells([cut_root $net]) $name
  }
}

proc cell_points {name} {
  global cell_pins base_point bound net_cells cut_clock
  set points {}
  dict for {pin net} $cell_pins($name) {
    set net [cut_root $net]
    if {$net eq $cut_clock} {
      continue
    }
    if {[info exists base_point($net)] && $base_point($net) ne {}} {
      lappend points $base_point($net)
    }
    if {[info exists net_cells($net)]} {
      foreach other $net_cells($net) {
        if {$other ne $name && [info exists bound($other)]} {
          lappend points [inst_point $bound($other)]
        }
      }
    }
  }
  return $points
}

while {[llength $unbound] > 0} {
  set best ""
  set best_count -1
  foreach name $unbound {
    set count [llength [cell_points $name]]
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  set points [cell_points $best]
  if {$points eq {}} {
    error "eco: $best connects to nothing placed"
  }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set tx [expr {$sx / [llength $points]}]
  set ty [expr {$sy / [llength $points]}]
  set master $cell_master($best)
  if {![dict exists $free $master]} {
    error "eco: no free spare of $master"
  }
  set choice ""
  set choice_d 1e30
  foreach inst [dict get $free $master] {
    lassign [inst_point $inst] x y
    set d [expr {hypot($x - $tx, $y - $ty)}]
    if {$d < $choice_d} {
      set choice $inst
      set choice_d $d
    }
  }
  if {$choice eq ""} {
    error "eco: no free spare of $master left"
  }
  set bound($best) $choice
  set bound_target($best) [list $tx $ty $choice_d]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $choice]
  set unbound [lsearch -all -inline -not -exact $unbound $best]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# The spare's pins by the change's pin names; the scan flop keeps its clock,
# scan enable and scan input, and its QN net, which goes on to the chain.
set changed_nets {}
proc mark_changed {net} {
  lappend ::changed_nets [$net getName]
}

proc release_dont_touch {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::held_nets $net
    }
  }
}
set held_nets {}

# The registers that a load's logic reaches, through gates and buffers
proc is_register_inst {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeregfile)} [[$inst getMaster] getName]]
}

proc reached_registers {iterm} {
  set found {}
  set seen {}
  set work [list [$iterm getInst]]
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[is_register_inst $inst]} {
      lappend found [$inst getName]
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$out getNet] getBTerms]] > 0} {
        lappend found "port"
      }
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend work [$load getInst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc load_stays {port iterm} {
  if {![dict exists $::cut_keep_loads $port]} {
    return 0
  }
  set patterns [dict get $::cut_keep_loads $port]
  set reached [reached_registers $iterm]
  set kept 0
  foreach register $reached {
    set register [string map {"\\" ""} $register]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        set match 1
      }
    }
    incr kept $match
  }
  if {$kept > 0 && $kept < [llength $reached]} {
    error "eco: a load of the cut for $port reaches both kept and masked registers: $reached"
  }
  return [expr {$kept > 0}]
}

# Cut nets first: each replaced net's loads move to a new net, which the
# gate of the output port drives, but for the loads that stay.
set kept_loads {}
foreach port [dict keys $cut_outputs] {
  set old [dict get $cut_inputs [dict get $cut_outputs $port]]
  set new [odb::dbNet_create $block eco_hold_[regsub -all {[^A-Za-z0-9]+} $port _]]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      if {[load_stays $port $iterm]} {
        lappend kept_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
      }
      $iterm disconnect
      $iterm connect $new
    }
  }
  if {[llength [$old getBTerms]] > 0} {
    error "eco: cut net [$old getName] reaches a port"
  }
  set port_net($port) $new
  mark_changed $old
  mark_changed $new
}
foreach port [dict keys $cut_inputs] {
  if {![info exists port_net($port)]} {
    set port_net($port) [dict get $cut_inputs $port]
  }
}

# Nets inside the change
proc eco_net {name} {
  global port_net block
  set name [cut_root $name]
  if {[info exists port_net($name)]} {
    return $port_net($name)
  }
  set net [odb::dbNet_create $block eco_hold_[regsub -all {[^A-Za-z0-9]+} [string trim $name _] _]]
  set port_net($name) $net
  return $net
}

# The flops' outputs are their QN nets, which stay on the chains
foreach cell $cut_cells {
  lassign $cell name master pins
  if {[string match DFF* $master]} {
    set qn [[$bound($name) findITerm QN] getNet]
    set root [cut_root [dict get $pins QN]]
    if {[info exists port_net($root)]} {
      error "eco: flop output $root is also a port"
    }
    set port_net($root) $qn
  }
}

set report_spares {}
foreach cell $cut_cells {
  lassign $cell name master pins
  set inst $bound($name)
  release_dont_touch $inst
  set is_flop [string match DFF* $master]
  dict for {pin net_name} $pins {
    if {$is_flop && $pin eq "CLK"} {
      if {[cut_root $net_name] ne $cut_clock} {
        error "eco: $name is clocked by $net_name"
      }
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    if {$is_flop && $pin eq "QN"} {
      mark_changed [$iterm getNet]
      continue
    }
    set net [eco_net $net_name]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net
  }
  lassign $bound_target($name) tx ty distance
  lassign [inst_point $inst] x y
  lappend report_spares [list [$inst getName] $master $x $y $distance]
}

# Every used spare and its tie net keep dont_touch
foreach cell $cut_cells {
  set inst $bound([lindex $cell 0])
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $cut_cells] spares bound, [llength $changed_nets] nets changed"

# -----------------------------------------------------------------------------
# Hold on the new paths
# -----------------------------------------------------------------------------
# Timed on the incremental global routes at each corner in both modes. An
# end that misses hold behind a changed net gets a free spare delay cell
# before its pin, the nearest one, until none misses or none is left.
proc drop_changed_wires {} {
  foreach name $::changed_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# M7 and above are frozen with the base, so the changed nets keep to M2 to
# M6; none of them had wire on M7 in the base.
proc keep_below_m7 {} {
  set nets {}
  foreach name $::changed_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [get_nets -quiet $name]
    }
  }
  set_net_routing -layers M2-M6 $nets
}

keep_below_m7
drop_changed_wires
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_scenes $out/slack_before.rpt

proc changed_path {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_full_name $net] in $::changed_nets} {
      return 1
    }
  }
  return 0
}

set hold_margin 5.0
set delays_used {}
for {set round 0} {$round < 6} {incr round} {
  set misses {}
  foreach scene {ss_func tt_func ff_func ss_shift tt_shift ff_shift} {
    foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 200 \
                        -slack_max $hold_margin] {
      if {[changed_path $path_end]} {
        dict set misses [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
      }
    }
  }
  if {[dict size $misses] == 0} {
    break
  }
  set repairs 0
  global_route -start_incremental
  dict for {pin_name slack} $misses {
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    lassign [inst_point [$iterm getInst]] x y
    set choice ""
    set choice_d 1e30
    foreach inst [dict get $free HB2xp67_ASAP7_75t_L] {
      lassign [inst_point $inst] dx dy
      set d [expr {hypot($dx - $x, $dy - $y)}]
      if {$d < $choice_d} {
        set choice $inst
        set choice_d $d
      }
    }
    if {$choice eq ""} {
      error "eco: no free spare delay cell for $pin_name ($slack ps)"
    }
    dict set free HB2xp67_ASAP7_75t_L [lsearch -all -inline -not -exact [dict get $free HB2xp67_ASAP7_75t_L] $choice]
    release_dont_touch $choice
    set delayed [odb::dbNet_create $block eco_hold_delay_[llength $delays_used]]
    $iterm disconnect
    $iterm connect $delayed
    set input [$choice findITerm A]
    $input disconnect
    $input connect $net
    [$choice findITerm Y] connect $delayed
    $choice setDoNotTouch 1
    lappend changed_nets [$net getName] [$delayed getName]
    lappend delays_used [list [$choice getName] $pin_name $slack $choice_d]
    lassign [inst_point $choice] dx dy
    lappend report_spares [list [$choice getName] HB2xp67_ASAP7_75t_L $dx $dy $choice_d]
    incr repairs
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  set changed_nets [lsort -unique $changed_nets]
  keep_below_m7
  drop_changed_wires
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  estimate_parasitics -global_routing
  puts "eco: hold round $round, $repairs delay cells"
}
report_scenes $out/slack_global.rpt

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
# The changed nets lost their wires in the incremental sessions and are
# routed from their new global routes, with the release's macro pin
# keepouts.

set pin_keepout {}
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x_low  [expr {[$box xMax] - [dbu 0.1]}]
    set x_high [expr {[$box xMax] + [dbu 0.036]}]
  } else {
    set x_low  [expr {[$box xMin] - [dbu 0.036]}]
    set x_high [expr {[$box xMin] + [dbu 0.1]}]
  }
  lappend pin_keepout [odb::dbObstruction_create $block $m5 $x_low [$box yMin] $x_high [$box yMax]]
}
detailed_route -output_drc $out/drc.rpt -verbose 1
foreach obstruction $pin_keepout {
  odb::dbObstruction_destroy $obstruction
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "eco: $wiring_faults wiring faults after routing"
}

# -----------------------------------------------------------------------------
# Nothing moved
# -----------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    error "eco: cell $name was added"
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $start_cell($name)} {
    puts "eco: $name changed"
    incr moved
  }
  unset start_cell($name)
}
if {$moved > 0 || [array size start_cell] > 0} {
  error "eco: $moved cells moved or changed, [array size start_cell] removed"
}

estimate_parasitics -placement
report_scenes $out/slack_placed_estimate.rpt

# -----------------------------------------------------------------------------
# Database, views and report
# -----------------------------------------------------------------------------
write_db  $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out/$design.v

proc pin_distance {inst} {
  lassign [inst_point $inst] x y
  set far 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [inst_point [$other getInst]] ox oy
      set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
    }
  }
  return $far
}

set report [open $out/eco.rpt w]
puts $report "Spares used: [llength $report_spares]"
puts $report [format "%-24s %-22s %8s %8s %10s" spare type "x um" "y um" "pin um"]
foreach entry $report_spares {
  lassign $entry name master x y distance
  puts $report [format "%-24s %-22s %8.2f %8.2f %10.1f" $name $master $x $y \
    [pin_distance [$block findInst $name]]]
}
puts $report ""
puts $report "Hold delay cells: [llength $delays_used]"
foreach entry $delays_used {
  puts $report "  $entry"
}
puts $report ""
puts $report "Loads kept on their cut nets: [llength $kept_loads]"
foreach name $kept_loads {
  puts $report "  $name"
}
puts $report ""
puts $report "Nets changed: [llength $changed_nets]"
foreach name $changed_nets {
  puts $report "  $name"
}
close $report
puts "eco: done"
