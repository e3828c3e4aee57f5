# Fill and detailed routing, with antenna repair between rounds

source flow/routing_common.tcl
load_routed_stage grt

# Route
set route_args [list -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each round of repair reroutes the changed nets.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 20 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/route_antennas.rpt
global_connect
save_stage route
