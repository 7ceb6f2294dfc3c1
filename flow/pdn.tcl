# -----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 pins
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513

# M7 pairs flank both sides of each band, and the pairs between the bands
# are spread evenly at about 10.8 um. Each strap offset is to the centre of
# the pair's first strap, which is VSS.
set m7_width   0.544
set m7_spacing 0.256
set m7_gap     0.3
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
set m7_before  [expr {$m7_gap + $m7_pair - $m7_width / 2}]
set m7_after   [expr {$m7_gap + $m7_width / 2}]

set m7_first [expr {$band_urx(u_buffer1) + $m7_after - $core_llx}]
set m7_last  [expr {$band_llx(u_buffer2) - $m7_before - $core_llx}]
set m7_count [expr {round(($m7_last - $m7_first) / 10.8)}]
set m7_pitch [expr {($m7_last - $m7_first) / $m7_count}]

foreach offset [list [expr {$band_llx(u_buffer1) - $m7_before - $core_llx}] \
                     [expr {$band_urx(u_buffer2) + $m7_after - $core_llx}]] {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_first -number_of_straps [expr {$m7_count + 1}]

# M8 and M9 carry power alone, so they are dense. The M9 straps are the
# block's supply pins.
add_pdn_stripe -grid core -layer M8 -width 1.2   -spacing 1.5   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays between M6 and M7 and between M8 and M9 break the
# via spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Macros
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {2.0 1.8 2.0 1.8}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
