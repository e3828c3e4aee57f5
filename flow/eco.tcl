# Repair on the routed database: slew, capacitance, setup and hold from
# extracted parasitics, antennas, and a detailed route of what changed

source flow/routing_common.tcl
load_routed_stage route
if {$level eq "sawyer_ps"} {
  source flow/test_controls_sawyer_ps.tcl
}

# Parasitics from the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Each net's pins and each cell's master and place before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
array set pins_before {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}
array set cells_before {}
foreach inst [[block] getInsts] {
  set cells_before([$inst getName]) [cell_state $inst]
}

# Repair
# Only new and resized cells move: every other cell is locked while the
# legalizer runs.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists cells_before($name)] && $cells_before($name) eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Where the new cells find no room between locked ones, the neighbours may move.
if {!$legal} {
  puts "eco: legalization with locked cells failed ($message), legalizing all"
  detailed_placement
}

# Wires of every net whose pins or cells changed are routed again.
set changed 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists cells_before([$inst getName])] || $cells_before([$inst getName]) ne [cell_state $inst]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
check_placement -verbose

detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_passes
check_antennas -report_file $build_dir/eco_antennas.rpt
global_connect

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco
save_stage eco
