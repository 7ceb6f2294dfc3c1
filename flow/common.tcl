# -----------------------------------------------------------------------------
# common.tcl : loading and saving of layout stages
# -----------------------------------------------------------------------------
set design $::env(DESIGN)
set build  $::env(BUILD)

proc read_libraries {} {
  foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
  }
}

proc load_stage {stage {timing 1}} {
  read_libraries
  read_db $::build/$stage/$::design.odb
  if {$timing} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db  $::build/$stage/$::design.odb
  write_def $::build/$stage/$::design.def
}

# Options of a layout variant, given as key=value words in FLOW_OPTIONS.
# Without them every stage builds the release's layout.
proc flow_option {name default} {
  if {[info exists ::env(FLOW_OPTIONS)]} {
    foreach item $::env(FLOW_OPTIONS) {
      if {[regexp {^([^=]+)=(.*)$} $item -> key value] && $key eq $name} {
        return $value
      }
    }
  }
  return $default
}

# Slew margin of repair_design in percent (option slew_margin). The
# sign-off extraction reads slews a few ps above the layout tool's estimate,
# so a variant may ask for headroom below the library's limit.
proc design_repair_options {} {
  set margin [flow_option slew_margin 0]
  if {$margin > 0} {
    return [list -slew_margin $margin]
  }
  return {}
}

# Routability-driven global placement (option routability), for a build
# whose first global route leaves overflow where the cells stand densest.
proc placement_options {} {
  if {[flow_option routability 0]} {
    return [list -routability_driven]
  }
  return {}
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

source flow/bounds.tcl
