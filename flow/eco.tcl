# -----------------------------------------------------------------------------
# eco.tcl : functional ECO on the routed release database
# -----------------------------------------------------------------------------
source flow/common.tcl
source flow/corners.tcl
source flow/clock_domains.tcl

set stage   $::env(ECO_STAGE)
set reports $build/$stage
file mkdir $reports

# Wall time of each step
set step_clock [clock milliseconds]
set step_times {}
proc step_done {step} {
  set now [clock milliseconds]
  lappend ::step_times $step [expr {($now - $::step_clock) / 1000.0}]
  set ::step_clock $now
  puts "ECO: $step done"
}

load_scenes final
reread_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db    [ord::get_db]

# The release's global routes open an incremental session, so that only
# the nets that the edits touch are routed again.
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
# Master, place and orientation of every cell, and the pins of every signal
# net, to find later what moved, changed size or needs new wires
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set start_pins([$net getName]) [net_pins $net]
  }
}
step_done load

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The release netlist and the new one are read as text. Registers and clock
# gates have the same names in both and in the database, where brackets are
# escaped. Gates and nets are named anew by each synthesis.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_output_pin {master_name pin} {
  global output_pin
  if {![info exists output_pin($master_name/$pin)]} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL" || [$master findMTerm $pin] eq "NULL"} {
      error "no pin $pin on $master_name"
    }
    set output_pin($master_name/$pin) [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
  }
  return $output_pin($master_name/$pin)
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeregfile)} $master_name]
}

proc read_netlist {array file} {
  upvar #0 $array netlist
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set netlist(cells)   {}
  set netlist(outputs) {}
  set inst ""
  foreach line $lines {
    if {$inst ne ""} {
      if {[regexp {^\s+\);} $line]} {
        set inst ""
      } elseif {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin nets]} {
        set nets [string trim $nets]
        if {[string index $nets 0] eq "\{"} {
          set bits [split [string trim $nets "\{\} "] ","]
          set index [llength $bits]
          foreach bit $bits {
            lappend netlist(pins,$inst) "$pin\[[incr index -1]\]" [string trimleft [string trim $bit] \\]
          }
        } elseif {$nets ne ""} {
          lappend netlist(pins,$inst) $pin [string trimleft $nets \\]
        }
      }
    } elseif {[regexp {^\s+output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> msb lsb port]} {
      if {$msb eq ""} {
        lappend netlist(outputs) $port
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend netlist(outputs) "$port\[$bit\]"
        }
      }
    } elseif {[regexp {^\s+(\w+)\s+(\S+)\s+\($} $line -> master inst]} {
      set inst [string trimleft $inst \\]
      lappend netlist(cells) $inst
      set netlist(master,$inst) $master
      set netlist(pins,$inst) {}
    }
  }

  foreach inst $netlist(cells) {
    foreach {pin net} $netlist(pins,$inst) {
      if {[is_output_pin $netlist(master,$inst) $pin]} {
        set netlist(driver,$net) [list $inst $pin]
      }
    }
  }
}

read_netlist old $build/synth/$design.v
read_netlist new $::env(ECO_NETLIST)
step_done netlists

# -----------------------------------------------------------------------------
# Cone structures
# -----------------------------------------------------------------------------
# A cone is the logic behind a pin back to register outputs, ports, macro
# pins and tie cells. Each net gets a number for its cone's structure, equal
# for the same kinds of cell on the same pins from the same leaves. Sizes
# and thresholds are left out, and buffers are passed, since synthesis
# buffers by fanout and the layout buffers again.
interp recursionlimit {} 20000
set structures [dict create]

proc cell_kind {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {} kind
  return $kind
}

proc structure {array net} {
  upvar #0 $array netlist
  if {[info exists netlist(structure,$net)]} {
    return $netlist(structure,$net)
  }
  if {![info exists netlist(driver,$net)]} {
    set text "port $net"
  } else {
    lassign $netlist(driver,$net) inst pin
    set master $netlist(master,$inst)
    if {[is_sequential $master]} {
      set text "leaf $inst/$pin"
    } elseif {[string match BUF* $master]} {
      set netlist(structure,$net) [structure $array [dict get $netlist(pins,$inst) A]]
      return $netlist(structure,$net)
    } else {
      set inputs {}
      foreach {input input_net} $netlist(pins,$inst) {
        if {![is_output_pin $master $input]} {
          lappend inputs $input=[structure $array $input_net]
        }
      }
      set text "[cell_kind $master]/$pin [lsort $inputs]"
    }
  }
  if {![dict exists $::structures $text]} {
    dict set ::structures $text [dict size $::structures]
  }
  set netlist(structure,$net) [dict get $::structures $text]
  return $netlist(structure,$net)
}

# Endpoints are the data and enable pins of registers, clock gates and
# macros, and the output ports.
proc endpoint_pins {array inst} {
  upvar #0 $array netlist
  set pins {}
  foreach {pin net} $netlist(pins,$inst) {
    if {![is_output_pin $netlist(master,$inst) $pin] && $pin ni {CLK wclk rclk}} {
      lappend pins $pin
    }
  }
  return $pins
}

set new_registers     {}
set removed_registers {}
set candidates        {}
set endpoint_count    0
foreach inst $new(cells) {
  if {![is_sequential $new(master,$inst)]} {
    continue
  }
  if {![info exists old(master,$inst)]} {
    lappend new_registers $inst
    continue
  }
  foreach pin [endpoint_pins new $inst] {
    incr endpoint_count
    set new_net [dict get $new(pins,$inst) $pin]
    if {![dict exists $old(pins,$inst) $pin]} {
      lappend candidates [list $inst $pin "" $new_net]
    } elseif {[structure new $new_net] != [structure old [dict get $old(pins,$inst) $pin]]} {
      lappend candidates [list $inst $pin [dict get $old(pins,$inst) $pin] $new_net]
    }
  }
}
foreach inst $old(cells) {
  if {[is_sequential $old(master,$inst)] && ![info exists new(master,$inst)]} {
    lappend removed_registers $inst
  }
}
foreach port $new(outputs) {
  incr endpoint_count
  if {[structure new $port] != [structure old $port]} {
    lappend candidates [list "" $port $port $port]
  }
}
step_done structures

