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
# Nets that the repair makes or changes have no extracted wires. Without an
# estimate they counted as bare pins: in R32 the top's repair hung buf_1
# fanout buffers on 2.6 ns of wire (-8.553 ns), and in R33 the partition's
# left two of them over the capacitance limit. Placement estimates for every
# net first, then the extracted wires over them, leave the estimates on the
# changed nets alone.
estimate_parasitics -placement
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

# The top's clock balance on the extracted wires (flow/htree_balance.tcl)
if {$level eq "sawyer_ps"} {
  set balance_parasitics -extracted
  source flow/htree_balance.tcl
}

# Repair
# Only new and resized cells move: every other cell is locked while the
# legalizer runs. The partition repairs inside an incremental global route.
# At the top the resizer stopped there with GRT-0703 (no route segment at a
# pin) once the changed nets carried placement estimates, in two trials on
# R32; so the top repairs first and then routes globally afresh, which gives
# the changed nets their guides and leaves the routed wires in place.
if {$level ne "sawyer_ps"} {
  global_route -start_incremental
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10

# Long wires
# The repair above buffers nothing on extracted wires (RSZ-0075
# makeBufferedNet failed), so a weak gate driving a long wire kept its slew
# and setup misses (R31: 21 slew pins, -0.367 ns on a square's last wire).
# Each wire that still misses gets a buffer halfway between its driver and
# the load that misses.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set eco_wire_delay 0.15
set eco_wire_buffer sg13g2_buf_4
report_check_types -max_slew -max_capacitance -violators -scenes slow > $build_dir/eco_electrical.rpt
set long_wires {}
set source [open $build_dir/eco_electrical.rpt]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend long_wires [get_pins $name]
  }
}
close $source
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" && $arrival - $previous > $eco_wire_delay} {
      lappend long_wires $pin
    }
    set previous $arrival
  }
}
set misses {}
foreach pin $long_wires {
  dict lappend misses [get_full_name [get_nets -of_objects $pin]] $pin
}
set buffered 0
dict for {net_name pins} $misses {
  set net [get_nets $net_name]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]

  # A driver over its limit hands all its loads to the buffer.
  set loads {}
  foreach pin $pins {
    if {[get_full_name $pin] eq [get_full_name $driver]} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      break
    }
    lappend loads $pin
  }
  set from [pin_location $driver]
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_location $load] x y
    if {$x ne ""} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$from eq {} || [llength $xs] == 0} continue
  set x [expr {([lindex $from 0] + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0}]
  set y [expr {([lindex $from 1] + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0}]
  insert_buffer -buffer_cell $eco_wire_buffer -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name eco_wire_$buffered -net_name eco_wire_${buffered}_net
  incr buffered
}
puts "eco: $buffered long wires buffered"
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
if {$level eq "sawyer_ps"} {
  # With the global routing stage's settings (flow/grt_settings.tcl)
  source flow/grt_settings.tcl
  set_layer_adjustments
  set edge_closures [close_partition_edges]
  global_route -congestion_iterations 5 -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
  check_gcell_size
  foreach closure $edge_closures {
    odb::dbObstruction_destroy $closure
  }
} else {
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
}
check_placement -verbose

detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_passes

# Antennas
# Diodes placed at global routing leave some nets over the ratio once they
# are routed in detail. Each gate pin that the check names gets a diode
# beside it, and those nets are routed again; a long wire may need a second.
# In R33 three rounds left 61, 14, 3 and then 1 net over the ratio.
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
set antenna_rounds 5
for {set round 1} {$round <= $antenna_rounds} {incr round} {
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
