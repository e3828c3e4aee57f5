# Partition abstract and timing views from the routed layout, one corner a session

source flow/common.tcl
set corner $::env(CORNER)
file mkdir $build_dir/views

# One corner alone
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach sram $srams($level) {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $build_dir/final.odb

# Constraints without the driving cell, which write_timing_model would count
# into every arc, and with scan_en and test_mode free, so that the model has
# the arcs of both modes.
set source [open constraints/${level}_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build_dir/views/${level}_views.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $build_dir/views/${level}_views.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Mean latency from the clock pin to the registers, which the top's own tree
# is balanced to
set latency [open $build_dir/views/${level}_latency_$corner.txt w]
puts $latency [format %.4f [mean_clock_arrival clk]]
close $latency

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/views/${level}_$corner.lib

# The abstract blocks every layer that the partition uses. The bloated
# obstructions can reach past the outline, so we clip them to it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef.tmp
  set die [[block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set source [open $build_dir/views/$level.lef.tmp]
  set lef [open $build_dir/views/$level.lef w]
  set in_obstruction 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {max(0.0, $x0)}] [expr {max(0.0, $y0)}] \
        [expr {min($width, $x1)}] [expr {min($height, $y1)}]]
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    puts $lef $line
  }
  close $source
  close $lef
  file delete $build_dir/views/$level.lef.tmp
}
