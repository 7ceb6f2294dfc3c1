# -----------------------------------------------------------------------------
# damage_db.tcl : database copies with one connection removed
# -----------------------------------------------------------------------------
set damage $::env(CASE_DAMAGE)
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

switch -- $damage {
  scan_en {
    set iterms [[[$block findBTerm scan_en] getNet] getITerms]
  }
  first_stage_clock {
    set iterms {}
    foreach inst [$block getInsts] {
      if {[regexp {^u_hand1\.u_request_sync\.stage\\?\[0\\?\]} [$inst getName]]} {
        lappend iterms [$inst findITerm CLK]
      }
    }
  }
  default {
    error "unknown damage $damage"
  }
}
if {[llength $iterms] == 0} {
  error "nothing to disconnect for $damage"
}
foreach iterm $iterms {
  $iterm disconnect
}
puts "$damage: [llength $iterms] pins disconnected"

write_db $::env(CASE_DB_OUT)