# -----------------------------------------------------------------------------
# Cone functions
# -----------------------------------------------------------------------------
# Synthesis maps the whole design in an order that any change of the RTL
# moves, so cones far from the change come out in other cells. A cone that
# differs in structure counts as changed when its leaves differ, or when
# its values differ in a simulation of both netlists on the same leaf
# values. A round sets 1,024 patterns a leaf, the first rounds with ones at
# half density and the others with a density drawn for each leaf from 1/32
# to 31/32, so that comparisons with constants and wide gates switch too.
# This is a simulation, not a proof: the sign-off equivalence check of the
# final netlist against the new netlist has the last word.
set word_bits  1024
set word_mask  [expr {(1 << $word_bits) - 1}]
set rounds     32
set densities  {{& 1} {& 2} {& 3} {& 5} {| 2} {| 3} {| 5}}

proc cell_function {master pin} {
  global functions
  if {![info exists functions($master/$pin)]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$function eq ""} {
      error "$master/$pin has no function"
    }
    set arguments [lsort -unique [regexp -all -inline {[A-Za-z]\w*} $function]]
    set body [string map {* & + | ! ~} $function]
    regsub -all {\m1\M} $body $::word_mask body
    regsub -all {\m([A-Za-z]\w*)\M} $body {$\1} body
    set functions($master/$pin) [list $arguments [list $arguments "expr {($body) & $::word_mask}"]]
  }
  return $functions($master/$pin)
}

# Two random 64-bit seeds spread over a word by two fixed wide multipliers
expr {srand(1)}
proc random_seed {} {
  return [expr {(int(rand() * 4294967296) << 32) | int(rand() * 4294967296)}]
}
foreach spread {spread_low spread_high} {
  set $spread 1
  for {set part 0} {$part < $word_bits / 64 + 2} {incr part} {
    set $spread [expr {([set $spread] << 64) | [random_seed]}]
  }
}

proc random_word {operator count} {
  set word -1
  for {set term 0} {$term < $count} {incr term} {
    set part [expr {((([random_seed] * $::spread_low) ^ ([random_seed] * $::spread_high)) >> 64) & $::word_mask}]
    set word [expr {$term == 0 ? $part : $operator eq "&" ? $word & $part : $word | $part}]
  }
  return $word
}

proc leaf_value {leaf round} {
  upvar #0 leaf_values_$round values
  if {![info exists values($leaf)]} {
    set density [expr {[string is integer $round] && $round >= 8
                       ? [lindex $::densities [expr {int(rand() * [llength $::densities])}]] : {& 1}}]
    set values($leaf) [random_word {*}$density]
  }
  return $values($leaf)
}

proc support {array net} {
  upvar #0 $array netlist
  set leaves {}
  set seen [dict create]
  set work [list $net]
  while {[llength $work] > 0} {
    set net  [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![info exists netlist(driver,$net)]} {
      lappend leaves "port $net"
      continue
    }
    lassign $netlist(driver,$net) inst pin
    if {[is_sequential $netlist(master,$inst)]} {
      lappend leaves "leaf $inst/$pin"
      continue
    }
    foreach {input input_net} $netlist(pins,$inst) {
      if {![is_output_pin $netlist(master,$inst) $input]} {
        lappend work $input_net
      }
    }
  }
  return [lsort -unique $leaves]
}

# Value of a net of a netlist in a round
proc value {array net round} {
  upvar #0 $array netlist ${array}_value_$round values
  if {[info exists values($net)]} {
    return $values($net)
  }
  if {![info exists netlist(driver,$net)]} {
    set values($net) [leaf_value "port $net" $round]
    return $values($net)
  }
  lassign $netlist(driver,$net) inst pin
  set master $netlist(master,$inst)
  if {[is_sequential $master]} {
    set values($net) [leaf_value "leaf $inst/$pin" $round]
    return $values($net)
  }
  lassign [cell_function $master $pin] arguments function
  set inputs {}
  foreach argument $arguments {
    lappend inputs [value $array [dict get $netlist(pins,$inst) $argument] $round]
  }
  set values($net) [apply $function {*}$inputs]
  return $values($net)
}

# Value of a database net in a round, on the same leaves by their
# unescaped names
proc db_value {net round} {
  upvar #0 db_value_$round values
  set name [$net getName]
  if {[info exists values($name)]} {
    return $values($name)
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set values($name) [expr {$bterm eq "" ? 0 : [leaf_value "port [$bterm getName]" $round]}]
    return $values($name)
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$driver getMTerm] getName]
  if {[is_sequential $master]} {
    set values($name) [leaf_value "leaf [string map {\\ {}} [$inst getName]]/$pin" $round]
    return $values($name)
  }
  lassign [cell_function $master $pin] arguments function
  set inputs {}
  foreach argument $arguments {
    set input [[$inst findITerm $argument] getNet]
    lappend inputs [expr {$input eq "NULL" ? 0 : [db_value $input $round]}]
  }
  set values($name) [apply $function {*}$inputs]
  return $values($name)
}

set differing {}
foreach candidate $candidates {
  lassign $candidate inst pin old_net new_net
  if {$old_net eq "" || [support old $old_net] ne [support new $new_net]} {
    dict set differing $inst/$pin 1
  }
}
set leaves_differ [dict size $differing]
for {set round 0} {$round < $rounds} {incr round} {
  foreach candidate $candidates {
    lassign $candidate inst pin old_net new_net
    if {![dict exists $differing $inst/$pin] && [value old $old_net $round] != [value new $new_net $round]} {
      dict set differing $inst/$pin 1
    }
  }
  array unset leaf_values_$round
  array unset old_value_$round
  array unset new_value_$round
}

