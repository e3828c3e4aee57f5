# Sawyer-PS top floorplan

source flow/common.tcl

read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design sawyer_ps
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

# Macros by master
set partitions [insts_of_master correlator]
set job_queue [insts_of_master RM_IHPSG13_1P_256x64_*]
set result_ram [insts_of_master RM_IHPSG13_1P_256x32_*]
if {[llength $partitions] != 4 || [llength $job_queue] != 1 || [llength $result_ram] != 1} {
  fail "expected four partitions and two SRAMs"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
lassign $core_margin(sawyer_ps) margin_x margin_y

# Band and spine
# What the outline leaves between the partitions. The top's own cells must fit
# there, less the band SRAMs, at the target utilization.
lassign $die_size(sawyer_ps) die_width die_height
set band [expr {$die_height - 2 * $partition_height - 2 * $margin_y}]
set spine [expr {$die_width - 2 * $partition_width - 2 * $margin_x}]
set sram_area 0.0
foreach sram [concat $job_queue $result_ram] {
  set master [$sram getMaster]
  set sram_area [expr {$sram_area + ([ord::dbu_to_microns [$master getWidth]] + 2 * $sram_halo) \
    * ([ord::dbu_to_microns [$master getHeight]] + $sram_halo)}]
}
set free [expr {(2 * $partition_width + $spine) * $band + 2 * $partition_height * $spine - $sram_area}]
if {$band < $band_height_min || $spine < $spine_width_min} {
  fail [format "the outline leaves a band of %.2f um and a spine of %.2f um, under %.0f and %.0f" \
    $band $spine $band_height_min $spine_width_min]
}
if {$cell_area / $free > $utilization(sawyer_ps)} {
  fail [format "utilization at the start %.3f is over %.2f: the netlist has outgrown the outline" \
    [expr {$cell_area / $free}] $utilization(sawyer_ps)]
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

# Partitions
# The four copies fill the quadrants with their pin edges facing the band:
# u_correlator0 north-west R0, 1 north-east MY, 2 south-west MX, 3 south-east R180.
set west $margin_x
set east [expr {$die_width - $margin_x - $partition_width}]
set south $margin_y
set north [expr {$die_height - $margin_y - $partition_height}]
set band_bottom [expr {$south + $partition_height}]
set band_top [expr {$north}]
set band_centre [expr {($band_bottom + $band_top) / 2.0}]
set centre_x [expr {$die_width / 2.0}]
foreach index {0 1 2 3} x [list $west $east $west $east] y [list $north $north $south $south] orientation {R0 MY MX R180} {
  set matches [lsearch -all -inline -glob [lmap inst $partitions {$inst getName}] "*u_correlator$index"]
  if {[llength $matches] != 1} {
    fail "expected one partition u_correlator$index, found [llength $matches]"
  }
  place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
  set partition([lindex $matches 0]) [[block] findInst [lindex $matches 0]]
  $partition([lindex $matches 0]) setPlacementStatus FIRM
  set partition($index) $partition([lindex $matches 0])
}

# Each partition's pin group and clock pin, as placed
proc pin_span {inst} {
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
  }
  return [list $low $high]
}
proc clock_x {inst} {
  set box [[$inst findITerm clk] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Band SRAMs
# Both sit R0 against the band's north edge, with their pins facing south into
# logic rows. The job queue lies west of the centre, between u_correlator0's
# pin group and the band's centre logic. The result SRAM lies at the east end,
# beside the report port that its words leave by: between u_correlator1's pin
# group and the centre, its read data and the report counters were pulled
# 1.3 mm apart and missed by up to 0.6 ns.
set job_master [[lindex $job_queue 0] getMaster]
set job_width [ord::dbu_to_microns [$job_master getWidth]]
set result_width [ord::dbu_to_microns [[[lindex $result_ram 0] getMaster] getWidth]]
set sram_y [expr {floor(($band_top - [ord::dbu_to_microns [$job_master getHeight]] - $margin_y) / 3.78) * 3.78 + $margin_y}]
set job_x [snap [expr {$centre_x - $sram_centre_gap / 2.0 - $job_width}] 0.48]
set result_x [snap [expr {$die_width - $margin_x - $sram_edge_clearance - $result_width}] 0.48]
if {$job_x - $sram_halo < [lindex [pin_span $partition(0)] 1] + $pin_group_clearance} {
  fail "the job queue SRAM reaches u_correlator0's pin group"
}
if {$result_x - $sram_halo < [lindex [pin_span $partition(1)] 1] + $pin_group_clearance} {
  fail "the result SRAM reaches u_correlator1's pin group"
}
foreach sram [concat $job_queue $result_ram] x [list $job_x $result_x] {
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0
  $sram setPlacementStatus FIRM
}

# Rows
# Rows end at the partitions' edges; around the SRAMs a halo keeps cells clear.
cut_rows
foreach sram [concat $job_queue $result_ram] {
  set box [$sram getBBox]
  set halo [um $sram_halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $sram
}

# H-tree reservations
# Our own script builds the clock H-tree after placement: a TopMetal1 trunk
# from the clk pin down the spine to the band's centre, a Metal5 bar along the
# band's centre line to the x of each partition's clock pin, and TopMetal1
# stubs up and down to the four clock pins. Routing obstructions keep their
# tracks, and placement blockages keep the buffer sites at the trunk's top,
# the centre and the bar's ends, symmetric about the die's centre line.
set west_clock [clock_x $partition(0)]
set east_clock [clock_x $partition(1)]
if {abs(($centre_x - $west_clock) - ($east_clock - $centre_x)) > 0.01} {
  fail "partition clock pins are not symmetric about the centre"
}
set half [expr {$tree_trunk_width / 2.0}]
set bar_half [expr {$tree_bar_width / 2.0}]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
odb::dbObstruction_create [block] $top_metal1 [um [expr {$centre_x - $half}]] [um [expr {$band_centre - $bar_half}]] \
  [um [expr {$centre_x + $half}]] [um $die_height]
# The bar's reservation stops at the gap between the band SRAMs, whose rows
# need the power grid's via stacks to pass Metal5 there.
foreach {x0 x1} [list [expr {$west_clock - $half}] [expr {$centre_x - $sram_centre_gap / 2.0}] \
                      [expr {$centre_x + $sram_centre_gap / 2.0}] [expr {$east_clock + $half}]] {
  odb::dbObstruction_create [block] $metal5 [um $x0] [um [expr {$band_centre - $bar_half}]] \
    [um $x1] [um [expr {$band_centre + $bar_half}]]
}
foreach x [list $west_clock $east_clock] {
  odb::dbObstruction_create [block] $top_metal1 [um [expr {$x - $half}]] [um $band_bottom] \
    [um [expr {$x + $half}]] [um $band_top]
}
lassign $tree_site_size site_width site_height
set sites [list \
  [list $centre_x [expr {$die_height - $margin_y - $site_height}]] \
  [list $centre_x $band_centre] \
  [list $west_clock $band_centre] \
  [list $east_clock $band_centre]]
foreach site $sites {
  lassign $site x y
  set x0 [snap [expr {$x - $site_width / 2.0}] 0.48]
  set y0 [expr {floor(($y - $site_height / 2.0 - $margin_y) / 3.78) * 3.78 + $margin_y}]
  odb::dbBlockage_create [block] [um $x0] [um $y0] [um [expr {$x0 + $site_width}]] [um [expr {$y0 + $site_height}]]
}

# Pins
# North centre: clk on TopMetal1 at the centre, feeding the trunk, with the
# other clock and reset pins beside it and the sample bus around them. South
# centre: the sample bus out around the scan pins. East and west: the report
# and register ports at the band's height. Neighbouring pins alternate between
# the two layers.
proc bus {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
proc place_row {pins edge centre layers pitch} {
  global die_width die_height
  set first [expr {[snap $centre 0.48] - ([llength $pins] - 1) / 2 * $pitch}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      east { set location [list $die_width $along] }
      west { set location [list 0 $along] }
    }
    set size [expr {$edge in {north south} ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}
set samples_in [bus {north_sample[*]}]
set north_pins [concat [lrange $samples_in 0 63] north_valid cpu_rst_n cpu_clk]
set north_pins [concat $north_pins [list rst_n north_slot] [lrange $samples_in 64 end]]
place_row $north_pins north $centre_x $top_pin_layers $top_pin_pitch
place_pin -pin_name clk -layer TopMetal1 -location [list $centre_x $die_height] -pin_size {1.64 2.0} \
  -force_to_die_boundary -placed_status

set samples_out [bus {south_sample[*]}]
set south_pins [concat [lrange $samples_out 0 63] south_valid [bus {scan_in[*]}] scan_en test_mode]
set south_pins [concat $south_pins [bus {scan_out[*]}] south_slot [lrange $samples_out 64 end]]
place_row $south_pins south $centre_x $top_pin_layers $top_pin_pitch

place_row [concat [bus {report_data[*]}] report_valid report_ready] east $band_centre {Metal3} 0.84
place_row [concat [bus {reg_addr[*]}] [bus {reg_wdata[*]}] reg_write reg_req reg_ack [bus {reg_rdata[*]}]] \
  west $band_centre {Metal3} 0.84

set placed 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [[block] getBTerms]]} {
  fail "$placed of [llength [[block] getBTerms]] pins placed"
}

puts [format "floorplan: cell area %.0f um2, die %.2f x %.2f um, band %.2f um, spine %.2f um, utilization %.3f" \
  $cell_area $die_width $die_height $band $spine [expr {$cell_area / $free}]]
set report [open $build_dir/floorplan.txt w]
puts $report "cell_area_um2 $cell_area"
puts $report "band_um $band"
puts $report "spine_um $spine"
close $report

save_stage floorplan
