# Damaged floorplan for scripts/check_floorplan.tcl: the register on u_ref_a's din0[0] moved 400 um away
# expect: pin_registers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_ref_a.* [$inst getName]]} continue
  set register [[[[$inst findITerm din0\[0\]] getNet] getFirstOutput] getInst]

  # Repair may have put buffers between the register and the pin.
  while {[string match sky130_fd_sc_hd__buf_* [[$register getMaster] getName]]} {
    set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
  }
  lassign [$register getLocation] x y
  $register setLocation [expr {$x + 400 * [$block getDbUnitsPerMicron]}] $y
}