set changed_pins  {}
set changed_ports {}
set restructured  {}
foreach candidate $candidates {
  lassign $candidate inst pin old_net new_net
  if {![dict exists $differing $inst/$pin]} {
    lappend restructured [expr {$inst eq "" ? $pin : "$inst/$pin"}]
  } elseif {$inst eq ""} {
    lappend changed_ports $pin
  } else {
    lappend changed_pins [list $inst $pin $new_net]
  }
}
puts [format "ECO: %d endpoints, %d differ in structure, %d of them in function" \
  $endpoint_count [llength $candidates] [expr {[llength $changed_pins] + [llength $changed_ports]}]]
step_done functions

# -----------------------------------------------------------------------------
# Release nets to reuse
# -----------------------------------------------------------------------------
# A net of a new cone whose structure is that of a release net is taken from
# the database as it is, so that only the new logic is copied. Buffer
# outputs are left out, as the net before the buffer has the same number.
# Layout repair moved inverters across some nets, whose names then carry
# another function, so a net is taken only where its database cone gives
# the new net's values in two rounds.
foreach key [array names old structure,*] {
  set net [string range $key 10 end]
  if {![info exists old(driver,$net)]} {
    continue
  }
  set master $old(master,[lindex $old(driver,$net) 0])
  if {![is_sequential $master] && ![string match BUF* $master]} {
    set release_net($old($key)) $net
  }
}

proc reusable_net {net} {
  set id [structure new $net]
  if {![info exists ::release_net($id)]} {
    return ""
  }
  set db_net [$::block findNet [db_name $::release_net($id)]]
  if {$db_net eq "NULL" || [driver_iterm $db_net] eq ""} {
    return ""
  }
  foreach round {check_a check_b} {
    if {[db_value $db_net $round] != [value new $net $round]} {
      incr ::refused_reuse
      return ""
    }
  }
  return $db_net
}
set refused_reuse 0

# -----------------------------------------------------------------------------
# New cells and cones
# -----------------------------------------------------------------------------
# New instances and nets are named eco_ and their name in the new netlist.
# Leaves are taken where the layout has them: input ports after their port
# buffer, register, clock gate and macro outputs on their own nets. Tie
# cells are copied, so that a constant never comes from far away.
set eco_cells {}
set loose_nets {}

proc eco_output_net {net} {
  set name [db_name eco_$net]
  set db_net [$::block findNet $name]
  if {$db_net eq "NULL"} {
    set db_net [odb::dbNet_create $::block $name]
  }
  return $db_net
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port in the database"
  }
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match input* [$buffer getName]] && [string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc copy_cell {inst_name} {
  global new mapped
  set master_name $new(master,$inst_name)
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] [db_name eco_$inst_name]]
  lappend ::eco_cells [$inst getName]
  foreach {pin net} $new(pins,$inst_name) {
    if {[is_output_pin $master_name $pin]} {
      set mapped($net) [eco_output_net $net]
      [$inst findITerm $pin] connect $mapped($net)
    }
  }
  foreach {pin net} $new(pins,$inst_name) {
    if {![is_output_pin $master_name $pin]} {
      [$inst findITerm $pin] connect [eco_net $net]
    }
  }
}

proc eco_net {net} {
  global new mapped
  if {[info exists mapped($net)]} {
    return $mapped($net)
  }
  if {![info exists new(driver,$net)]} {
    set mapped($net) [port_net $net]
    return $mapped($net)
  }
  lassign $new(driver,$net) inst pin
  set master $new(master,$inst)
  if {[string match BUF* $master]} {
    set mapped($net) [eco_net [dict get $new(pins,$inst) A]]
  } elseif {[is_sequential $master]} {
    set iterm [[$::block findInst [db_name $inst]] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [eco_output_net $net]
    }
    set mapped($net) [$iterm getNet]
  } elseif {![string match TIE* $master] && [set reused [reusable_net $net]] ne ""} {
    set mapped($net) $reused
  } else {
    copy_cell $inst
  }
  return $mapped($net)
}

# New registers are made as their scan twins, as in the scan swap, and new
# clock gates as they are. Clock and scan pins are joined further on.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_clock_gates {}
foreach inst_name $new_registers {
  set master_name $new(master,$inst_name)
  if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    set master_name SDF${edge}x${drive}_$suffix
  }
  if {[string match ICG* $master_name]} {
    lappend new_clock_gates $inst_name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $inst_name]]
  lappend eco_cells [$inst getName]
  foreach {pin net} $new(pins,$inst_name) {
    if {[is_output_pin $new(master,$inst_name) $pin]} {
      [$inst findITerm $pin] connect [eco_output_net $net]
    }
  }
  if {[string match SDF* $master_name]} {
    [$inst findITerm SE] connect $scan_enable
  }
}

foreach inst_name $new_registers {
  set inst [$block findInst [db_name $inst_name]]
  foreach pin [endpoint_pins new $inst_name] {
    [$inst findITerm $pin] connect [eco_net [dict get $new(pins,$inst_name) $pin]]
  }
}

# Changed pins leave their old cones for the copies
foreach endpoint $changed_pins {
  lassign $endpoint inst_name pin net
  set iterm [[$block findInst [db_name $inst_name]] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend loose_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $net]
}

