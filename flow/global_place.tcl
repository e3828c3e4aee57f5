# Global placement and scan stitching

source flow/common.tcl
load_stage pdn

global_placement -timing_driven -density $place_density($level) -pad_left 1 -pad_right 1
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
