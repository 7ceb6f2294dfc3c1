# -----------------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair
# -----------------------------------------------------------------------------
source flow/common.tcl
source flow/corners.tcl
source flow/clock_domains.tcl

load_scenes place

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set reports $build/cts
file mkdir $reports

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. Clock ports and ports
# held by case analysis are left out.
buffer_ports
join_bounds
detailed_placement

# -----------------------------------------------------------------------------
# Macro clock pins off the trees
# -----------------------------------------------------------------------------
# Left on, the tree builder gives the eight macros a tree of their own. Each
# clock pin is cut before the trees are built and hung afterwards on a leaf
# net of its own domain. The registers that launch into the macro are found
# now, while the pins still share the root net. Registers behind a clock
# gate are left out, since a gated leaf would change when the macro writes
# or reads. Where a clock gate drives the macro pin, the gate's clock pin is
# cut and hung in the pin's place.
set macro_master fakeregfile_128x64
set macro_inputs(wclk) {wen_in waddr_in* wdata_in*}
set macro_inputs(rclk) {ren_in raddr_in*}

set hung_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach clock_pin {wclk rclk} {
    set iterm [$inst findITerm $clock_pin]
    set root  [$iterm getNet]
    set gate  ""
    set pin_driver [driver_iterm $root]
    if {$pin_driver ne "" && [string match ICG* [[[$pin_driver getInst] getMaster] getName]]} {
      set gate  [$pin_driver getInst]
      set iterm [$gate findITerm CLK]
      set root  [$iterm getNet]
    }
    set launch {}
    foreach pattern $macro_inputs($clock_pin) {
      foreach pin [get_pins [$inst getName]/$pattern] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
          set register_clock [$register findITerm CLK]
          if {$register_clock ne "NULL" && [$register_clock getNet] eq $root} {
            lappend launch [$register getName]
          }
        }
      }
    }
    set root_driver [[driver_iterm $root] getInst]
    set gate_name [expr {$gate eq "" ? "" : [$gate getName]}]
    lappend hung_pins [list [$inst getName] $clock_pin [$root_driver getName] [lsort -unique $launch] $gate_name]
    $iterm disconnect

    # The gate goes beside the pin it drives, and is legalized with the
    # scan trunk below.
    if {$gate ne ""} {
      lassign [[$inst findITerm $clock_pin] getAvgXY] found pin_x pin_y
      $gate setLocation $pin_x $pin_y
    }
  }
}

# -----------------------------------------------------------------------------
# Scan clock trunk
# -----------------------------------------------------------------------------
# Left to the tree builder, scan_clk gets a tree whose sinks are the four
# clock muxes, skewed on purpose to balance the trees behind them, so the
# B1 pins end up 40 to 115 ps apart. The trunk is built by hand instead: one
# BUFx12 midway between the outermost muxes drives all four B1 pins on one
# net. It is marked dont_touch, which keeps the tree builder and every later
# repair off it.
set scan_muxes {
  core_clk u_core_clk_mux
  fe1_clk  u_fe1_clk_mux
  fe2_clk  u_fe2_clk_mux
  ring_clk u_ring_clk_mux
}

set mux_x {}
set mux_y {}
foreach {domain mux} $scan_muxes {
  lassign [[[$block findInst $mux.u_select] findITerm B1] getAvgXY] found x y
  lappend mux_x $x
  lappend mux_y $y
}
set trunk_x [microns [expr {([tcl::mathfunc::min {*}$mux_x] + [tcl::mathfunc::max {*}$mux_x]) / 2}]]
set trunk_y [microns [expr {([tcl::mathfunc::min {*}$mux_y] + [tcl::mathfunc::max {*}$mux_y]) / 2}]]

set scan_trunk [insert_buffer -net $scan_clock_port -buffer_cell BUFx12_ASAP7_75t_L \
  -location [list $trunk_x $trunk_y] -buffer_name scan_trunk -net_name scan_trunk]
set trunk_net [get_nets -of_objects [get_pins [get_full_name $scan_trunk]/Y]]
set_dont_touch $scan_trunk
set_dont_touch [list [get_nets $scan_clock_port] $trunk_net]
join_bounds
detailed_placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The clock wires are estimated on M5, the layer that the trees mostly take,
# in place of the platform's average of all layers.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew 70

# -----------------------------------------------------------------------------
# Macro clock pins on their leaf nets
# -----------------------------------------------------------------------------
# A macro clock pin loads 25 fF, as much as 40 register clock pins, so a long
# wire to it costs over 200 ps at SS and turns into hold buffers on every
# data pin. The macro takes the leaf of its launching registers when that
# leaf's buffer stands within reach, else the nearest ungated leaf of the
# same domain. Both have the register latency of the balanced tree. A leaf
# takes one macro at most, and its buffer is raised to BUFx16f, which keeps
# the register pins on that leaf near the tree's slew. A macro gate instead
# takes the place of the chosen leaf's buffer, below a copy of the buffer
# that feeds it, so that it adds no stage. For a gate the distance is taken
# from that feed's driver. Gates leave the leaf and its buffer as they are,
# and may share a leaf.
set macro_reach 30.0