# An output port is taken at its port buffer's input, or at the port
foreach port $changed_ports {
  set bterm  [$block findBTerm $port]
  set driver [driver_iterm [$bterm getNet]]
  if {$driver ne "" && [string match output* [[$driver getInst] getName]]} {
    set sink [[$driver getInst] findITerm A]
  } else {
    set sink $bterm
  }
  lappend loose_nets [[$sink getNet] getName]
  $sink disconnect
  $sink connect [eco_net $port]
}
step_done cones

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# Cells whose outputs reach nothing go, back through their inputs until a
# register, macro, tap or live cell stops the sweep. Hold and repair
# buffers of the old cones go with them.
set removed_cells {}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc sweep_dead {net_names} {
  set work {}
  foreach name $net_names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set driver [driver_iterm $net]
    if {$driver ne ""} {
      lappend work [[$driver getInst] getName]
    }
  }
  while {[llength $work] > 0} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [is_sequential [$master getName]] || [string match TAPCELL* [$master getName]]
        || ![drives_nothing $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    if {[info exists ::start_cell($name)]} {
      lappend ::removed_cells $name
    }
    foreach net_name [lsort -unique $nets] {
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } elseif {[set driver [driver_iterm $net]] ne ""} {
        lappend work [[$driver getInst] getName]
      }
    }
  }
}

sweep_dead $loose_nets
set loose_nets {}
step_done sweep

# -----------------------------------------------------------------------------
# Check of the edited cones
# -----------------------------------------------------------------------------
# Every endpoint's cone in the database must give the new netlist's values
# in four further rounds. A cone that was taken as restructured and fails
# here is copied after all. Any other failure stops the ECO.
proc endpoint_mismatches {rounds} {
  global new
  set mismatches {}
  foreach inst_name $new(cells) {
    if {![is_sequential $new(master,$inst_name)]} {
      continue
    }
    set inst [$::block findInst [db_name $inst_name]]
    foreach pin [endpoint_pins new $inst_name] {
      set net [[$inst findITerm $pin] getNet]
      foreach round $rounds {
        if {$net eq "NULL" || [db_value $net $round] != [value new [dict get $new(pins,$inst_name) $pin] $round]} {
          lappend mismatches [list $inst_name $pin]
          break
        }
      }
    }
  }
  foreach port $new(outputs) {
    if {[string match scan_out* $port]} {
      continue
    }
    set net [[$::block findBTerm $port] getNet]
    foreach round $rounds {
      if {[db_value $net $round] != [value new $port $round]} {
        lappend mismatches [list "" $port]
        break
      }
    }
  }
  foreach round $rounds {
    array unset ::leaf_values_$round
    array unset ::new_value_$round
    array unset ::db_value_$round
  }
  return $mismatches
}

set late_changes {}
for {set pass 0} {1} {incr pass} {
  set mismatches [endpoint_mismatches [lmap index {0 1 2 3} {expr {"check_${pass}_$index"}}]]
  if {[llength $mismatches] == 0} {
    break
  }
  foreach mismatch $mismatches {
    lassign $mismatch inst_name pin
    set endpoint [expr {$inst_name eq "" ? $pin : "$inst_name/$pin"}]
    if {$endpoint ni $restructured || $pass > 2} {
      error "the database cone of $endpoint does not give the new netlist's values"
    }
    set restructured [lsearch -all -inline -not -exact $restructured $endpoint]
    lappend late_changes $endpoint
    if {$inst_name eq ""} {
      lappend changed_ports $pin
      set bterm  [$block findBTerm $pin]
      set driver [driver_iterm [$bterm getNet]]
      set sink [expr {$driver ne "" && [string match output* [[$driver getInst] getName]]
                      ? [[$driver getInst] findITerm A] : $bterm}]
      set net $pin
    } else {
      set net [dict get $new(pins,$inst_name) $pin]
      lappend changed_pins [list $inst_name $pin $net]
      set sink [[$block findInst [db_name $inst_name]] findITerm $pin]
    }
    if {[$sink getNet] ne "NULL"} {
      lappend loose_nets [[$sink getNet] getName]
      $sink disconnect
    }
    $sink connect [eco_net $net]
  }
  sweep_dead $loose_nets
  set loose_nets {}
}
puts "ECO: [llength $late_changes] restructured cones failed the check and were copied"
step_done check

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# New registers of a group's units join its bound by name, as at the
# release, and new logic joins a bound when all its loads lie in it. Every
# other new cell starts outside the bounds, because the bounds take in each
# cell that lies inside them.
foreach inst_name $new_registers {
  set owner [bound_owner $inst_name ::bound_units]
  if {$owner ne "other"} {
    [$block findGroup ${owner}_bound] addInst [$block findInst [db_name $inst_name]]
  }
}
for {set pass 0} {$pass < 10} {incr pass} {
  set joined 0
  foreach name $eco_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [bound_is_register $inst]} {
      continue
    }
    set owners {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend owners [bound_of [$load getInst]]
          }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          lappend owners ""
        }
      }
    }
    set owners [lsort -unique $owners]
    if {[llength $owners] == 1 && [lindex $owners 0] ne ""} {
      [$block findGroup [lindex $owners 0]] addInst $inst
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}

# A new cell starts at the mean of the drivers of its inputs and the loads
# of its outputs, leaving out clock, scan and the scan enable. Cells that
# reach no placed pin wait for their neighbours.
proc iterm_point {iterm} {
  if {![[$iterm getInst] isPlaced]} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  return [expr {$found ? [list $x $y] : {}}]
}

proc start_point {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $::scan_enable
        || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
        set point [iterm_point $other]
        if {$point ne ""} {
          lappend points $point
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# Lower left corner for a cell centred at x y, held inside its own bound and
# out of the others
proc bounded_location {inst x y} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin] + $width), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin] + $height), [$core yMax] - $height)}]
  set own [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$region getName] eq $own && ![inside $box $x $y]} {
        set x [expr {min(max($x, [$box xMin] + $width), [$box xMax] - $width)}]
        set y [expr {min(max($y, [$box yMin] + $height), [$box yMax] - $height)}]
      } elseif {[$region getName] ne $own && [inside $box $x $y]} {
        set x [expr {[$box xMin] - [$core xMin] > [$core xMax] - [$box xMax]
                     ? [$box xMin] - $width : [$box xMax] + $width}]
      }
    }
  }
  return [list [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]]
}

