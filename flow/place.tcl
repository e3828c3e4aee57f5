# Electrical and timing repair, detailed placement and reports

source flow/common.tcl
load_stage global_place
estimate_parasitics -placement

# Electrical repair
# The kit's fanout limit of 8 and its slew and capacitance limits, with margin
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Timing repair
# Setup first at the slow corner, then hold at the fast corner, with the margins
# that the tree and routing will eat into.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement

# Legalization and the hold buffers cost the long paths a little; one more
# setup pass wins it back.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Supplies reach every placed cell.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout input_pin} -digits 3 > $build_dir/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3 > $build_dir/place_hold.rpt

# Worst setup path to each endpoint, with its logic depth, for the RTL's owners
set summary [open $build_dir/place_paths.txt w]
puts $summary "slack_ns logic buffers startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set logic 0
  set buffers 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      incr buffers
    } elseif {![regexp {^(sg13g2_s?df|RM_IHPSG13)} $cell]} {
      incr logic
    }
  }
  puts $summary [format "%8.3f %5d %7d %s -> %s" [get_property $path_end slack] $logic $buffers \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

# Figures
set figures [format "setup_wns_ns %.3f\nsetup_tns_ns %.3f\nhold_wns_ns %.3f\ncell_area_um2 %.0f\ninstances %d" \
  [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}] \
  [std_cell_area] [llength [[block] getInsts]]]
set report [open $build_dir/place.txt w]
puts $report $figures
close $report
puts $figures

# Picture of the cells and macros alone
save_image -width 480 -display_option {Layers/* false} -display_option {Misc/Instances/Names false} $build_dir/place.png

save_stage place
