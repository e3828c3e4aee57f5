# Clock ECO on the top's routed database: useful skew for the last setup misses
#
# The top's repair stage ends with its worst setup paths between a late and
# an early branch of the top's own tree. On R54 the worst of them,
# station2_sample[25] to u_beamformer.turned_sum[0][10], launched at 3.78 ns
# behind 0.69 ns of the balance's delay cells and captured at 3.38 ns, and
# missed by 0.199 ns; the registers on both sides had slack to spare (a probe
# read setup +4.245 ns into the 40 registers below the launch side's last
# balance cell and hold +0.165 ns out of them). Each routing of changed nets
# moved the worst path by 0.1 to 0.2 ns, so the repair's own rounds do not
# close it.
#
# For each endpoint that still misses, on a fresh extraction, two moves are
# weighed, each only where every register that it shifts keeps its slack:
# - the capture side: a delay cell ahead of the endpoint register's clock pin
#   alone, where the setup slack out of that register and the hold slack
#   into it exceed the cell's delay (slow and fast corner) and a margin;
# - the launch side: the balance's nearest delay cell above the start
#   register taken out, where the setup slack into every sink below it and
#   the hold slack out of them exceed the cell's delay and the margin, and
#   no partition hangs below it.
# The moves are timed on placement estimates for the changed nets; a capture
# cell that leaves its register short of hold is taken out again. What
# changed is legalized and routed again (flow/eco_procs.tcl), extracted
# afresh, and kept only if setup improved and hold, slew and capacitance are
# no worse; otherwise the stage says so and its caller keeps the repair
# stage's database.
#
# The top's final stage (flow/final.tcl) runs this in a session of
# its own and goes on from skew.odb if the change was kept, and from the
# repair stage's database if not.

source flow/routing_common.tcl
source flow/parasitics.tcl
source flow/grt_settings.tcl
# The database to start from: the repair stage's, or another stage's for a
# trial (SKEW_INPUT)
set skew_input eco
if {[info exists ::env(SKEW_INPUT)]} {
  set skew_input $::env(SKEW_INPUT)
}
load_routed_stage $skew_input
source flow/repair_sawyer_ps.tcl
set eco_route_passes 20
source flow/htree_guides.tcl
source flow/eco_procs.tcl
take_snapshot
file delete $build_dir/skew.odb

set skew_margin 0.03
set skew_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
# Slow corner delays at a light load, as the balance counts them
# (flow/htree_balance.tcl); the fast corner's are read after placing.
set skew_slow_delay {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.13}

# Extraction in a session of its own (see flow/eco.tcl), then the wires read
# over placement estimates for every net
proc skew_extract {prefix} {
  global build_dir
  write_db $build_dir/skew_check.odb
  exec openroad -exit -no_init -threads [ord::thread_count] << "
    source flow/routing_common.tcl
    source flow/parasitics.tcl
    read_libraries
    read_db $build_dir/skew_check.odb
    extract_corners $prefix
  " > $prefix.log 2>@1
  file delete $build_dir/skew_check.odb
  skew_read $prefix
}
proc skew_read {prefix} {
  estimate_parasitics -placement
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

proc skew_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# The lines of a report_check_types report, which the command prints rather
# than returns
proc skew_check_lines {name args} {
  global build_dir
  report_check_types {*}$args > $build_dir/$name.rpt
  set source [open $build_dir/$name.rpt]
  set lines [split [read $source] "\n"]
  close $source
  return $lines
}

proc skew_electrical {} {
  set count 0
  foreach corner {slow fast} {
    foreach line [skew_check_lines skew_electrical_$corner -max_slew -max_capacitance -violators -scenes $corner] {
      if {[string match "*(VIOLATED)*" $line]} {
        incr count
      }
    }
  }
  return $count
}

# Setup slack out of an instance's outputs and hold slack into its data inputs
# (the sides that a later clock makes worse), and the reverse for an earlier one
proc skew_slacks {cell} {
  set out_setup INF
  set out_hold INF
  set in_setup INF
  set in_hold INF
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$direction eq "output"} {
      if {$setup ne "INF"} { set out_setup [expr {$out_setup eq "INF" ? $setup : min($out_setup, $setup)}] }
      if {$hold ne "INF"} { set out_hold [expr {$out_hold eq "INF" ? $hold : min($out_hold, $hold)}] }
    } elseif {$direction eq "input"} {
      if {$setup ne "INF"} { set in_setup [expr {$in_setup eq "INF" ? $setup : min($in_setup, $setup)}] }
      if {$hold ne "INF"} { set in_hold [expr {$in_hold eq "INF" ? $hold : min($in_hold, $hold)}] }
    }
  }
  return [list $out_setup $out_hold $in_setup $in_hold]
}