proc place_at_mean {inst} {
  set points [start_point $inst]
  if {[llength $points] == 0} {
    return 0
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $inst setLocation {*}[bounded_location $inst $x $y]
  $inst setPlacementStatus PLACED
  return 1
}

set waiting $eco_cells
while {[llength $waiting] > 0} {
  set left {}
  foreach name $waiting {
    if {![place_at_mean [$block findInst $name]]} {
      lappend left $name
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "new cells reach no placed pin: [lrange $left 0 9]"
  }
  set waiting $left
}

# The means are taken again with the new cells' own places, which draws
# chains of new cells together between their release ends.
for {set pass 0} {$pass < 20} {incr pass} {
  foreach name $eco_cells {
    place_at_mean [$block findInst $name]
  }
}

# A release net that the layout buffered is taken at the net of its tree
# nearest to the new pin, not at its root. The trees hold inverters too,
# so only nets behind an even number of them count. Hold buffers are not
# passed.
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![info exists ::start_cell([[$iterm getInst] getName])]} {
      continue
    }
    set point [iterm_point $iterm]
    if {$point ne ""} {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

proc nearest_tree_net {net x y} {
  set best $net
  set best_distance [net_distance $net $x $y]
  set seen [dict create [$net getName] 1]
  set work [list $net 0]
  while {[llength $work] > 0} {
    lassign [lrange $work end-1 end] net inverted
    set work [lrange $work 0 end-2]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master] || [string match hold* [$inst getName]]
          || ![info exists ::start_cell([$inst getName])]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      set next_inverted [expr {$inverted ^ [string match INV* $master]}]
      if {!$next_inverted} {
        set distance [net_distance $next $x $y]
        if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
          set best $next
          set best_distance $distance
        }
      }
      lappend work $next $next_inverted
    }
  }
  return $best
}

proc join_nearest_tree_nets {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![info exists ::start_pins([$net getName])]
          || [[$iterm getMTerm] getName] in {CLK SI}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set nearest [nearest_tree_net $net $x $y]
      if {$nearest ne $net} {
        $iterm disconnect
        $iterm connect $nearest
      }
    }
  }
}
join_nearest_tree_nets $eco_cells

# Release cells are locked, so that only new cells move
proc lock_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[info exists ::start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_start_cells]
detailed_placement
unlock_cells $locked
step_done placement

# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------
# A new register takes the leaf net of the nearest release register that
# shares its clock source in the new netlist: the same clock gate or the
# same root. A new clock gate takes that of the nearest release clock gate
# of its parent clock, and the registers behind it take its output. No tree
# is built. Clock gates sit on earlier nets of the trees than registers,
# so a register is never hung there, and a leaf takes at most four new
# sinks where another leaf of the source is at hand, so that its delay stays
# near the balanced one.
set leaf_room 4
proc clock_source {net} {
  global new
  while {[info exists new(driver,$net)]} {
    lassign $new(driver,$net) inst pin
    if {![string match BUF* $new(master,$inst)]} {
      break
    }
    set net [dict get $new(pins,$inst) A]
  }
  return $net
}

foreach inst_name $new(cells) {
  if {[is_sequential $new(master,$inst_name)] && [dict exists $new(pins,$inst_name) CLK]} {
    lappend clock_sinks([clock_source [dict get $new(pins,$inst_name) CLK]]) $inst_name
  }
}

