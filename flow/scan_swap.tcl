# -----------------------------------------------------------------------------
# scan_swap.tcl : flip-flops replaced by their scan twins
# -----------------------------------------------------------------------------
source flow/common.tcl

# No constraints are read, because they would still name the instances that
# the swap replaces.
load_stage floorplan 0

set block [ord::get_db_block]
set db    [ord::get_db]

# Every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt.
# The twin has the same D, CLK and QN pins plus SE and SI, so the instance
# is made anew under its old name and rewired pin by pin. Synchronizer and
# macro connections are untouched.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${inst_name}__scan]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  foreach pin {VDD VSS} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }

  # SI waits on the scan enable net until the chains are stitched, which
  # ties it low in function and pulls no flop toward a tie cell.
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}
puts "Scan swap: $swapped flip-flops replaced"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
if {$left > 0} {
  error "$left flip-flops have no scan twin"
}

save_stage scan_swap
