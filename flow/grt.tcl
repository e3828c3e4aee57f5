# Global routing with timing repair on its parasitics, and antenna repair

source flow/routing_common.tcl
load_routed_stage cts

# Repair settings: none at the partition, the top's own in
# flow/repair_sawyer_ps.tcl
set design_flags {}
set repair_flags {}
if {$level eq "sawyer_ps"} {
  source flow/repair_sawyer_ps.tcl
}

# Layer adjustments, and the top's partition edges (flow/grt_settings.tcl)
source flow/grt_settings.tcl
set_layer_adjustments
raise_top_layer
set edge_closures [close_partition_edges]

# Partition SRAMs
# Metal2 and Metal3 are blocked over the SRAMs, and Metal4 holds their
# upright supply pins (4.4 um wide every 17.7 um) and obstructions. Global
# routing counted the tracks between them, sent the nets between the channel
# and the lanes over the inner row instead of through the centre gap, and
# the detailed router left 313 shorts against those supply pins in the first
# routed partition. Metal4 is therefore closed over the SRAMs while global
# routing runs; the obstructions go before the database is saved, so the
# detailed router keeps to the guides but may still step over a macro's edge.
# (A region adjustment of 0.5 there instead drove some gcells' capacity below
# zero, which the router read as 28 million tracks.)
set sram_closures {}
if {$level eq "correlator"} {
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  foreach sram [insts_of_master RM_IHPSG13_2P_*] {
    set box [$sram getBBox]
    lappend sram_closures [odb::dbObstruction_create [block] $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Legalization
# At the top, repair buffers long nets that now cross the partitions, and the
# rows nearest such a buffer can lie 700 um away.
set legalize_args(correlator) {}
set legalize_args(sawyer_ps) {-max_displacement {1700 350}}

# Route
# A few hundred gcell edges still overflow by one to three tracks among the
# lanes beside the SRAM channel's mouth; the detailed router, which also has
# the Metal4 tracks that global routing leaves empty there, is left to clear
# them.
# At the top the overflow left sits at the partitions' pin groups, and thirty
# extra iterations cost 25 minutes without clearing it, so it gets five.
set congestion_iterations(correlator) 30
set congestion_iterations(sawyer_ps) 5
global_route -congestion_iterations $congestion_iterations($level) -congestion_report_file $build_dir/grt_congestion.rpt \
  -verbose -allow_congestion
check_gcell_size
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -digits 3 -format end -group_path_count 5
report_checks -path_delay min -scenes fast -digits 3 -format end -group_path_count 5

# Electrical repair
repair_design -slew_margin 20 -cap_margin 20 {*}$design_flags
global_route -start_incremental -congestion_report_file $build_dir/grt_congestion_incremental.rpt
detailed_placement {*}$legalize_args($level)
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_design.rpt -allow_congestion

# Timing repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 {*}$repair_flags
if {$level eq "sawyer_ps"} {
  set parasitics_source -global_routing
  source flow/rebuffer_chains.tcl
}
repair_timing -hold -hold_margin $hold_margin_tree -max_buffer_percent 10
global_route -start_incremental -congestion_report_file $build_dir/grt_congestion_incremental.rpt
detailed_placement {*}$legalize_args($level)
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_timing.rpt -allow_congestion

# Antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
check_antennas -report_file $build_dir/grt_antennas.rpt
global_connect

foreach closure [concat $sram_closures $edge_closures] {
  odb::dbObstruction_destroy $closure
}

# The top's H-tree takes its reserved tracks.
if {$level eq "sawyer_ps"} {
  source flow/htree_route.tcl
}

# Reports
restore_top_layer
estimate_parasitics -global_routing
report_stage grt
save_stage grt