set clock_report [open $reports/clocks.rpt w]
puts $clock_report [format "%-56s %-40s %-56s %8s" cell "leaf net" "nearest sink" "um"]
set clock_order $new_clock_gates
foreach inst_name $new_registers {
  if {$inst_name ni $new_clock_gates} {
    lappend clock_order $inst_name
  }
}
foreach inst_name $clock_order {
  set inst   [$block findInst [db_name $inst_name]]
  set source [clock_source [dict get $new(pins,$inst_name) CLK]]
  lassign [$inst getLocation] x y
  set best ""
  set gate [string match ICG* $new(master,$inst_name)]
  foreach {crowded any_kind} {0 0 1 0 1 1} {
    foreach sink $clock_sinks($source) {
      set other [$block findInst [db_name $sink]]
      if {$sink in $new_registers || $other eq "NULL" || [[$other findITerm CLK] getNet] eq "NULL"
          || (!$any_kind && [string match ICG* [[$other getMaster] getName]] != $gate)} {
        continue
      }
      set other_leaf [[[$other findITerm CLK] getNet] getName]
      if {!$crowded && [info exists new_sinks($other_leaf)] && $new_sinks($other_leaf) >= $leaf_room} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best ne ""} {
    set leaf [[$best findITerm CLK] getNet]
    set sink_name [$best getName]
  } elseif {[info exists new(driver,$source)] && [lindex $new(driver,$source) 0] in $new_clock_gates} {
    set leaf [[[$block findInst [db_name [lindex $new(driver,$source) 0]]] findITerm GCLK] getNet]
    set sink_name "(new clock gate)"
    set best_distance 0
  } else {
    error "no clock for $inst_name"
  }
  [$inst findITerm CLK] connect $leaf
  incr new_sinks([$leaf getName])
  puts $clock_report [format "%-56s %-40s %-56s %8.1f" [$inst getName] [$leaf getName] $sink_name \
    [microns $best_distance]]
}
close $clock_report
step_done clocks

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The release chains are read from the stitching report. A removed
# register's neighbours are joined, and each new flop joins a chain next to
# a near flop of its own domain, so that no lockup latch is needed.
set chain_count 8
set chain_report [open $build/scan_stitch/chains.rpt]
set chain -1
while {[gets $chain_report line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set chains($chain) {}
  } elseif {[regexp {^  flop (\S+) (\S+)$} $line -> name domain]} {
    lappend chains($chain) $name
    set scan_kind($name) flop
    set scan_domain($name) $domain
  } elseif {[regexp {^  latch (\S+) (\S+) (\S+)$} $line -> name from to]} {
    lappend chains($chain) $name
    set scan_kind($name) latch
    set scan_domain($name) [list $from $to]
  }
}
close $chain_report

# Scan input of the element at a position of a chain, or the chain's
# scan_out port (its port buffer's input) behind the last element
proc scan_sink {chain position} {
  set members $::chains($chain)
  if {$position < [llength $members]} {
    set name [lindex $members $position]
    return [[$::block findInst $name] findITerm [expr {$::scan_kind($name) eq "flop" ? "SI" : "D"}]]
  }
  set bterm  [$::block findBTerm "scan_out\[$chain\]"]
  set driver [driver_iterm [$bterm getNet]]
  if {$driver ne "" && [string match output* [[$driver getInst] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc scan_output {name} {
  set inst [$::block findInst $name]
  set pin  [expr {$::scan_kind($name) eq "flop" ? "QN" : "Q"}]
  if {[[$inst findITerm $pin] getNet] eq "NULL"} {
    [$inst findITerm $pin] connect [odb::dbNet_create $::block [db_name eco_scan_$name]]
  }
  return [[$inst findITerm $pin] getNet]
}

# The sink at the position takes the inserted flop's output, and the
# flop takes the sink's old net.
proc scan_insert {chain position name} {
  set sink [scan_sink $chain $position]
  set net  [$sink getNet]
  $sink disconnect
  [[$::block findInst $name] findITerm SI] connect $net
  $sink connect [scan_output $name]
  set ::chains($chain) [linsert $::chains($chain) $position $name]
}

proc scan_remove {chain position} {
  set name [lindex $::chains($chain) $position]
  set net  [[[$::block findInst $name] findITerm SI] getNet]
  set sink [scan_sink $chain [expr {$position + 1}]]
  lappend ::loose_nets [[$sink getNet] getName] [$net getName]
  $sink disconnect
  $sink connect $net
  set ::chains($chain) [lreplace $::chains($chain) $position $position]
}

proc chain_length {chain} {
  set length 0
  foreach name $::chains($chain) {
    if {$::scan_kind($name) eq "flop"} {
      incr length
    }
  }
  return $length
}

# Removed registers leave their chains first
foreach inst_name $removed_registers {
  set name [db_name $inst_name]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position [lsearch -exact $chains($chain) $name]
    if {$position >= 0} {
      scan_remove $chain $position
    }
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend loose_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend removed_cells $name
}

# A new flop goes in front of a flop of its domain, so that it takes over
# that flop's scan input net with its hold buffers and drives the flop
# directly. Flops on the new flop's own clock leaf come first, since a hop
# between two leaves needs hold buffers in shift mode, then flops within
# the reach of the nearest one, on the shortest chain among them.
set scan_reach [dbu 10.0]
set scan_report [open $reports/scan.rpt w]
foreach inst_name $new_registers {
  set name [db_name $inst_name]
  set inst [$block findInst $name]
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_domain $inst]
  set leaf   [[$inst findITerm CLK] getNet]
  set scan_domain($name) $domain
  set scan_kind($name) flop
  lassign [$inst getLocation] x y
  set near {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach member $chains($chain) {
      if {$scan_kind($member) ne "flop" || $scan_domain($member) ne $domain} {
        continue
      }
      set other [$block findInst $member]
      lassign [$other getLocation] member_x member_y
      set other_leaf [expr {[[$other findITerm CLK] getNet] eq $leaf ? 0 : 1}]
      lappend near [list $other_leaf [expr {abs($member_x - $x) + abs($member_y - $y)}] $chain $member]
    }
  }
  if {[llength $near] == 0} {
    error "no scan flop of $domain for $name"
  }
  set near  [lsort -integer -index 0 [lsort -integer -index 1 $near]]
  set reach [expr {[lindex $near 0 1] + $scan_reach}]
  set best  [lindex $near 0]
  foreach entry $near {
    if {[lindex $entry 0] != [lindex $best 0] || [lindex $entry 1] > $reach} {
      break
    }
    if {[chain_length [lindex $entry 2]] < [chain_length [lindex $best 2]]} {
      set best $entry
    }
  }
  lassign $best other_leaf distance chain member
  scan_insert $chain [lsearch -exact $chains($chain) $member] $name
  puts $scan_report [format "%-56s chain %d before %-56s %6.1f um%s" $name $chain $member [microns $distance] \
    [expr {$other_leaf ? ", other leaf" : ""}]]
}

# The chains are balanced again by moving flops across the ends of
# neighbouring chains, where both ends are flops of one domain. These
# flops lie next to each other, since the release cut one serpentine into
# the eight chains. Of all splits of the remainder the one that moves
# fewest flops is taken.
proc boundary_move {chain count apply} {
  upvar 1 trial trial
  set next [expr {$chain + 1}]
  if {$count > 0} {
    set block_members [lrange $trial($chain) end-[expr {$count - 1}] end]
    set other [lindex $trial($next) 0]
    set rest  [lindex $trial($chain) end-$count]
  } else {
    set block_members [lrange $trial($next) 0 [expr {-$count - 1}]]
    set other [lindex $trial($chain) end]
    set rest  [lindex $trial($next) [expr {-$count}]]
  }
  foreach name [concat $block_members [list $other $rest]] {
    if {$name eq "" || $::scan_kind($name) ne "flop" || $::scan_domain($name) ne $::scan_domain($other)} {
      return 0
    }
  }
  set tail [expr {$count > 0 ? $rest : [lindex $block_members end]}]
  if {[crosses_domain [$::block findInst $tail]]} {
    return 0
  }
  if {$apply} {
    set first [$::block findInst [lindex $block_members 0]]
    set last  [lindex $block_members end]
    if {$count > 0} {
      set out_sink [scan_sink $chain [llength $::chains($chain)]]
      set head_si  [[$::block findInst $other] findITerm SI]
      set rest_net [[$first findITerm SI] getNet]
      set in_net   [$head_si getNet]
      foreach pin [list $out_sink $head_si [$first findITerm SI]] {
        lappend ::loose_nets [[$pin getNet] getName]
        $pin disconnect
      }
      $out_sink connect $rest_net
      [$first findITerm SI] connect $in_net
      $head_si connect [scan_output $last]
      set ::chains($chain) [lrange $::chains($chain) 0 end-$count]
      set ::chains($next)  [concat $block_members $::chains($next)]
    } else {
      set out_sink [scan_sink $chain [llength $::chains($chain)]]
      set rest_si  [[$::block findInst $rest] findITerm SI]
      set tail_net [$out_sink getNet]
      set in_net   [[$first findITerm SI] getNet]
      foreach pin [list $out_sink $rest_si [$first findITerm SI]] {
        lappend ::loose_nets [[$pin getNet] getName]
        $pin disconnect
      }
      [$first findITerm SI] connect $tail_net
      $out_sink connect [scan_output $last]
      $rest_si connect $in_net
      set ::chains($chain) [concat $::chains($chain) $block_members]
      set ::chains($next)  [lrange $::chains($next) [expr {-$count}] end]
    }
  }
  set trial($chain) [expr {$count > 0 ? [lrange $trial($chain) 0 end-$count] : [concat $trial($chain) $block_members]}]
  set trial($next)  [expr {$count > 0 ? [concat $block_members $trial($next)] : [lrange $trial($next) [expr {-$count}] end]}]
  return 1
}

proc balance_flows {longer} {
  set total 0
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    incr total [chain_length $chain]
  }
  set base [expr {$total / $::chain_count}]
  set flow 0
  set flows {}
  for {set chain 0} {$chain < $::chain_count - 1} {incr chain} {
    incr flow [expr {[chain_length $chain] - $base - ($chain in $longer ? 1 : 0)}]
    lappend flows $flow
  }
  return $flows
}

proc subsets {items size} {
  if {$size == 0} {
    return [list {}]
  }
  set result {}
  for {set index 0} {$index <= [llength $items] - $size} {incr index} {
    foreach rest [subsets [lrange $items [expr {$index + 1}] end] [expr {$size - 1}]] {
      lappend result [concat [list [lindex $items $index]] $rest]
    }
  }
  return $result
}

set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr total [chain_length $chain]
}
set best_flows ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend all_chains $chain
}
foreach longer [subsets $all_chains [expr {$total % $chain_count}]] {
  set flows [balance_flows $longer]
  array set trial [array get chains]
  set feasible 1
  set chain 0
  foreach flow $flows {
    if {$flow != 0 && ![boundary_move $chain $flow 0]} {
      set feasible 0
      break
    }
    incr chain
  }
  set cost [tcl::mathop::+ {*}[lmap flow $flows {expr {abs($flow)}}]]
  if {$feasible && ($best_flows eq "" || $cost < $best_cost)} {
    set best_flows $flows
    set best_cost  $cost
  }
}
if {$best_flows eq ""} {
  error "the chains cannot be balanced without a new lockup latch"
}
array set trial [array get chains]
set chain 0
foreach flow $best_flows {
  if {$flow != 0} {
    boundary_move $chain $flow 1
    puts $scan_report [format "%d flops moved from chain %d to chain %d" [expr {abs($flow)}] \
      [expr {$flow > 0 ? $chain : $chain + 1}] [expr {$flow > 0 ? $chain + 1 : $chain}]]
  }
  incr chain
}
close $scan_report

# The report in the stitching report's format
set chain_report [open $reports/chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $chain_report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [chain_length $chain]"
  foreach name $chains($chain) {
    if {$scan_kind($name) eq "flop"} {
      puts $chain_report "  flop $name $scan_domain($name)"
    } else {
      puts $chain_report "  latch $name [join $scan_domain($name)]"
    }
  }
  if {[crosses_domain [$block findInst [lindex $chains($chain) end]]]} {
    error "chain $chain ends on a synchronizer stage"
  }
}
close $chain_report

sweep_dead $loose_nets
set loose_nets {}
join_nearest_tree_nets $eco_cells
step_done scan

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Release cells are locked, so repair neither moves nor resizes them, and it
# rebuilds, removes and clones no logic and leaves the clock trees alone. It
# works on the few cells of failing paths, at a higher price of period in
# area than the default, without which it stops short of the small misses
# that the copied cones leave. The settings are cleared again before the
# database is written.
set_opt_config -keep_logic 1 -keep_tie_cells 1 -keep_port_buffers 1 -area_per_period 20

global_route -end_incremental -congestion_report_file $reports/congestion_placed.rpt
estimate_parasitics -global_routing
report_scenes $reports/slack_placed.rpt

# The margins are the release's. scan_en is freed for the repair of slew,
# and the hold delay cells for hold repair alone. Hold repair mends only
# the ends that miss the margin: the release left over a hundred ends just
# at it, and padding them again added a buffer to each for nothing.
global_route -start_incremental
set locked [lock_start_cells]
unset_case_analysis [get_ports scan_en]
repair_design
reread_constraints
repair_timing -setup -few_cells -skip_cell_moves -skip_last_gasp -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -hold_missed_only -skip_cell_moves
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
reset_opt_config -keep_logic -keep_tie_cells -keep_port_buffers -area_per_period

# Cells that repair added are new cells too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)] && $name ni $eco_cells} {
    lappend eco_cells $name
  }
}
join_bounds
detailed_placement
unlock_cells $locked
check_placement

