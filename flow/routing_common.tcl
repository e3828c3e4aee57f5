# Settings and helpers of the stages from the clock tree on

source flow/common.tcl

# Clock tree
# The builder roots every gated net's tree in the root buffer, and with
# buf_16 in the list it used it throughout: 2,600 of them in the partition
# added 13% to its cell area.
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_diameter 60
set clock_buffer_distance 100
set hold_margin_tree 0.05

# Repair on the routed database
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_route_passes 10

# Antennas and fill
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}

# Clock ECO ahead of the fill, at the top only
set final_clock_eco(correlator) 0
set final_clock_eco(sawyer_ps) 1

# A stage after the tree, with the port budgets counted from the propagated
# clock's mean arrival at the port registers
proc load_routed_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  if {$::level eq "sawyer_ps"} {
    source flow/test_controls_sawyer_ps.tcl
  }
  set_routing_layers -signal [join $::signal_layers($::level) -] -clock [join $::signal_layers($::level) -]
}

# Timing reports, worst paths by endpoint, figures and a picture of a stage
proc report_stage {stage} {
  global build_dir
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout input_pin} -digits 3 > $build_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $build_dir/${stage}_hold.rpt
  report_clock_skew -digits 3 > $build_dir/${stage}_skew.rpt
  report_clock_min_period > $build_dir/${stage}_period.rpt

  set summary [open $build_dir/${stage}_paths.txt w]
  puts $summary "slack_ns startpoint -> endpoint"
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "%8.3f %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $summary

  set hold_area 0.0
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set figures [format "setup_wns_ns %.3f\nsetup_tns_ns %.3f\nhold_wns_ns %.3f\nhold_tns_ns %.3f\ncell_area_um2 %.0f\nhold_buffer_area_um2 %.0f\ninstances %d" \
    [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [std_cell_area] $hold_area [llength [[block] getInsts]]]
  set report [open $build_dir/$stage.txt w]
  puts $report $figures
  close $report
  puts $figures

  save_image -width 480 -display_option {Misc/Instances/Names false} $build_dir/$stage.png
}
