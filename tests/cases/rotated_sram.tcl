# Bad input for scripts/check_floorplan.tcl: the placed partition with one inner-row SRAM turned to R0
# Usage: openroad -exit -no_init tests/cases/rotated_sram.tcl, then
#   LEVEL=correlator ODB=build/flow/cases/rotated_sram.odb openroad -exit -no_init scripts/check_floorplan.tcl
# which must report FAIL for the SRAM's orientation and exit 1.

read_db build/correlator/place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *profile_b0_k1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
file mkdir build/flow/cases
write_db build/flow/cases/rotated_sram.odb
