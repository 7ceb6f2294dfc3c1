# -----------------------------------------------------------------------------
# write_netlist.tcl : logic netlist of a stage from its DEF
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(NETLIST_DEF)

# Taps, fill and decap carry no signal pin and have no model, so they are
# left out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "Left out: [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST_V)