proc skew_min {a b} {
  if {$a eq "INF"} { return $b }
  if {$b eq "INF"} { return $a }
  return [expr {min($a, $b)}]
}

# Register, SRAM and partition instances below a clock net, through the
# tree's buffers, inverters, delay cells and clock gates
proc skew_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
      lappend sinks $inst
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend sinks {*}[skew_sinks [$out getNet]]
      }
    }
  }
  return $sinks
}

# A register's clock pin in the database, or ""
proc skew_clock_iterm {cell} {
  set pins [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $pins] != 1} { return "" }
  return [sta::sta_to_db_pin [lindex $pins 0]]
}

# The cell that drives an instance pin's net, or "" at a port
proc skew_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

set skew_registers {}
foreach register [all_registers -edge_triggered] {
  dict set skew_registers [get_full_name $register] 1
}
set skew_cells 0

proc skew_delay_ahead {iterm master} {
  global skew_cells
  set upstream [$iterm getNet]
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] skew_delay$skew_cells]
  set box [$iterm getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  $iterm disconnect
  [$cell findITerm A] connect $upstream
  set net [odb::dbNet_create [block] skew_delay${skew_cells}_out]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $iterm connect $net
  incr skew_cells
  return $cell
}

# A delay cell taken out, the balance's or our own: its loads move to its
# input net.
proc skew_remove {cell} {
  set upstream [[$cell findITerm A] getNet]
  set net [[$cell findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $upstream
  }
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

set skew_kept 0
skew_extract $build_dir/skew_before
set skew_setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set skew_hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set skew_tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set skew_electrical_before [skew_electrical]
puts [format "skew: before, setup %.3f ns (%.3f ns in all), hold %.3f ns, %d slew or capacitance misses" \
  $skew_setup_before $skew_tns_before $skew_hold_before $skew_electrical_before]

set capture_cells {}
set removed 0
if {$skew_setup_before < 0} {
  set moved {}
  set examined {}
  # The paths first: a path's record does not outlive the first edit (the
  # trial on R58's routed database stopped with signal 11 reading one).
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set end_cell ""
    set start_cell ""
    catch {set end_cell [get_cells -of_objects [get_property $path_end endpoint]]}
    catch {set start_cell [get_cells -of_objects [get_property $path_end startpoint]]}
    lappend misses [list [get_property $path_end slack] $end_cell $start_cell]
  }
  foreach miss $misses {
    lassign $miss slack end_cell start_cell
    set need [expr {$skew_margin - $slack}]
    set gained 0.0
    if {$end_cell eq ""} continue
    set end_inst [get_full_name $end_cell]

    # The capture side: one register
    if {[dict exists $skew_registers $end_inst] && ![dict exists $moved $end_inst]} {
      lassign [skew_slacks $end_cell] out_setup out_hold in_setup in_hold
      set room [skew_min $out_setup INF]
      set chosen ""
      foreach master $skew_masters {
        set delay [dict get $skew_slow_delay $master]
        if {$delay > $need + 0.05} continue
        if {$room ne "INF" && $delay > $room - $skew_margin} continue
        # The fast corner's delay is about half the slow one's; it is read
        # once placed.
        if {$in_hold ne "INF" && 0.5 * $delay > $in_hold - $skew_margin} continue
        set chosen $master
        break
      }
      if {$chosen ne ""} {
        set clock_pin [skew_clock_iterm $end_cell]
        if {$clock_pin ne ""} {
          set cell [skew_delay_ahead $clock_pin $chosen]
          lappend capture_cells [list $cell $end_cell]
          dict set moved $end_inst 1
          set gained [dict get $skew_slow_delay $chosen]
          puts [format "skew: %s misses by %.3f ns; %s ahead of its clock (setup out %s, hold in %s)" \
            $end_inst $slack $chosen $out_setup $in_hold]
        }
      }
    }
    if {$gained >= $need} continue

    # The launch side: the nearest balance cell above the start register
    if {$start_cell eq ""} continue
    set start_inst [get_full_name $start_cell]
    # A start register whose clock path had no balance cell to take out is
    # not walked again.
    if {![dict exists $skew_registers $start_inst] || [dict exists $examined $start_inst]} continue
    set iterm [skew_clock_iterm $start_cell]
    set done 0
    while {$iterm ne "" && !$done} {
      set driver [skew_driver $iterm]
      if {$driver eq "" || [$driver getName] eq "htree_core"} break
      if {[string match htree_delay* [$driver getName]] && ![dict exists $moved [$driver getName]]} {
        set name [$driver getName]
        set sinks [skew_sinks [[$driver findITerm X] getNet]]
        set partition 0
        set in_setup INF
        set out_hold INF
        foreach sink $sinks {
          # A partition below, or a sink that timing does not know by its
          # name, keeps the cell.
          set sink_cell [sta::find_instance [$sink getName]]
          if {[string match u_correlator* [$sink getName]] || $sink_cell eq "NULL" || $sink_cell eq ""} {
            set partition 1
            break
          }
          lassign [skew_slacks $sink_cell] s_out_setup s_out_hold s_in_setup s_in_hold
          set in_setup [skew_min $in_setup $s_in_setup]
          set out_hold [skew_min $out_hold $s_out_hold]
        }
        set slow [expr {[skew_arrival $name/X slow] - [skew_arrival $name/A slow]}]
        set fast [expr {[skew_arrival $name/X fast] - [skew_arrival $name/A fast]}]
        if {!$partition && ($in_setup eq "INF" || $slow < $in_setup - $skew_margin) \
            && ($out_hold eq "INF" || $fast < $out_hold - $skew_margin)} {
          puts [format "skew: %s launches a miss of %.3f ns; %s (%.3f ns slow, %.3f ns fast) taken out above %d sinks (setup in %s, hold out %s)" \
            $start_inst $slack $name $slow $fast [llength $sinks] $in_setup $out_hold]
          dict set moved $name 1
          skew_remove $driver
          incr removed
          set done 1
          break
        }
        puts [format "skew: %s above %s kept (%.3f ns slow, %.3f ns fast; %d sinks, partition or unknown sink below %d, setup in %s, hold out %s)" \
          $name $start_inst $slow $fast [llength $sinks] $partition $in_setup $out_hold]
        if {$partition} break
      }
      set input ""
      foreach pin {A CLK} {
        set found [$driver findITerm $pin]
        if {$found ne "NULL"} {
          set input $found
          break
        }
      }
      set iterm $input
    }
    if {!$done} {
      dict set examined $start_inst 1
    }
  }
}
puts "skew: [llength $capture_cells] capture delay cells, $removed balance cells taken out"

# Electrical margin
# R58's sign-off read 64.49 fF against the 64 fF limit at the job queue
# SRAM's A_DOUT[41], where the repair stage's last check and this ECO's
# extraction had read it under the limit; the final stage's extraction, after
# fill, read it over as well. So each pin within 3% of a slew or capacitance
# limit at either corner has its driver hand all its loads to a buf_8 beside
# it (buffer_drivers, flow/eco_procs.tcl).
proc skew_near_limits {fraction} {
  set pins {}
  foreach corner {slow fast} {
    foreach line [skew_check_lines skew_near_$corner -max_slew -max_capacitance -max_count 200 -digits 5 -scenes $corner] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> name limit value slack]} {
        if {$slack < $fraction * $limit} {
          lappend pins $name
        }
      }
    }
  }
  return [lsort -unique $pins]
}
set skew_near_before [skew_near_limits 0.03]
puts "skew: [llength $skew_near_before] pins within 3% of a slew or capacitance limit: $skew_near_before"

