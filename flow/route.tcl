# Detailed routing, with antenna repair between rounds

source flow/routing_common.tcl
load_routed_stage grt

# Route
set route_args [list -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -verbose 1]
detailed_route {*}$route_args -droute_end_iter 64

# Antennas
# Each round of repair reroutes the changed nets. The router would otherwise
# spend its full count of passes again on the violations that the first
# round left, so later rounds get eight.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 20 -allow_congestion
  detailed_route {*}$route_args -droute_end_iter 8
}
check_antennas -report_file $build_dir/route_antennas.rpt
global_connect
save_stage route
