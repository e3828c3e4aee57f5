# Procedures of the repair stage (flow/eco.tcl): snapshots of the netlist,
# legalization and routing of what changed, antenna rounds and electrical
# misses. A later scripted stage on the routed database uses them too.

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

# The top's global route, afresh, with the global routing stage's settings
# (flow/grt_settings.tcl). It returns the obstructions that close the
# partitions' edges, which the caller removes once it has routed.
proc global_route_top {} {
  global build_dir
  set_layer_adjustments
  set edge_closures [close_partition_edges]
  global_route -congestion_iterations 5 -congestion_report_file $build_dir/eco_congestion.rpt -allow_congestion
  check_gcell_size
  return $edge_closures
}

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
    set edge_closures [global_route_top]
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
  if {$::antenna_margin > 0} {
    set near [antenna_near $report.near]
    puts "eco: [dict size $near] gate pins within [expr {round($::antenna_margin * 100)}]% of a ratio"
    set violations [dict merge $near $violations]
  }
  return $violations
}

# Gate pins within antenna_margin of a required ratio
# The kit's antenna deck, changed to count a diode or driver only where it
# joins the gate at the metal checked (make antenna-top), read two gates of
# R64's partition at 202.6 and 200.7 against 200, which this check read at
# 198.77 and 199.50: its model leaves out the gate cell's own Metal1. So at
# the partition, a pin within 5% of a ratio counts as over it.
set antenna_margin [expr {$::level eq "correlator" ? 0.05 : 0.0}]
proc antenna_near {report} {
  check_antennas -verbose -report_file $report
  set near {}
  set net ""
  set pin ""
  set ratio ""
  set source [open $report]
  # The report runs to about 100 MB at the partition: string matches first.
  while {[gets $source line] >= 0} {
    if {[string match "*area ratio:*" $line]} {
      set ratio [string trim [string range $line [expr {[string first : $line] + 1}] end]]
    } elseif {[string match "*Required ratio:*" $line]} {
      set required [lindex [split [string trim [string range $line [expr {[string first : $line] + 1}] end]]] 0]
      if {$pin ne "" && $ratio ne "" && $required > 0 && $ratio >= (1.0 - $::antenna_margin) * $required} {
        dict set near $pin $net
      }
      set ratio ""
    } elseif {[string match "Net: *" $line]} {
      set net [lindex [split $line] 1]
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    }
  }
  close $source
  file delete $report
  return $near
}

# The report escapes brackets, which the database may or may not hold so;
# timing reports give them bare, where the database escapes them (R65's
# clock ECO missed u_peak_picker.list[2].ins_energy[17]'s Q, within 3% of
# its limit, so).
proc db_object {method name} {
  set found [[block] $method $name]
  if {$found eq "NULL"} {
    set found [[block] $method [string map {\\ {}} $name]]
  }
  if {$found eq "NULL"} {
    set found [[block] $method [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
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
      global_route -start_incremental -congestion_report_file $build_dir/eco_congestion_incremental.rpt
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

# Pins over a slew or capacitance limit at either corner, and a buf_8 for
# each driver whose pins still miss (flow/eco.tcl, last electrical rounds)
proc electrical_violators {report {fraction 0.0}} {
  set pins {}
  foreach corner {slow fast} {
    if {$fraction > 0} {
      report_check_types -max_slew -max_capacitance -max_count 1000 -digits 5 -scenes $corner > $report.$corner
    } else {
      report_check_types -max_slew -max_capacitance -violators -scenes $corner > $report.$corner
    }
    set source [open $report.$corner]
    foreach line [split [read $source] "\n"] {
      if {$fraction > 0} {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> name limit slack]
            && $slack < $fraction * $limit} {
          lappend pins $name
        }
      } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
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

# Cell outputs on the paths that miss setup whose slew shows a weak driver
# on a long wire (flow/eco.tcl, last electrical and timing rounds)
proc slow_drivers {slew_limit} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slew_limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort -unique $pins]
}
