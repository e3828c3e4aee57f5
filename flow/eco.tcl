# Repair on the routed database: slew, capacitance, setup and hold from
# extracted parasitics, antennas, and a detailed route of what changed

source flow/routing_common.tcl
source flow/parasitics.tcl
source flow/grt_settings.tcl
load_routed_stage route
# Repair settings: none at the partition and one closing round, the top's
# own in flow/repair_sawyer_ps.tcl
set design_flags {}
set repair_flags {}
set closing_rounds 1
if {$level eq "sawyer_ps"} {
  source flow/test_controls_sawyer_ps.tcl
  source flow/repair_sawyer_ps.tcl
  # The top's routing here ended at 9 Metal5 shorts along the band's south
  # edge after ten passes a round (R38: 60, 60, 10, 9, 9 and 9 in the last
  # round's last passes), so it gets twenty.
  set eco_route_passes 20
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
proc take_snapshot {} {
  global pins_before cells_before
  array unset pins_before
  array unset cells_before
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
  }
  foreach inst [[block] getInsts] {
    set cells_before([$inst getName]) [cell_state $inst]
  }
}
take_snapshot

# Only new and resized cells move: every other cell is locked while the
# legalizer runs.
proc legalize_changed_cells {} {
  global cells_before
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
}

# The top's clock balance on the extracted wires (flow/htree_balance.tcl),
# and the H-tree's own route guides (flow/htree_guides.tcl)
if {$level eq "sawyer_ps"} {
  source flow/htree_guides.tcl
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
repair_design -slew_margin 10 -cap_margin 10 {*}$design_flags
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 {*}$repair_flags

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
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 {*}$repair_flags
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
# Wires of every net whose pins or cells changed are routed again.
proc route_changed_nets {} {
  global pins_before cells_before level build_dir eco_route_passes
  set changed 0
  set tree_nets {}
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
      if {[odb::dbStringProperty_find $net htree_segment] ne "NULL"} {
        lappend tree_nets $net
      }
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  if {$level eq "sawyer_ps"} {
    # With the global routing stage's settings (flow/grt_settings.tcl)
    set_layer_adjustments
    set edge_closures [close_partition_edges]
    global_route -congestion_iterations 5 -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
    check_gcell_size
    # An H-tree net routed again keeps its own guides: in R49 the balance's
    # delay cells ahead of the bar's end buffers changed the bar's pins, the
    # global router gave it guides of its own, and the bar came back with
    # 326 um on Metal3 and 270 um on Metal4 beside 1,536 um on Metal5. The
    # west taps then arrived 0.24 ns after the east ones (flat timing, slow
    # corner), where the balance had read a spread of 10 ps.
    foreach net $tree_nets {
      route_tree_net_again $net
    }
    foreach closure $edge_closures {
      odb::dbObstruction_destroy $closure
    }
  } else {
    global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
  }
  check_placement -verbose
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_passes
}

legalize_changed_cells
route_changed_nets

# Antennas
# Diodes placed at global routing leave some nets over the ratio once they
# are routed in detail. A net that the check names gets a diode beside each
# of its gate pins that has none from these rounds, and is routed again. A
# diode beside the named pin alone did not serve: in R34 routing the net
# again moved the miss to another of its gates (net21957 from lane 0 to
# lanes 18, 7 and 4 in five rounds), and two nets stayed over the ratio.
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
set diode_pins {}
set antenna_round 0
set eco_antenna_buffer sg13g2_buf_8
set antenna_buffers 0
proc antenna_rounds {rounds} {
  global build_dir diode_master diode_index diode_pins antenna_round eco_route_passes
  for {set round 1} {$round <= $rounds} {incr round} {
    incr antenna_round
    set violations [antenna_violations $build_dir/eco_antennas_$antenna_round.rpt]
    puts "eco: antenna round $antenna_round, [dict size $violations] gate pins over the ratio"
    if {[dict size $violations] == 0} break

    # The top edits outside an incremental global route, as in its repair
    # above: in R42 insert_buffer stopped there with EST-0104 (inconsistent
    # parasitics state) in the second round.
    if {$::level eq "sawyer_ps"} {
      take_snapshot
    } else {
      global_route -start_incremental
    }
    set locked {}
    foreach inst [[block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set diode_nets {}
    set added 0
    set buffered 0
    # A gate pin that is over the ratio again with a diode of its own beside
    # it gets a buffer instead: the router had joined that diode to the net
    # above the layer that breaks the rule. The buffer drives the gate from
    # beside it, and its input (0.7254 um2 of gate against 0.1807 for a clock
    # gate's enable) ends the long wire.
    dict for {pin net_name} $violations {
      set net [db_object findNet $net_name]
      set iterm [db_object findITerm $pin]
      if {$net eq "NULL" || $iterm eq "NULL"} {
        fail "antenna report names $pin on $net_name, which the database lacks"
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      # At the top a macro's pin gets no diode (below), so a macro pin over
      # the ratio gets a buffer at once: in trial T49 two of the job queue
      # SRAM's inputs (A_DIN[14] at 226.24 on Metal3, and A_BIST_DIN[9])
      # stayed over the ratio through five rounds.
      set macro_pin [expr {$::level eq "sawyer_ps" && [[[$iterm getInst] getMaster] isBlock]}]
      if {![dict exists $diode_pins $name] && !$macro_pin} continue
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      # insert_buffer stopped here with EST-0104 (inconsistent parasitics
      # state) at the top in R42 and R43, and at the partition in R48 once
      # the closing check had read its extraction, so the buffer is put in
      # through the database.
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::eco_antenna_buffer] \
        eco_antenna_buffer_$::antenna_buffers]
      set load_net [odb::dbNet_create [block] eco_antenna_buffer_${::antenna_buffers}_net]
      $iterm disconnect
      $iterm connect $load_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load_net
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      if {$buffer eq "NULL"} {
        fail "no buffer was made at $pin"
      }
      lappend diode_nets [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
      incr ::antenna_buffers
      incr buffered
      dict unset violations $pin
    }
    foreach net_name [lsort -unique [dict values $violations]] {
      set net [db_object findNet $net_name]
      if {$net eq "NULL"} {
        fail "antenna report names net $net_name, which the database lacks"
      }
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        set pin "[$gate getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] ne "INPUT" || [[$gate getMaster] getName] eq [$diode_master getName]} continue
        # At the top a macro's pin gets no diode. In R40 such diodes were
        # legalized up to 90 um from their pins, and the detailed router
        # then stalled for over 30 minutes in one iteration.
        if {$::level eq "sawyer_ps" && [[$gate getMaster] isBlock]} continue
        if {[dict exists $diode_pins $pin]} continue
        set diode [odb::dbInst_create [block] $diode_master eco_diode_$diode_index]
        incr diode_index
        incr added
        set box [$iterm getBBox]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict set diode_pins $pin 1
      }
      lappend diode_nets $net
    }
    puts "eco: $added diodes, $buffered buffers, [llength [lsort -unique $diode_nets]] nets"
    global_connect
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {$::level eq "sawyer_ps"} {
      route_changed_nets
      continue
    }
    foreach net [lsort -unique $diode_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_report_file $build_dir/eco_congestion_antenna.rpt -allow_congestion
    check_placement -verbose
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_passes
  }
}
antenna_rounds 5

# Closing round
# The nets that the repair routed again, and the diodes, change the wires
# that the repair read: in R34 a broadcast register's path missed setup by
# 0.026 ns after this stage, where the repair had found none, and at the
# top the scan paths between the peak picker's slots missed hold by 0.468 ns
# once the balance's delay cells were routed. The routed database is
# extracted afresh (in a session of its own, as above), and if setup or hold
# misses, slew and capacitance are repaired, cells sized on the paths that
# miss setup, hold buffers added, and what changed is routed again, with
# antenna rounds of its own.
for {set closing_round 1} {$closing_round <= $closing_rounds} {incr closing_round} {
  write_db $build_dir/eco_check.odb
  exec openroad -exit -no_init -threads [ord::thread_count] << "
    source flow/routing_common.tcl
    source flow/parasitics.tcl
    read_libraries
    read_db $build_dir/eco_check.odb
    extract_corners $build_dir/eco_check
  " > $build_dir/eco_check_extract.log 2>@1
  file delete $build_dir/eco_check.odb
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/eco_check_slow.spef
  read_spef -corner fast $build_dir/eco_check_fast.spef
  set closing_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set closing_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: closing check %d, setup %.3f ns, hold %.3f ns" $closing_round $closing_setup $closing_hold]
  if {$level eq "sawyer_ps"} {
    balance_report "at closing check $closing_round"
  }
  if {$closing_setup >= 0 && $closing_hold >= 0} break
  take_snapshot
  if {$level ne "sawyer_ps"} {
    global_route -start_incremental
  }
  repair_design -slew_margin 10 -cap_margin 10 {*}$design_flags
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
  # The hold buffers come after the slew and capacitance repair: in R49 the
  # top's closing round put a buf_1 (hold12656) at scan_in[2] that drove the
  # whole 338.4 fF wire to the partition's pin, and sign-off read a
  # capacitance miss there and setup -0.120 ns through it. Sizing runs again.
  repair_design -slew_margin 10 -cap_margin 10 {*}$design_flags
  legalize_changed_cells
  route_changed_nets
  antenna_rounds 3
}
# Last antenna rounds
# A closing check that passes leaves the last antenna round's routing
# unchecked: in R48 the partition's fifth round put 8 diodes on a dump mux's
# net, and its routing left the mux's A1 at a ratio of 442.75 against 200 on
# Metal3. More rounds run until no gate is over the ratio; a pin that has
# its own diode by then gets a buffer. With three, R48 still ended on one
# pin (fanout25569/A, 245.10): each round's routing had moved the miss to
# another gate of the net. So there are up to six.
antenna_rounds 6

# Last electrical and timing rounds
# The closing rounds' hold buffers and the last antenna rounds come after
# the last slew and capacitance repair: R48's partition signed off at
# 0.6099 ns of slew against the SRAM's 0.5952 ns at
# u_profile_b1_k1.u_macro/B_ADDR[5], behind an o21ai_1 that drove 500 um.
# The routed database is extracted afresh and checked at both corners. Where
# a pin misses, the cells are sized and hold is repaired, and a driver
# whose pins still miss hands all its loads to a buf_8 beside it (put in
# through the database, as the antenna buffers are); what changed is routed
# again, with antenna rounds of its own. A third check only reports.
# Setup is sized here too: in R50 the partition's closing round buffered 40
# nets over the fanout limit (the antenna diodes count as loads) on
# placement estimates, read +0.060 ns, and its routing then left -0.104 ns
# behind two of those buf_1s (start_q to the broadcast's cell_select), with
# no repair after it.
proc electrical_violators {report} {
  set pins {}
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -violators -scenes $corner > $report.$corner
    set source [open $report.$corner]
    foreach line [split [read $source] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
    close $source
  }
  return [lsort -unique $pins]
}
set electrical_buffers 0
proc buffer_drivers {pins} {
  set nets {}
  foreach name $pins {
    set iterm [db_object findITerm $name]
    if {$iterm eq "NULL"} {
      puts "eco: electrical miss at $name, which is no cell pin, left as it is"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco: electrical miss at $name on clock net [$net getName], left to the tree stages"
      continue
    }
    dict set nets [$net getName] $net
  }
  set buffered 0
  dict for {net_name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "eco: electrical miss on $net_name, which a port drives, left as it is"
      continue
    }
    set box [$driver getBBox]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] eco_electrical_$::electrical_buffers]
    set load_net [odb::dbNet_create [block] eco_electrical_${::electrical_buffers}_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $load_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: [[$driver getInst] getName]/[[$driver getMTerm] getName] hands the loads of $net_name to eco_electrical_$::electrical_buffers"
    incr ::electrical_buffers
    incr buffered
  }
  global_connect
  return $buffered
}
for {set electrical_round 1} {$electrical_round <= 3} {incr electrical_round} {
  write_db $build_dir/eco_check.odb
  exec openroad -exit -no_init -threads [ord::thread_count] << "
    source flow/routing_common.tcl
    source flow/parasitics.tcl
    read_libraries
    read_db $build_dir/eco_check.odb
    extract_corners $build_dir/eco_last
  " > $build_dir/eco_last_extract.log 2>@1
  file delete $build_dir/eco_check.odb
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/eco_last_slow.spef
  read_spef -corner fast $build_dir/eco_last_fast.spef
  set misses [electrical_violators $build_dir/eco_last_electrical_$electrical_round.rpt]
  set last_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set last_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: last check %d, %d pins over a slew or capacitance limit, setup %.3f ns, hold %.3f ns" \
    $electrical_round [llength $misses] $last_setup $last_hold]
  if {[llength $misses] == 0 && $last_hold >= 0 && $last_setup >= 0} break
  if {$electrical_round == 3} break
  take_snapshot
  if {$level ne "sawyer_ps"} {
    global_route -start_incremental
  }
  # Sizing only where a pin misses: repair_design also buffers nets over the
  # fanout limit on placement estimates, as the closing round did in R50.
  if {[llength $misses] > 0} {
    repair_design -slew_margin 10 -cap_margin 10 {*}$design_flags
  }
  if {$last_setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  if {$last_hold < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
  }
  set left [electrical_violators $build_dir/eco_last_sized_$electrical_round.rpt]
  puts "eco: [llength $left] pins miss after sizing, [buffer_drivers $left] drivers buffered"
  legalize_changed_cells
  route_changed_nets
  antenna_rounds 3
}

check_antennas -report_file $build_dir/eco_antennas.rpt
global_connect

save_stage eco

# Reports
extract_corners $build_dir/eco
report_stage eco
