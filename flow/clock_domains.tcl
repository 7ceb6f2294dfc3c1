# -----------------------------------------------------------------------------
# clock_domains.tcl : functional clock domain of each register
# -----------------------------------------------------------------------------
# The domain of a clock pin is the functional clock port that reaches it
# through buffers, inverters, clock gates and the scan clock muxes.

set scan_clock_port scan_clk

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_clock_ports {net} {
  global clock_ports_of_net
  set name [$net getName]
  if {[info exists clock_ports_of_net($name)]} {
    return $clock_ports_of_net($name)
  }
  set clock_ports_of_net($name) {}

  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  set driver [driver_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs [input_iterms $inst]
    }
    foreach iterm $inputs {
      lappend ports {*}[net_clock_ports [$iterm getNet]]
    }
  }

  set ports [lsort -unique $ports]
  set clock_ports_of_net($name) $ports
  return $ports
}

proc clock_domain {inst} {
  global scan_clock_port
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  set domains {}
  foreach port [net_clock_ports [$pin getNet]] {
    if {[string match *_clk $port] && $port ne $scan_clock_port} {
      lappend domains $port
    }
  }
  if {[llength $domains] != 1} {
    return ""
  }
  return [lindex $domains 0]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x\d+_ASAP7} [[$inst getMaster] getName]]
}

proc is_lockup_latch {inst} {
  return [regexp {^DLLx\d+_ASAP7} [[$inst getMaster] getName]]
}

# A register whose D input sees, within two gates, a register of another
# domain or a reset port is a synchronizer's first stage (or captures held
# data across domains). No scan chain may end on one.
proc crosses_domain {inst} {
  set domain [clock_domain $inst]
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match *_rst_n [$bterm getName]]} {
          return 1
        }
      }
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[$source isBlock]} {
        continue
      }
      if {[$source findITerm CLK] ne "NULL" && ![string match ICG* [[$source getMaster] getName]]} {
        if {[clock_domain $source] ne $domain} {
          return 1
        }
        continue
      }
      lappend next {*}[input_iterms $source]
    }
    set frontier $next
  }
  return 0
}
