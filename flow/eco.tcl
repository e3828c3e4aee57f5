# Repair on the routed database: slew, capacitance, setup and hold from
# extracted parasitics, antennas, and a detailed route of what changed

source flow/routing_common.tcl
source flow/parasitics.tcl
load_routed_stage route
if {$level eq "sawyer_ps"} {
  source flow/test_controls_sawyer_ps.tcl
}

# Parasitics from the routed wires
# Extraction rewrites the wires that it reads, and the detailed router then
# took them for unsupported non-orthogonal wires (DRT-1010) and routed the
# partition again from 16,822 violations. A session of its own extracts.
exec openroad -exit -no_init -threads [ord::thread_count] << "
  source flow/routing_common.tcl
  source flow/parasitics.tcl
  read_libraries
  read_db $build_dir/route.odb
  extract_corners $build_dir/eco_route
" > $build_dir/eco_extract.log 2>@1
read_spef -corner slow $build_dir/eco_route_slow.spef
read_spef -corner fast $build_dir/eco_route_fast.spef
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

# Antennas
# Diodes placed at global routing leave some nets over the ratio once they
# are routed in detail. Each gate pin that the check names gets a diode
# beside it, and those nets are routed again; a long wire may need a second.
proc antenna_violations {report} {
  check_antennas -report_file $report
  set violations {}
  set net ""
  set pin ""
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set violations $pin $net
    }
  }
  close $source
  return $violations
}

# The report escapes brackets, which the database may or may not hold so.
proc db_object {method name} {
  set found [[block] $method $name]
  if {$found eq "NULL"} {
    set found [[block] $method [string map {\\ {}} $name]]
  }
  return $found
}

set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_index 0
for {set round 1} {$round <= 3} {incr round} {
  set violations [antenna_violations $build_dir/eco_antennas_$round.rpt]
  puts "eco: antenna round $round, [dict size $violations] gate pins over the ratio"
  if {[dict size $violations] == 0} break

  global_route -start_incremental
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set diode_nets {}
  dict for {pin net_name} $violations {
    set cut [string last / $pin]
    set gate [db_object findInst [string range $pin 0 [expr {$cut - 1}]]]
    set net [db_object findNet $net_name]
    if {$gate eq "NULL" || $net eq "NULL"} {
      fail "antenna report names $pin on $net_name, which the database lacks"
    }
    set diode [odb::dbInst_create [block] $diode_master eco_diode_$diode_index]
    incr diode_index
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diode_nets $net
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $diode_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_passes
}
check_antennas -report_file $build_dir/eco_antennas.rpt
global_connect

save_stage eco

# Reports
extract_corners $build_dir/eco
report_stage eco
