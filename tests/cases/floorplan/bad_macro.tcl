# Damaged floorplan for scripts/check_floorplan.tcl: u_ref_a unflipped and pushed into u_prod_a
# expect: macro_overlap
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_ref_a.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {$x + 250 * [$block getDbUnitsPerMicron]}] $y
  }
}
