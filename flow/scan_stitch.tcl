# -----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# -----------------------------------------------------------------------------
source flow/common.tcl
source flow/clock_domains.tcl

load_stage global_place 0

set block [ord::get_db_block]
set db    [ord::get_db]

# Spare modules of a variant (option spares), stitched with the other flops
if {[flow_option spares 0]} {
  source flow/spares.tcl
  insert_spares
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    error "no single functional clock reaches [$inst getName]"
  }
  lappend flops($domain) $inst
}

# Domains run west to east by the mean x of their flops. Inside a domain the
# flops follow a serpentine through horizontal strips, so neighbours in a
# chain are neighbours on the die.
set strip_height 10.8

set domain_keys {}
foreach domain [array names flops] {
  set sum 0.0
  foreach inst $flops($domain) {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  lappend domain_keys [list [expr {$sum / [llength $flops($domain)]}] $domain]
}

set order {}
foreach entry [lsort -real -index 0 $domain_keys] {
  set domain [lindex $entry 1]
  set keyed {}
  foreach inst $flops($domain) {
    lassign [$inst getLocation] x y
    set strip [expr {int(floor([microns $y] / $strip_height))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [list [lindex $entry 2] $domain]
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# The flops are cut into eight runs whose lengths differ by one at most.
set chain_count 8
set total [llength $order]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members($chain) [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain must not end on a synchronizer's first stage, whose output would
# reach scan_out unsynchronized. The last flop trades places with the
# nearest earlier flop of its domain that crosses no domain.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {[llength $members($chain)] - 1}]
  lassign [lindex $members($chain) $last] inst domain
  if {![crosses_domain $inst]} {
    continue
  }
  set swap -1
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $members($chain) $index] candidate candidate_domain
    if {$candidate_domain ne $domain} {
      break
    }
    if {![crosses_domain $candidate]} {
      set swap $index
      break
    }
  }
  if {$swap < 0} {
    error "chain $chain can only end on a synchronizer stage ([$inst getName])"
  }
  set end_entry  [lindex $members($chain) $last]
  set swap_entry [lindex $members($chain) $swap]
  lset members($chain) $last $swap_entry
  lset members($chain) $swap $end_entry
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# A lockup latch sits at every change of domain. It is clocked by the
# leaving flop's clock and opens while that clock is low, so the next domain
# sees the shifted bit half a cycle later whatever the skew between trees.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

set report [open $build/scan_stitch/chains.rpt w]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous_net    [$scan_in getNet]
  set previous_inst   ""
  set previous_domain ""
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $members($chain)]"

  foreach entry $members($chain) {
    lassign $entry inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q]   connect $latch_net
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $report "  latch [$latch getName] $previous_domain $domain"
      set previous_net $latch_net
      incr latches
    }
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous_net
    puts $report "  flop [$inst getName] $domain"
    set previous_net    [[$inst findITerm QN] getNet]
    set previous_inst   $inst
    set previous_domain $domain
  }

  # The RTL ties scan_out low. The tie cell goes and the port takes the
  # last flop's output.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}
close $report

global_connect
puts "Scan chains: $total flops in $chain_count chains, $latches lockup latches"

save_stage scan_stitch
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/scan_stitch/$design.v
