# Top clock trees: our own H-tree to the partitions, the stock builder for
# the top's own registers, balanced to the partitions' latency

source flow/routing_common.tcl
load_stage place
source flow/htree_build.tcl

# Top's own trees
# The builder gets every net below the H-tree by name, or it buffers the
# H-tree again. Each clock gate's output is a net of its own. The top's tree
# spans the die, and with a buffer every 100 um its registers sat 3.7 ns
# behind the clk pin.
set clock_buffer_distance 200
set tree_nets [list clk_core [[[[block] findBTerm cpu_clk] getNet] getName]]
foreach gate [insts_of_master sg13g2_slgcp*] {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none
detailed_placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/test_controls_sawyer_ps.tcl

# The default clock wire is as resistive as Metal2, which makes the H-tree's
# Metal5 bar look several times slower than it is. Metal4 comes closer for
# every clock net of this level.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Balance
# The top's registers should see the clock when the partitions' registers
# do: at a partition's clock pin plus its own mean latency, which its views
# give for each corner. Delay cells go ahead of the branch that is early,
# until the means differ by less than half a cell's delay.
source flow/htree_balance.tcl

# Repair
set parasitics_source -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
source flow/rebuffer_chains.tcl
repair_timing -hold -hold_margin $hold_margin_tree -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
source flow/rebuffer_chains.tcl
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage cts
save_stage cts