# No release cell may have moved, and none may have grown
set moved 0
set resized 0
set grown 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    continue
  }
  lassign $start_cell($name) master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "moved: $name"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    if {[[$inst getMaster] getWidth] > [[$db findMaster $master] getWidth]} {
      puts "grew: $name from $master to [[$inst getMaster] getName]"
      incr grown
    }
  }
}
if {$moved > 0 || $grown > 0} {
  error "$moved release cells moved and $grown grew"
}
step_done repair

# -----------------------------------------------------------------------------
# Incremental global routing
# -----------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed anew from the
# incremental global routes, and so does every net of a release cell whose
# master changed other than in threshold. New nets have no wires yet.
set resized_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_cell($name)] && [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
      ne [regsub {_ASAP7_75t_[A-Z]+$} [lindex $start_cell($name) 0] {}]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set resized_nets [[$iterm getNet] getName] 1
      }
    }
  }
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![info exists start_pins($name)]} {
    lappend rerouted $name
  } elseif {[net_pins $net] ne $start_pins($name) || [dict exists $resized_nets $name]} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes $reports/slack_global.rpt

# Detailed routing is started only on a route that nearly meets setup at SS,
# as at the release.
set setup_floor -20.0
set worst [worst_slack -max -scene ss_func]
if {$worst < $setup_floor} {
  error "setup at SS is $worst ps after repair on the global routes, below $setup_floor ps"
}