# The repair stage names its buffers eco_electrical_N, and its antenna
# rounds their diodes eco_diode_N and buffers eco_antenna_buffer_N, each
# from 0. dbNet_create gives no net for a name that exists (ODB-0440 in
# R63), and dbInst_create no cell (a trial of the pin buffers below stopped
# on the NULL it returned for eco_diode_0), so our numbers go on past the
# highest ones in the database.
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^eco_electrical_([0-9]+)$} $name -> number] && $number >= $::electrical_buffers} {
    set ::electrical_buffers [expr {$number + 1}]
  }
  if {[regexp {^eco_diode_([0-9]+)$} $name -> number] && $number >= $::diode_index} {
    set ::diode_index [expr {$number + 1}]
  }
  if {[regexp {^eco_antenna_buffer_([0-9]+)$} $name -> number] && $number >= $::antenna_buffers} {
    set ::antenna_buffers [expr {$number + 1}]
  }
}
set electrical_buffered [buffer_drivers $skew_near_before]
puts "skew: $electrical_buffered drivers hand their loads to a buf_8"

# Partition input pins near the antenna ratio
# The partition's abstract gives each input pin the area of the gate behind
# it, but not the partition's own metal between the pin and that gate, so
# the top's antenna check counts the top's wire alone. On R64's merged
# layout our strict antenna check (make antenna-top: the kit's deck,
# changed to count a diode or driver only where it joins the gate at the
# metal checked) found the input buffers behind u_correlator0's scan_in[0]
# and scan_in[3] at cumulative ratios of 205.0 and 215.4 against 200 on
# Metal4, where the top's check had read 183.86 and 196.20. In R63's partition the partition's own metal reads at most 90.61
# at the gate behind any input pin (profile_addr[1], Metal4, from
# check_antennas -verbose on its final database). So a top net whose
# cumulative ratio at a partition's input pin comes within 100 of the
# layer's cumulative limit gets a buffer beside the pin: the pin is then
# driven over a short wire, and the long wire ends at the buffer's gate,
# which the top's check sees whole (and its antenna rounds below repair).
set pin_headroom 100.0
proc partition_pins_near_ratio {report} {
  global pin_headroom
  check_antennas -verbose -report_file $report
  set pins {}
  set pin ""
  set ratio ""
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^Net: } $line]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
      set pin [expr {$master eq "correlator" ? $name : ""}]
    } elseif {[regexp {^\s+Layer: } $line]} {
      set ratio ""
    } elseif {$pin ne "" && $ratio eq "" && [regexp {^\s+Cumulative area ratio:\s+([-0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {$pin ne "" && $ratio ne "" && [regexp {^\s+Required ratio:\s+([-0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $ratio > $limit - $pin_headroom} {
        dict set pins $pin [format "%.2f against %.0f" $ratio $limit]
      }
      set ratio ""
    }
  }
  close $source
  return $pins
}
set pins_near_before [partition_pins_near_ratio $build_dir/skew_pin_antennas_before.rpt]
puts "skew: [dict size $pins_near_before] partition input pins within $pin_headroom of an antenna limit: $pins_near_before"
set pin_buffers 0
foreach inst [[block] getInsts] {
  if {[regexp {^eco_pin_buffer_([0-9]+)$} [$inst getName] -> number] && $number >= $pin_buffers} {
    set pin_buffers [expr {$number + 1}]
  }
}
set pin_buffered 0
dict for {name reading} $pins_near_before {
  set iterm [db_object findITerm $name]
  if {$iterm eq "NULL"} {
    fail "the antenna report names $name, which the database lacks"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [odb::dbStringProperty_find $net htree_segment] ne "NULL"} {
    puts "skew: $name is on a clock or tree net, left as it is"
    continue
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::eco_antenna_buffer] eco_pin_buffer_$pin_buffers]
  set pin_net [odb::dbNet_create [block] eco_pin_buffer_${pin_buffers}_net]
  if {$buffer eq "NULL" || $pin_net eq "NULL"} {
    fail "no buffer was made at $name"
  }
  $iterm disconnect
  $iterm connect $pin_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net
  # The buffer starts just outside the partition's edge at the pin, and the
  # legalizer takes it from there.
  set box [$iterm getBBox]
  set edge [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [ord::microns_to_dbu 4]
  set gaps [list [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}] [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}]]
  set nearest [lindex [lsort -integer $gaps] 0]
  if {$nearest == [lindex $gaps 0]} {
    set y [expr {[$edge yMin] - $step}]
  } elseif {$nearest == [lindex $gaps 1]} {
    set y [expr {[$edge yMax] + $step / 4}]
  } elseif {$nearest == [lindex $gaps 2]} {
    set x [expr {[$edge xMin] - $step}]
  } else {
    set x [expr {[$edge xMax] + $step / 4}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "skew: $name ($reading) is driven by eco_pin_buffer_$pin_buffers"
  incr pin_buffers
  incr pin_buffered
}
global_connect

if {[llength $capture_cells] + $removed + $electrical_buffered + $pin_buffered > 0} {
  global_connect
  legalize_changed_cells
  skew_read $build_dir/skew_before
  # A capture cell that leaves its register short of hold goes again.
  set undone 0
  foreach pair $capture_cells {
    lassign $pair cell register
    lassign [skew_slacks $register] out_setup out_hold in_setup in_hold
    if {($in_hold ne "INF" && $in_hold < $skew_margin) || ($out_setup ne "INF" && $out_setup < $skew_margin)} {
      puts "skew: [$cell getName] at [get_full_name $register] taken out again (hold in $in_hold, setup out $out_setup)"
      skew_remove $cell
      incr undone
    }
  }
  if {$undone > 0} {
    global_connect
    skew_read $build_dir/skew_before
  }
  puts [format "skew: on placement estimates, setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  route_changed_nets
  antenna_rounds 3
  skew_extract $build_dir/skew_after
  set skew_setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set skew_hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set skew_tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set skew_electrical_after [skew_electrical]
  puts [format "skew: after, setup %.3f ns (%.3f ns in all), hold %.3f ns, %d slew or capacitance misses" \
    $skew_setup_after $skew_tns_after $skew_hold_after $skew_electrical_after]
  set skew_near_after [skew_near_limits 0.03]
  puts "skew: after, [llength $skew_near_after] pins within 3% of a slew or capacitance limit: $skew_near_after"
  set pins_near_after [partition_pins_near_ratio $build_dir/skew_pin_antennas_after.rpt]
  puts "skew: after, [dict size $pins_near_after] partition input pins within $pin_headroom of an antenna limit: $pins_near_after"
  # Setup must improve where cells moved, and may not get worse by more than
  # 5 ps where only drivers were buffered; the pins near a limit must fall
  # in number where drivers were buffered, and no partition input pin may
  # stay near an antenna limit where pins were buffered.
  set setup_moved [expr {[llength $capture_cells] + $removed > 0}]
  set skew_kept [expr {($setup_moved ? $skew_setup_after > $skew_setup_before + 0.005 : $skew_setup_after >= $skew_setup_before - 0.005) \
    && $skew_hold_after >= min(0.0, $skew_hold_before) \
    && $skew_electrical_after <= $skew_electrical_before \
    && ($electrical_buffered == 0 || [llength $skew_near_after] < [llength $skew_near_before]) \
    && ($pin_buffered == 0 || [dict size $pins_near_after] == 0)}]
  puts "skew: the change is [expr {$skew_kept ? {kept} : {not kept}}]"
}
if {$skew_kept} {
  write_db $build_dir/skew.odb
}
