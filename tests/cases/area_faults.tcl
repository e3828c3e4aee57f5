# Bad inputs for scripts/area_targets.tcl, one fault each
# Usage: FAULT=channel|hold [ODB=...] [OUTPUT=...] openroad -exit -no_init tests/cases/area_faults.tcl, then
#   LEVEL=sawyer_ps|correlator ODB=<OUTPUT> openroad -exit -no_init scripts/area_targets.tcl
# which must exit 1 with a FAIL line for a plain channel of 30.00 um (channel)
# or for the hold buffers (hold).

set fault $::env(FAULT)
set level [expr {$fault eq "channel" ? "sawyer_ps" : "correlator"}]
set source_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/place.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "build/areachk/cases/$fault.odb"}]
read_db $source_db
set block [ord::get_db_block]

# u_correlator0 moved 30 um east, off the west core edge, into rows cut for it
if {$fault eq "channel"} {
  set inst [$block findInst u_correlator0]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 30.0]}] $y
  $inst setPlacementStatus FIRM
}

# Every sg13g2_buf_1 turned into a delay cell, and 2,500 unplaced buffers
# named as hold repair names its own. Either alone stays under 10% of the
# partition's cell area, both together reach about 13%, so the check must
# count by master and by name.
if {$fault eq "hold"} {
  set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
      $inst swapMaster $delay
    }
  }
  set buffer [[ord::get_db] findMaster sg13g2_buf_8]
  for {set index 0} {$index < 2500} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
  }
}

file mkdir [file dirname $output]
write_db $output