# Scratch copy for routing runs from here
file mkdir $build/eco/repaired
write_db $build/eco/repaired/$design.odb
set channel [open $build/eco/repaired/rerouted.txt w]
puts $channel [join $rerouted "\n"]
close $channel
step_done global_route

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# The macro pin keepouts of the release routing, taken out again after it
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

# A pin without an access point (DRT-1231) can stop the router on a net that
# was not touched. Its net loses its wires too, and the route runs again.
if {[catch {detailed_route -output_drc $reports/drc.rpt -verbose 1} message]} {
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  puts "ECO: $message"
  foreach {match pin} [regexp -all -inline {No access point for (\S+)\.} $message] {
    lassign [split $pin /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  detailed_route -output_drc $reports/drc.rpt -verbose 1
}

foreach obstruction $pin_keepout {
  odb::dbObstruction_destroy $obstruction
}
step_done detailed_route

# -----------------------------------------------------------------------------
# Fill and final views
# -----------------------------------------------------------------------------
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

save_stage $stage
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} \
  $build/$stage/$design.v

# Cell counts as for the release
proc cell_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach kind {cells hold clock slvt} {
  set count($kind) 0
  set area($kind)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} $name]} {
    continue
  }
  set kinds cells
  if {[string match hold* [$inst getName]]} {
    lappend kinds hold
  }
  if {[string match clkbuf* [$inst getName]]} {
    lappend kinds clock
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    lappend kinds slvt
  }
  foreach kind $kinds {
    incr count($kind)
    set area($kind) [expr {$area($kind) + [cell_area $master]}]
  }
}
set report [open $reports/cells.rpt w]
puts $report [format "%-24s %8s %10s %8s" kind cells "area um2" "area %"]
foreach kind {cells hold clock slvt} {
  puts $report [format "%-24s %8d %10.1f %8.2f" $kind $count($kind) $area($kind) \
    [expr {100.0 * $area($kind) / $area(cells)}]]
}
close $report
step_done views

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Extraction drops the router's patches, so it runs after the stage is saved.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $reports/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/hold_paths.rpt

# Tracks above capacity in a congestion report, and router violations
proc overflow {file} {
  set channel [open $file]
  set edges  0
  set tracks 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr tracks [expr {$usage - $capacity}]
    }
  }
  close $channel
  return [list $edges $tracks]
}
set channel [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

set added 0
foreach inst [$block getInsts] {
  if {![info exists start_cell([$inst getName])] && ![regexp {^FILLER} [[$inst getMaster] getName]]} {
    incr added
  }
}

set report [open $reports/changes.rpt w]
foreach {title items} [list \
    "new registers and clock gates" $new_registers \
    "new clock gates" $new_clock_gates \
    "changed register, clock gate and macro pins" [lmap endpoint $changed_pins {join [lrange $endpoint 0 1] /}] \
    "changed output ports" $changed_ports \
    "restructured pins copied after the check" $late_changes \
    "removed registers" $removed_registers \
    "pins whose cones synthesis restructured without a change of function" $restructured \
    "removed cells" $removed_cells] {
  puts $report "# $title: [llength $items]"
  foreach item $items {
    puts $report "  $item"
  }
}
close $report
step_done reports

set report [open $reports/eco.rpt w]
puts $report [format "%-44s %8d" "endpoints compared" $endpoint_count]
puts $report [format "%-44s %8d" "endpoints that differ in structure" [llength $candidates]]
puts $report [format "%-44s %8d" "  of them in their leaves" $leaves_differ]
puts $report [format "%-44s %8d" "  of them in simulated values alone" [expr {[dict size $differing] - $leaves_differ}]]
puts $report [format "%-44s %8d" "endpoints changed, pins and ports" [expr {[llength $changed_pins] + [llength $changed_ports]}]]
puts $report [format "%-44s %8d" "endpoints restructured alone" [llength $restructured]]
puts $report [format "%-44s %8d" "  copied after the check of the cones" [llength $late_changes]]
puts $report [format "%-44s %8d" "release nets not reused, other function" $refused_reuse]
puts $report [format "%-44s %8d" "new registers and clock gates" [llength $new_registers]]
puts $report [format "%-44s %8d" "removed registers" [llength $removed_registers]]
puts $report [format "%-44s %8d" "cells added" $added]
puts $report [format "%-44s %8d" "cells removed" [llength $removed_cells]]
puts $report [format "%-44s %8d" "release cells resized" $resized]
puts $report [format "%-44s %8d" "nets routed anew" [llength [lsort -unique $rerouted]]]
puts $report [format "%-44s %8s" "global route overflow, placed, areas/tracks" [join [overflow $reports/congestion_placed.rpt] /]]
puts $report [format "%-44s %8s" "global route overflow, repaired, areas/tracks" [join [overflow $reports/congestion.rpt] /]]
puts $report [format "%-44s %8d" "router violations" $violations]
puts $report ""
puts $report [format "%-44s %8s" step seconds]
foreach {step seconds} $step_times {
  puts $report [format "%-44s %8.1f" $step $seconds]
}
close $report
