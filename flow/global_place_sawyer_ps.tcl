# Top global placement and scan stitching

source flow/common.tcl
load_stage pdn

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
