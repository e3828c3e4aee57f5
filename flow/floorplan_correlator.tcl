# Correlator partition floorplan

source flow/common.tcl

read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design correlator
read_constraints

# ABC's buffers go before the outline is sized; repair adds what timing needs.
remove_buffers
set cell_area [std_cell_area]

# Scan flops
# Every flop is placed as its scan twin, which is larger, so the outline is
# sized for the scan netlist. Sized for the synthesized flops alone, both
# levels reached 83% at global placement, and the partition's lanes spilled
# into the SRAM channel and the top's peak picker into the north spine.
foreach inst [[block] getInsts] {
  set plain [$inst getMaster]
  if {![dict exists $scan_flop_map [$plain getName]]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_flop_map [$plain getName]]]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$plain getHeight]] \
    * ([ord::dbu_to_microns [$twin getWidth]] - [ord::dbu_to_microns [$plain getWidth]])}]
}

# Tie cells
# Synthesis drives every constant from one tie cell each. Each load gets its
# own, to be placed beside it; after global placement neighbours share them.
foreach tie {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation 5 [get_lib_pins */$tie]
}

# Outline
set sram [lindex [insts_of_master RM_IHPSG13_2P_*] 0]
set sram_width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
lassign $core_margin(correlator) margin_x margin_y
lassign $die_size(correlator) die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

# Rows are cut under the two SRAM rows and their halos. The outer row sits
# against the core's far edge, so its outer halo lies outside the core.
set block_width [expr {2 * $sram_width + 4 * $sram_halo}]
set block_area [expr {$block_width * (2 * $sram_height + 3 * $sram_halo)}]
if {$core_width < $block_width + 2 * $sram_halo} {
  fail [format "the SRAM rows need a core %.2f um wide, the outline gives %.2f" \
    [expr {$block_width + 2 * $sram_halo}] $core_width]
}
set start [expr {$cell_area / ($core_width * $core_height - $block_area)}]
if {$start > $utilization(correlator)} {
  fail [format "utilization at the start %.3f is over %.2f: the netlist has outgrown the outline" \
    $start $utilization(correlator)]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks
# The platform's tracks miss the cells' grid; these match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM block
# Outer row R0 against the far (north) edge with its pins facing down into the
# channel, inner row MX with its pins facing up. Beam 0 banks on the west half,
# beam 1 banks on the east half. The banks sit flush with the core's west and
# east edges, so that all the spare width forms one gap at the centre. The dump
# and profile buses enter the channel there, beside the pin group. With 20 um
# gaps at the centre and the ends, the dump path into the east banks detoured
# round the inner row and missed setup by 1.55 ns at global route.
set core_top [expr {$die_height - $margin_y}]
set centre_x [expr {$die_width / 2.0}]
set outer_y [expr {$core_top - $sram_height}]
set inner_y [expr {$outer_y - $sram_channel - $sram_height}]
set row_y(0) [expr {floor(($outer_y - $margin_y) / 3.78) * 3.78 + $margin_y}]
set row_y(1) [expr {floor(($inner_y - $margin_y) / 3.78) * 3.78 + $margin_y}]
set orientation(0) R0
set orientation(1) MX
set west_x $margin_x
set east_x [expr {floor(($die_width - $margin_x - $sram_width) / 0.48) * 0.48}]

foreach beam {0 1} x [list $west_x $east_x] {
  foreach bank {0 1} {
    set matches [lsearch -all -inline -glob [lmap inst [insts_of_master RM_IHPSG13_2P_*] {$inst getName}] "*profile_b${beam}_k${bank}*"]
    if {[llength $matches] != 1} {
      fail "expected one SRAM of beam $beam bank $bank, found [llength $matches]"
    }
    place_macro -macro_name [lindex $matches 0] -location [list $x $row_y($bank)] -orientation $orientation($bank)
    [[block] findInst [lindex $matches 0]] setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# One group in the middle of the south edge, which faces the band, on the half
# away from the spine and ending at the clock pin. Mirrored, the four copies
# then put their clock pins on two lines symmetric about the die's centre,
# which the H-tree's stubs reach.
proc bus {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set pins [bus {profile_data[*]}]
lappend pins profile_read profile_bank {*}[bus {profile_addr[*]}]
lappend pins job_start job_bank {*}[bus {job_dwells[*]}]
lappend pins code_shift {*}[bus {code_chip[*]}]
lappend pins {*}[bus {beam_sample[*]}] beam_valid
lappend pins {*}[bus {scan_out[*]}] {*}[bus {scan_in[*]}] scan_en test_mode rst_n clk
if {[llength $pins] != [llength [[block] getBTerms]]} {
  fail "pin list has [llength $pins] of [llength [[block] getBTerms]] ports"
}
set x [expr {[snap [expr {$centre_x - $partition_clock_offset}] 0.48] - ([llength $pins] - 1) * $partition_pin_pitch}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $partition_pin_layer -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
  set x [expr {$x + $partition_pin_pitch}]
}

puts [format "floorplan: cell area %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $die_width $die_height $core_width $core_height $start]
set report [open $build_dir/floorplan.txt w]
puts $report "cell_area_um2 $cell_area"
close $report

save_stage floorplan