# First cell above a clock net that is neither buffer nor inverter: the
# domain's clock mux for an ungated net, a clock gate for a gated one
proc tree_source {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[info exists leaf_source($name)]} {
    continue
  }
  set leaf_source($name) [[tree_source $net] getName]
  lappend leaves($leaf_source($name)) $name
}

set macro_leaves [dict create]
set gate_feeds [dict create]
set hang_report [open $reports/macro_clocks.rpt w]
foreach entry $hung_pins {
  lassign $entry inst_name clock_pin mux launch gate_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $clock_pin] getAvgXY] found pin_x pin_y

  set launch_nets {}
  foreach name $launch {
    lappend launch_nets [[[$block findInst $name] findITerm CLK] getNet]
  }

  set best ""
  foreach choice {launch any} {
    set nets [expr {$choice eq "launch" ? [lsort -unique $launch_nets] : [lmap name $leaves($mux) {$block findNet $name}]}]
    foreach net $nets {
      if {$gate_name eq "" && [dict exists $macro_leaves [$net getName]]} {
        continue
      }
      set driver [[driver_iterm $net] getInst]
      if {$gate_name ne ""} {
        set driver [[driver_iterm [[$driver findITerm A] getNet]] getInst]
      }
      lassign [$driver getLocation] x y
      set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_choice $choice
      }
    }
    if {$best ne "" && $best_distance <= $macro_reach} {
      break
    }
  }
  if {$gate_name eq ""} {
    [$inst findITerm $clock_pin] connect $best
    dict set macro_leaves [$best getName] $inst_name
    replace_cell [[[driver_iterm $best] getInst] getName] BUFx16f_ASAP7_75t_L
    puts $hang_report [format "%-40s %-5s %-28s %-7s %5.1f um" \
      $inst_name $clock_pin [$best getName] $best_choice $best_distance]
    continue
  }
  set feed [[[[driver_iterm $best] getInst] findITerm A] getNet]
  dict lappend gate_feeds [$feed getName] $gate_name
  puts $hang_report [format "%-40s %-5s %-28s %-7s %5.1f um  gate %s below %s" \
    $inst_name $clock_pin [$best getName] $best_choice $best_distance $gate_name [$feed getName]]
}

# The gates below one feed share a BUFx16f driven from the net above the
# feed's driver, so that the buffer stands at that driver's level. Hung on
# the feed itself, two read gates took 84 ps of slew at TT over 50 to 60 um
# of wire, and slowed the feed's own gates. The buffer is placed halfway
# between the feed's driver and the gates, since placed among the gates its
# input wire raised the slew at the register gates of the net above to
# 62 ps.
set gate_buffer_count 0
dict for {feed_name gates} $gate_feeds {
  set feed_driver [[driver_iterm [$block findNet $feed_name]] getInst]
  if {![regexp {^BUFx} [[$feed_driver getMaster] getName]]} {
    foreach gate $gates {
      [[$block findInst $gate] findITerm CLK] connect [$block findNet $feed_name]
    }
    puts $hang_report "gates on $feed_name itself, driven by [$feed_driver getName]"
    continue
  }
  set upper [[$feed_driver findITerm A] getNet]
  lassign [$feed_driver getLocation] feed_x feed_y
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    set inst [$block findInst $gate]
    [$inst findITerm CLK] connect $upper
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  incr gate_buffer_count
  set name macro_gate_feed_$gate_buffer_count
  insert_buffer -net [$upper getName] -load_pins [lmap gate $gates {get_pins $gate/CLK}] \
    -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name $name -net_name $name \
    -location [list [microns [expr {($feed_x + $sum_x / [llength $gates]) / 2}]] \
                    [microns [expr {($feed_y + $sum_y / [llength $gates]) / 2}]]]
  puts $hang_report "$name on [$upper getName], in the place of [$feed_driver getName], for [llength $gates] gates"
}
close $hang_report

report_cts -out_file $reports/cts.rpt

# -----------------------------------------------------------------------------
# Tree padding
# -----------------------------------------------------------------------------
# With the mux inputs matched, the shift-mode skew between domains is the
# difference of their trees. A tree whose mean register latency from B1 at
# SS falls short of the longest is lengthened at its root, one BUFx4 at a
# time between the mux and the root buffer, as long as each pad brings it
# closer to the longest. A pad adds 15 to 25 ps at SS. The padding adds the
# same latency in the functional mode.
set pad_limit 8

# Pin properties give the worst arrival over all six scenes, so the arrival
# in one scene is read from report_arrival instead.
proc late_arrival {scene pin} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising arrival at $pin in $scene"
  }
  return $late
}

proc tree_latency {domain scene} {
  set mux [dict get $::scan_muxes $domain]
  set total 0.0
  foreach pin $::domain_clock_pins($domain) {
    set total [expr {$total + [late_arrival $scene $pin]}]
  }
  set mean [expr {$total / [llength $::domain_clock_pins($domain)]}]
  return [expr {$mean - [late_arrival $scene $mux.u_select/B1]}]
}

# Register clock pins by domain
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend domain_clock_pins([clock_domain $inst]) [$inst getName]/CLK
  }
}

