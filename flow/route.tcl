# Detailed routing

source flow/routing_common.tcl
load_routed_stage grt

# Route
# The router settles between 100 and 350 violations after about twenty
# passes, in the crowded lanes beside the SRAM channel's mouth, and later
# passes take up to 15 minutes each without clearing them. Antennas are
# repaired at global routing, and a repair after detailed routing, which
# moves cells for its diodes, cost another 40 minutes of passes in the first
# run, so the check here only reports.
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1 \
  -droute_end_iter 20
check_antennas -report_file $build_dir/route_antennas.rpt
global_connect
save_stage route
