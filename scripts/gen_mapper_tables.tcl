#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# gen_mapper_tables.tcl : decibel tables of the mapper
# ------------------------------------------------------------------------------
# Usage: tclsh scripts/gen_mapper_tables.tcl [rtl folder]

set script_dir [file dirname [file normalize [info script]]]
set rtl_dir    [file join $script_dir .. rtl]
if {[llength $argv] > 0} {
  set rtl_dir [lindex $argv 0]
}

# Table values are Q.10 dB
set value_scale 1024.0
set value_bits  12

proc db {ratio} {
  return [expr {10.0 * log10($ratio)}]
}

proc write_table {path module banner input_name input_bits output_name entries} {
  global value_bits
  set rule "// [string repeat - 77]"
  set file [open $path w]
  puts $file $rule
  puts $file "// [file tail $path] : $banner"
  puts $file $rule
  puts $file "module $module ("
  puts $file [format "  input  logic %-7s %s," "\[[expr {$input_bits - 1}]:0\]" $input_name]
  puts $file [format "  output logic %-7s %s" "\[[expr {$value_bits - 1}]:0\]" $output_name]
  puts $file ");"
  puts $file ""
  puts $file "  always_comb begin"
  puts $file "    case ($input_name)"
  foreach {index value} $entries {
    set label [format "%d'd%d:" $input_bits $index]
    puts $file [format "      %-9s %s = %d'd%d;" $label $output_name $value_bits $value]
  }
  puts $file [format "      %-9s %s = '0;" "default:" $output_name]
  puts $file "    endcase"
  puts $file "  end"
  puts $file ""
  puts $file "endmodule"
  close $file
}

# ------------------------------------------------------------------------------
# Mantissa table
# ------------------------------------------------------------------------------
# Entry f holds 10 log10(1 + f/128) at the middle of its interval, so the
# truncated mantissa is off by at most half a step.
set entries {}
for {set index 0} {$index < 128} {incr index} {
  set value [db [expr {1.0 + ($index + 0.5) / 128.0}]]
  lappend entries $index [expr {round($value * $value_scale)}]
}
write_table [file join $rtl_dir rlm_db_table.sv] rlm_db_table \
  "mantissa to dB, from gen_mapper_tables.tcl" mantissa 7 decibel $entries

# ------------------------------------------------------------------------------
# Power sum correction
# ------------------------------------------------------------------------------
# 10 log10(1 + 10^(-h/10)) for a gap h >= 0 dB between two powers. Entries 0 to
# 255 step 1/32 dB up to 8 dB, entries 256 to 511 step 1/4 dB up to 64 dB, and
# the rest read 0. The slope is below 0.14 past 8 dB, which allows the coarser
# step.
proc correction {gap} {
  return [db [expr {1.0 + pow(10.0, -$gap / 10.0)}]]
}

set entries {}
for {set index 0} {$index < 256} {incr index} {
  set value [correction [expr {($index + 0.5) / 32.0}]]
  lappend entries $index [expr {round($value * $value_scale)}]
}
for {set index 32} {$index < 256} {incr index} {
  set value [expr {round([correction [expr {($index + 0.5) / 4.0}]] * $value_scale)}]
  if {$value > 0} {
    lappend entries [expr {256 + $index}] $value
  }
}
write_table [file join $rtl_dir rlm_db_sum_table.sv] rlm_db_sum_table \
  "power sum correction in dB, from gen_mapper_tables.tcl" gap_index 9 correction $entries