reread_constraints
estimate_parasitics -placement
foreach {domain mux} $scan_muxes {
  set latency($domain) [tree_latency $domain ss_shift]
}
set longest [tcl::mathfunc::max {*}[lmap {domain mux} $scan_muxes {set latency($domain)}]]

# Pads at the roots of the short trees
set pad_report [open $reports/tree_padding.rpt w]
puts $pad_report [format "%-9s %9s %5s %9s" domain before pads after]
foreach {domain mux} $scan_muxes {
  set before $latency($domain)
  set pads {}
  lassign [[$block findInst $mux.u_select] getLocation] x y
  while {$latency($domain) < $longest} {
    if {[llength $pads] == $pad_limit} {
      error "$domain is still [format %.1f [expr {$longest - $latency($domain)}]] ps short after $pad_limit pads"
    }
    set root [get_nets -of_objects [get_pins $mux.u_select/Y]]
    set pad [insert_buffer -net [get_full_name $root] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [microns $x] [microns $y]] -buffer_name ${domain}_pad -net_name ${domain}_pad]
    estimate_parasitics -placement
    set padded [tree_latency $domain ss_shift]
    if {abs($padded - $longest) >= $longest - $latency($domain)} {
      remove_buffers $pad
      estimate_parasitics -placement
      break
    }
    lappend pads $pad
    set latency($domain) $padded
  }
  if {[llength $pads]} {
    set_dont_touch $pads
  }
  puts $pad_report [format "%-9s %9.1f %5d %9.1f" $domain $before [llength $pads] $latency($domain)]
}
close $pad_report
join_bounds
detailed_placement

# -----------------------------------------------------------------------------
# Timing with the trees
# -----------------------------------------------------------------------------
reread_constraints
estimate_parasitics -placement
report_scenes $reports/slack_tree.rpt

repair_timing -setup
join_bounds
detailed_placement

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# The delay cells are freed for hold alone. The 10 ps margin on top of the
# constraints' hold uncertainty covers the step from these wire estimates to
# routed wires, and hold is repaired again on the global routes.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

estimate_parasitics -placement
repair_timing -hold -hold_margin 10

# Hold cells dropped between far pins can break the slew limit.
estimate_parasitics -placement
repair_design {*}[design_repair_options]
join_bounds
detailed_placement
check_placement

set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# The repair names its hold cells hold<N>.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells([$master getName]) $area
  }
}
set hold_report [open $reports/hold_cells.rpt w]
set hold_count 0
set hold_area  0.0
foreach master [lsort [array names hold_cells]] {
  puts $hold_report [format "%-24s %6d" $master [llength $hold_cells($master)]]
  incr hold_count [llength $hold_cells($master)]
  set hold_area [expr {$hold_area + [tcl::mathop::+ {*}$hold_cells($master)]}]
}
puts $hold_report [format "%-24s %6d %8.1f um2, %.2f%% of %.1f um2" total $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $hold_report

estimate_parasitics -placement
report_scenes $reports/slack.rpt
foreach scene {ss_func tt_func ff_func} {
  report_clock_latency -scenes $scene > $reports/latency_$scene.rpt
  report_clock_skew -scenes $scene > $reports/skew_$scene.rpt
}
foreach scene {ss_shift tt_shift ff_shift} {
  report_clock_latency -scenes $scene > $reports/latency_$scene.rpt
}
# B1 arrivals and tree latencies from B1, by shift scene
set scan_report [open $reports/scan_clock.rpt w]
puts $scan_report [format "%-16s %27s   %27s" "" "B1 arrival (ps)" "tree latency from B1 (ps)"]
puts $scan_report [format "%-16s %9s%9s%9s   %9s%9s%9s" mux ss tt ff ss tt ff]
foreach {domain mux} $scan_muxes {
  set trees {}
  foreach scene {ss_shift tt_shift ff_shift} {
    lappend arrivals($scene) [late_arrival $scene $mux.u_select/B1]
    lappend trees [tree_latency $domain $scene]
  }
  puts $scan_report [format "%-16s %9.2f%9.2f%9.2f   %9.2f%9.2f%9.2f" $mux \
    [lindex $arrivals(ss_shift) end] [lindex $arrivals(tt_shift) end] [lindex $arrivals(ff_shift) end] {*}$trees]
}
set spreads [lmap scene {ss_shift tt_shift ff_shift} {
  expr {[tcl::mathfunc::max {*}$arrivals($scene)] - [tcl::mathfunc::min {*}$arrivals($scene)]}
}]
puts $scan_report [format "%-16s %9.2f%9.2f%9.2f" spread {*}$spreads]
close $scan_report

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/hold_paths.rpt
report_design_area > $reports/utilization.rpt

# The stage fails where the four B1 arrivals lie more than 15 ps apart.
set mux_spread_limit 15.0
foreach scene {ss_shift tt_shift ff_shift} spread $spreads {
  if {$spread > $mux_spread_limit} {
    error "scan_clk reaches the clock muxes [format %.1f $spread] ps apart in $scene, over $mux_spread_limit ps"
  }
}

save_stage cts
