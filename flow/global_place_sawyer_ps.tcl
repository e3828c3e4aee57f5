# Top global placement and scan stitching

source flow/common.tcl
load_stage pdn

# Pass-through stations
# Station 1 sits in the spine below the north pins, station 2 at the band's
# centre and station 3 in the spine above the south pins, each in a fence of
# its own. Left free, the placer pulled stations 2 and 3 into the north spine,
# and the 130-bit bus ran the length of the spine twice.
set die [[block] getDieArea]
set core [[block] getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set band_bottom [[[[block] findInst u_correlator2] getBBox] yMax]
proc station_fence {station x0 y0 x1 y1} {
  set region [odb::dbRegion_create [block] station$station]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region station$station]
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match station${station}_* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    fail "no registers of station $station"
  }
  puts "station $station: $count cells in a fence"
}
station_fence 1 [expr {$centre_x - [um 40]}] [expr {[$core yMax] - [um 240]}] \
  [expr {$centre_x + [um 40]}] [expr {[$core yMax] - [um 40]}]
station_fence 2 [expr {$centre_x + [um 20]}] [expr {$band_bottom + [um 4]}] \
  [expr {$centre_x + [um 170]}] [expr {$band_bottom + [um 94]}]
station_fence 3 [expr {$centre_x - [um 40]}] [expr {[$core yMin] + [um 20]}] \
  [expr {$centre_x + [um 40]}] [expr {[$core yMin] + [um 220]}]

# The band and the spine are long, narrow channels that carry the buses as
# well as the logic. Packed to 0.8, the spine's rows filled to 95% and global
# routing overflowed on 24,000 gcell edges. The placer now spreads the cells
# close to the level's utilization and inflates those in crowded places.
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1
source flow/ties.tcl
global_connect

source flow/scan_stitch.tcl

# A buffer at each port, so that no inside pin drives or loads the outside.
# It comes after the chains, whose ends replace the scan outputs' tie cells.
buffer_ports
global_connect

source flow/checks.tcl

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage global_place
