# Detailed routing of the top

source flow/routing_common.tcl
load_routed_stage grt

# Route
# With the spines reserved for logic within reach of the band, global
# routing of the top overflows on a few hundred edges rather than 3,324
# (R25), and the router gets eight passes. In R25 four passes over the
# crowded spines left 41,487, 20,829, 19,979 and 11,145 violations and took
# 2 hours 12 minutes. The repair stage after this one routes again.
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1 \
  -droute_end_iter 7
check_antennas -report_file $build_dir/route_antennas.rpt
global_connect
save_stage route
