# Detailed routing of the top

source flow/routing_common.tcl
load_routed_stage grt

# Route
# The router's first pass over the top took 22 minutes on eight threads and
# left 29,817 violations (R24), a third of them on Metal5 and TopMetal1 over
# the partitions, and its later passes take about as long. The top stops
# after iteration 3, its fourth pass, so that a routed database, its GDS and
# a sign-off run exist; what the router leaves is counted at sign-off and
# listed. In R25 the four passes left 41,487, 20,829, 19,979 and 11,145
# violations and took 2 hours 12 minutes.
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1 \
  -droute_end_iter 3
check_antennas -report_file $build_dir/route_antennas.rpt
global_connect
save_stage route
