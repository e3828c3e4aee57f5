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

source flow/eco_procs.tcl
take_snapshot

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
  global_route -start_incremental -congestion_report_file $build_dir/eco_congestion_incremental.rpt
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
legalize_changed_cells
route_changed_nets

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
    global_route -start_incremental -congestion_report_file $build_dir/eco_congestion_incremental.rpt
  }
  repair_design -slew_margin 10 -cap_margin 10 {*}$design_flags
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
  # The hold buffers come after the slew and capacitance repair: in R49 the
  # top's closing round put a buf_1 (hold12656) at scan_in[2] that drove the
  # whole 338.4 fF wire to the partition's pin, and sign-off read a
  # capacitance miss there and setup -0.120 ns through it. Sizing runs again.
  # At the top the resizer builds its buffer trees on the global routes, and
  # on some nets it cannot (RSZ-0074, see flow/repair_sawyer_ps.tcl). There
  # the repair runs again on the round's extraction and placement estimates
  # for the nets changed since, which need no global route. Any other error
  # stops the stage.
  if {$level eq "sawyer_ps"} {
    foreach closure [global_route_top] {
      odb::dbObstruction_destroy $closure
    }
    utl::teeStringBegin
    set failed [catch {repair_design -slew_margin 10 -cap_margin 10 {*}$design_flags} message]
    set repair_log [utl::teeStringEnd]
    if {$failed} {
      if {![regexp {RSZ-0074\] .* net '([^']+)'} $repair_log -> failed_net]} {
        error $message
      }
      puts "eco: closing round $closing_round, RSZ-0074 on $failed_net; the repair after the hold buffers runs again on estimates"
      estimate_parasitics -placement
      read_spef -corner slow $build_dir/eco_check_slow.spef
      read_spef -corner fast $build_dir/eco_check_fast.spef
      repair_design -slew_margin 10 -cap_margin 10 {*}$design_flags
    }
  } else {
    repair_design -slew_margin 10 -cap_margin 10 {*}$design_flags
  }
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
# again, with antenna rounds of its own. The last check only reports.
# Setup is sized here too: in R50 the partition's closing round buffered 40
# nets over the fanout limit (the antenna diodes count as loads) on
# placement estimates, read +0.060 ns, and its routing then left -0.104 ns
# behind two of those buf_1s (start_q to the broadcast's cell_select), with
# no repair after it.
# A cell output on a path that misses setup, with more than 0.75 ns of slew,
# gets such a buffer too, since sizing alone cannot drive the wire: in T85 an
# xnor2_1, which the kit has in no larger size, drove 453 um to a repeater
# in the centre gap at 1.667 ns of slew. The three checks read -0.081,
# -0.044 and -0.047 ns on u_rmw0's square_q[16], though the sizing between
# them had read +0.076 and +0.068 ns on its estimates.
# At the partition there are up to five checks, and a pin within 3% of its
# limit after sizing counts as missing there, so that its driver gets the
# buffer: in T89, whose antenna rounds put diodes on more nets, each check
# found other pins of the SRAMs' read addresses over the SRAM's 0.5952 ns
# (B_ADDR[1] of three SRAMs at 0.60 to 0.63 ns, then B_ADDR[3] at 0.6054 ns
# in the third check, which sign-off failed).
set eco_driver_slew 0.75
set last_checks [expr {$level eq "correlator" ? 5 : 3}]
set near_fraction [expr {$level eq "correlator" ? 0.03 : 0.0}]
for {set electrical_round 1} {$electrical_round <= $last_checks} {incr electrical_round} {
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
  if {$electrical_round == $last_checks} break
  set slow [slow_drivers $eco_driver_slew]
  take_snapshot
  if {$level ne "sawyer_ps"} {
    global_route -start_incremental -congestion_report_file $build_dir/eco_congestion_incremental.rpt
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
  set left [electrical_violators $build_dir/eco_last_sized_$electrical_round.rpt $near_fraction]
  puts "eco: [llength $left] pins miss after sizing, [llength $slow] slow drivers on setup misses, [buffer_drivers [concat $left $slow]] drivers buffered"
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
