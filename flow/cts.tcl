# Partition clock tree and timing repair against the propagated clock

source flow/routing_common.tcl
load_stage place

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most. With the builder's double spacing on clock nets, global
# routing overflowed among the lanes and gave up the rule one net at a time.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none
detailed_placement

# Port budgets now count from the tree's mean arrival at the port registers,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_checks -path_delay max -scenes slow -digits 3 -format end -group_path_count 5

# Repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_tree -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage cts
save_stage cts
