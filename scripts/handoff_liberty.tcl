# The top's timing model for the chip at one corner, one corner a session

source flow/common.tcl
set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# One corner alone
# With several corners loaded, write_timing_model gives every corner the slow
# clock-to-output, which hides hold misses in the chip.
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach sram $srams($level) {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_liberty $::env(BUILD_ROOT)/correlator/views/correlator_$corner.lib
read_db $build_dir/final.odb
read_spef $build_dir/[dict get {slow final_slow.spef fast final_fast.spef typ final.spef} $corner]

# Constraints as the partition's views read them: without the driving cell,
# which write_timing_model would count into every arc, and with scan_en and
# test_mode free, so that the model has the arcs of both modes
set source [open constraints/${level}_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $work_dir/${level}_model_$corner.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $work_dir/${level}_model_$corner.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Mean latency from each clock pin to the top's own registers. The model's
# arcs carry the propagated trees, so the chip does not add it again.
set latency [open $out_dir/${level}_latency_$corner.txt w]
foreach clock {clk cpu_clk} {
  puts $latency [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $latency

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
