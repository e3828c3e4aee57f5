# Balance of the top's own tree against the partitions' registers
#
# Every register of both levels should see the clock edge at about the same
# time. In R32 the mean of the top's registers matched the partitions', but
# they spread from 2.381 to 4.445 ns at the slow corner: the peak picker's
# gated branches (1,347 registers) at 3.17 ns on average, the sequencer, the
# pin groups and the stations far from the band's centre at 3.9 to 4.4 ns, and
# the partitions' registers at 3.24 to 3.36 ns. The stock tree builder
# balances each net's own sinks, not gated against free branches, nor far
# against near ones.
#
# So the sinks that see the edge early get delay cells, up to a common
# target: the latest leaves' arrival, or the partitions' registers' if these
# are later. A leaf is a cell that drives register or SRAM clock pins only.
# The delay goes ahead of the highest tree cell whose leaves all need it, and
# the cells below get the rest. Ahead of each leaf alone it took R42's tree
# stage 1,725 delay cells, three to five for each leaf below the clock gates,
# whose branches needed up to 1.4 ns; the legalizer moved them up to 110 um,
# and a chain of them gave up to twice its delay at the tree stage and up to
# four times once routed (R38). The partitions get theirs ahead of the
# H-tree's centre buffer, or of the bar's two end buffers once the tree is
# routed, which keeps the taps equal.
#
# The caller sets balance_parasitics: -placement during the tree stage, with
# the cells legalized after each pass, or -extracted in the repair stage on
# the routed database. The estimates of the tree stage put most clock wires on
# Metal4, while the router laid them on Metal2 and Metal3: in R32 the top's
# registers came out 0.6 ns later against the partitions' than the tree
# stage had them. In R58 the groups below htree_core came out 0.10 to
# 0.31 ns later than the tree stage had them, by group (clk_core_west_2 the
# most, its beamformer branches up to 0.43 ns), and the repair stage found
# its leaves 0.46 ns apart. So the tree stage reads the top's
# own tree with the wire of its routed nets (own_tree_wire_rc), which on
# R58's tree came within 0.03 ns of the routed arrivals on average and
# 0.12 ns between groups, and the H-tree and the taps with Metal4 as
# before. The two estimates meet at htree_core's input.
#
# A trial that balanced again on global routes (R34's trials) read yet
# other arrivals, stopped the timing repair after it (EST-0104), and
# moved cells up to 150 um to fit 870 more delay cells; the repair stage,
# which reads the extracted wires, makes the last correction instead.

# Partition latency from its clock pin to its registers
# The partition's views give the mean latency of all its registers and of
# its port registers at the slow corner against the transition at its clock
# pin (flow/views.tcl). The transition counts: on T89's partition 0.1 ns of
# it put every register 0.053 ns later than an ideal edge, and R65's flat
# timing found the partitions' port registers 2.71 to 2.82 ns behind their
# clock pins (late), where the ideal edge gives 2.64 to 2.74 ns. The balance
# reads the transition at each partition's clock pin and takes the latency
# there, between the table's rows.
set latency_table {}
set table_file $::env(BUILD_ROOT)/correlator/views/correlator_latency_table_slow.txt
if {![file exists $table_file]} {
  fail "no partition latency table in $table_file"
}
set source [open $table_file]
while {[gets $source line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 0]]} {
    fail "unread line in $table_file: $line"
  }
  lappend latency_table $line
}
close $source
if {[llength $latency_table] < 2} {
  fail "fewer than two rows in $table_file"
}

# Latency of all registers (column 1) or of the port registers (column 2) at
# a clock pin transition, straight between the rows and past the last two
proc latency_at {column transition} {
  global latency_table
  set rows [lsort -real -index 0 $latency_table]
  set index 0
  while {$index < [llength $rows] - 2 && $transition > [lindex $rows $index+1 0]} {
    incr index
  }
  lassign [lindex $rows $index] x0
  lassign [lindex $rows $index+1] x1
  set y0 [lindex $rows $index $column]
  set y1 [lindex $rows $index+1 $column]
  return [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
}

# Mean over the four partitions of the latency at their clock pins' slow
# transitions (the sessions' largest, which is the slow corner's)
proc partition_latency {column} {
  set latencies {}
  foreach index {0 1 2 3} {
    set transition [get_property [get_pins u_correlator$index/clk] slew_max_rise]
    lappend latencies [latency_at $column $transition]
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / 4.0}]
}

# Pin-group registers
# The boundary skew of the specification (Clocks) bounds the top's
# pin-group registers and the partitions' port registers together at 0.15 ns.
# Balanced to the partitions' mean latency, R65's pin-group registers came
# 0.19 to 0.25 ns apart from the port registers at the slow corner, since
# these lie at the late end of the partition's tree. So the balance counts a
# pin-group register as early by the port registers' mean latency less the
# mean of all (pin_group_offset, taken afresh by each reading of the
# leaves): a leaf of them is balanced to the port registers.
source flow/boundary_registers.tcl
proc pin_group_sinks {} {
  set registers [boundary_clocked_registers]
  set sinks {}
  foreach index {0 1 2 3} {
    foreach name [boundary_pin_group_registers [[block] findInst u_correlator$index] $registers] {
      dict set sinks [get_full_name [dict get $registers $name]] 1
    }
  }
  if {![dict size $sinks]} {
    fail "no pin-group register one hop from a partition pin"
  }
  return $sinks
}
set pin_group [pin_group_sinks]
set pin_group_offset 0.0
proc pin_group_offset {} {
  sta::worst_slack_cmd max
  set ::pin_group_offset [expr {[partition_latency 2] - [partition_latency 1]}]
  return $::pin_group_offset
}
puts [format "H-tree balance: %d pin-group registers, balanced %.3f ns after the others (port registers %.4f ns, all %.4f ns)" \
  [dict size $pin_group] [pin_group_offset] [partition_latency 2] [partition_latency 1]]

# Clock arrival at a pin, midway between early and late as sign-off counts it
proc clock_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

proc partition_arrival {corner} {
  if {$corner ne "slow"} {
    fail "the partition latency table is the slow corner's"
  }
  set taps [lmap index {0 1 2 3} {clock_arrival u_correlator$index/clk $corner}]
  return [expr {[tcl::mathop::+ {*}$taps] / 4.0 + [partition_latency 1]}]
}

# Cells that this stage adds to the clock paths
# In the repair stage their nets carry placement estimates until they are
# routed, and the balance read them short: R58's sinks below one, two and
# three of them came out 0.056, 0.088 and 0.120 ns later once routed than
# the balance had them, and the partitions 0.060 ns later behind two. Each
# such cell therefore counts 0.03 ns more than it reads.
set stage_start_cells {}
foreach inst [[block] getInsts] {
  dict set stage_start_cells [$inst getName] 1
}
set stage_cell_allowance [expr {$balance_parasitics eq "-extracted" ? 0.03 : 0.0}]
set cells_above {}
proc stage_cells_above {pin} {
  global cells_above stage_start_cells
  if {[dict exists $cells_above $pin]} {
    return [dict get $cells_above $pin]
  }
  set count 0
  set driver [lindex [sta::net_driver_pins [get_nets -of_objects [get_pins $pin]]] 0]
  if {$driver ne "" && ![$driver is_top_level_port]} {
    set instance [get_full_name [$driver instance]]
    set input [clock_input $instance]
    if {$input ne ""} {
      set count [stage_cells_above $input]
    }
    if {![dict exists $stage_start_cells $instance]} {
      incr count
    }
  }
  dict set cells_above $pin $count
  return $count
}

# Slow corner arrival as the balance counts it: on the tree stage's own
# estimate of the top's tree, moved to the H-tree's estimate at htree_core
# (tree_offset), and with the allowance for this stage's cells
set tree_offset 0.0
proc balance_time {pin} {
  global tree_offset stage_cell_allowance
  return [expr {[clock_arrival $pin slow] + $tree_offset + $stage_cell_allowance * [stage_cells_above $pin]}]
}

proc balance_partitions {} {
  global balance_parasitics tap_partitions
  if {$balance_parasitics eq "-placement"} {
    return $tap_partitions
  }
  set taps [lmap index {0 1 2 3} {balance_time u_correlator$index/clk}]
  return [expr {[tcl::mathop::+ {*}$taps] / 4.0 + [partition_latency 1]}]
}

# Tree stage estimates: the H-tree and the taps on Metal4, then the top's
# own tree on the wire of its routed nets
proc balance_estimate {} {
  global tap_partitions tree_offset own_tree_wire_rc
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set tap_partitions [partition_arrival slow]
  set core [clock_arrival htree_core/A slow]
  set_wire_rc -clock -resistance [lindex $own_tree_wire_rc 0] -capacitance [lindex $own_tree_wire_rc 1]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set tree_offset [expr {$core - [clock_arrival htree_core/A slow]}]
}

proc clock_input {instance} {
  foreach candidate {A CLK} {
    set found [get_pins -quiet $instance/$candidate]
    if {$found ne ""} {
      return [get_full_name $found]
    }
  }
  return ""
}

# Leaves: {clock input pin of the driving cell} -> mean arrival of its sinks,
# at the slow corner as the balance counts it, a pin-group register's less
# pin_group_offset.
# A leaf drives register or SRAM clock pins only, and the tree builder's
# dummy loads. Sinks on a cell that drives other clock cells as well come
# apart: {driving cell} -> {sink pin, arrival} pairs.
proc tree_leaves {} {
  sta::worst_slack_cmd max
  pin_group_offset
  set ::cells_above {}
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set arrivals {}
  set mixed {}
  set seen {}
  dict for {name unused} $sinks {
    if {[string match u_correlator* $name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq ""} continue
    set instance [get_full_name [$driver instance]]
    if {![dict exists $seen $instance]} {
      set pure 1
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        # The builder's dummy loads (clkload*) end the net.
        if {[string match clkload* [get_full_name [$load instance]]]} continue
        if {![dict exists $sinks [get_full_name $load]]} {
          set pure 0
          break
        }
      }
      dict set seen $instance [expr {$pure ? [clock_input $instance] : ""}]
    }
    set input [dict get $seen $instance]
    set time [balance_time $name]
    if {[dict exists $::pin_group $name]} {
      set time [expr {$time - $::pin_group_offset}]
    }
    if {$input eq ""} {
      dict lappend mixed $instance [list $name $time]
    } else {
      dict lappend arrivals $input $time
    }
  }
  set leaves [dict map {input times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  return [list $leaves $mixed]
}

# The clock input of the cell that drives a tree cell's clock input, or ""
# at the root of the top's own tree
proc tree_parent {input} {
  set driver [lindex [sta::net_driver_pins [get_nets -of_objects [get_pins $input]]] 0]
  if {$driver eq "" || [$driver is_top_level_port]} {
    return ""
  }
  set instance [get_full_name [$driver instance]]
  if {$instance eq "htree_core"} {
    return ""
  }
  return [clock_input $instance]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A delay cell ahead of a cell's clock input; returns the cell
set balance_cells 0
foreach inst [[block] getInsts] {
  if {[regexp {^htree_delay([0-9]+)$} [$inst getName] -> number]} {
    set balance_cells [expr {max($balance_cells, $number + 1)}]
  }
}
proc delay_ahead {target_pin master} {
  global balance_cells
  set target [sta::sta_to_db_pin [get_pins $target_pin]]
  set upstream [$target getNet]
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] htree_delay$balance_cells]
  set box [$target getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  $target disconnect
  [$cell findITerm A] connect $upstream
  # The net needs a name of its own: a netlist with a wire and a cell both
  # called htree_delay0 stopped Yosys in every sign-off check that reads the
  # top's final netlist (R25).
  set net [odb::dbNet_create [block] htree_delay${balance_cells}_out]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $target connect $net
  incr balance_cells
  return $cell
}

# A buffer of their own for sinks that share a cell with other tree cells,
# at their centre
set leaf_cells 0
foreach inst [[block] getInsts] {
  if {[regexp {^htree_leaf([0-9]+)$} [$inst getName] -> number]} {
    set leaf_cells [expr {max($leaf_cells, $number + 1)}]
  }
}
proc leaf_ahead {pins} {
  global leaf_cells
  set iterms [lmap pin $pins {sta::sta_to_db_pin [get_pins $pin]}]
  set upstream [[lindex $iterms 0] getNet]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] htree_leaf$leaf_cells]
  $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create [block] htree_leaf${leaf_cells}_out]
  $net setSigType CLOCK
  [$cell findITerm A] connect $upstream
  [$cell findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr leaf_cells
}

# Delay cells for a need, from the slow corner's delays at a light load
set delay_steps {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.13}
proc delay_cells {need} {
  global delay_steps
  set cells {}
  while {$need > 0.08} {
    set chosen ""
    foreach {master delay} $delay_steps {
      if {$delay <= $need + 0.04} {
        set chosen $master
        set need [expr {$need - $delay}]
        break
      }
    }
    if {$chosen eq ""} break
    lappend cells $chosen
  }
  return $cells
}

proc cells_delay {cells} {
  global delay_steps
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + [dict get $delay_steps $cell]}]
  }
  return $delay
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

# One pass: returns the number of cells placed. The whole top's tree moves
# first, by cells ahead of the root of its own tree or of the H-tree's
# centre, until its latest leaves meet the partitions' registers; then the
# early leaves get their delay, a part of it in the first such pass, since a
# delay cell's slow edge also slows the cell after it.
proc balance_pass {pass share} {
  lassign [tree_leaves] leaves mixed
  set partitions [balance_partitions]
  set means [dict values $leaves]
  set latest [percentile $means 0.95]
  set target [expr {max($partitions, $latest)}]
  if {$::balance_target ne ""} {
    set target $::balance_target
  }
  set placed 0
  set early 0
  set upper 0
  set handed 0

  # A shift too small for a buf_2 goes to the leaves instead: in R58's repair
  # stage the fourth pass found the partitions 0.085 ns early, placed
  # nothing, and so ended the balance with leaves from 3.482 ns against a
  # target of 3.614 ns.
  set shift ""
  set shift_cells {}
  if {$::balance_target eq ""} {
    set shift_cells [delay_cells [expr {abs($partitions - $latest)}]]
  }
  if {[llength $shift_cells] && $partitions > $latest} {
    set shift "the top's own tree"
  } elseif {[llength $shift_cells]} {
    set shift "the partitions"
  }
  if {$shift eq "the top's own tree"} {
    foreach master $shift_cells {
      delay_ahead htree_core/A $master
      incr placed
    }
  } elseif {$shift eq "the partitions"} {
    # Ahead of the H-tree's centre while the tree is unrouted; on the routed
    # tree ahead of the bar's two end buffers, which leaves the trunk and the
    # stubs as they are. (Ahead of each partition's clock pin, with a buf_16
    # to drive the pin, the legalizer put the north partitions' pair 80 to
    # 113 um from their pins and the south ones' beside theirs, and in R47
    # the north taps came 0.1 ns after the south ones: a tap spread of
    # 121 ps against 100.) The end buffers are buf_16s and drive the stubs.
    foreach master $shift_cells {
      if {$::balance_parasitics eq "-placement"} {
        delay_ahead htree_centre/A $master
        incr placed
      } else {
        foreach end {htree_west htree_east} {
          delay_ahead $end/A $master
          incr placed
        }
      }
    }
  } else {
    # The target holds for the rest of the round: taken afresh each pass, it
    # rose with the leaves that a pass had made late, from 3.606 to 3.673 ns
    # over five passes on R58's routed tree (T73), and the partitions, at
    # 3.589 ns, fell behind.
    set ::balance_target $target
    # Each tree cell's need is the least of the leaves' and sinks' below it.
    set need {}
    set parent {}
    set groups $leaves
    dict for {driver pairs} $mixed {
      set input [clock_input $driver]
      if {$input ne ""} {
        dict set groups $input [mean [lmap pair $pairs {lindex $pair 1}]]
      }
    }
    dict for {input arrival} $groups {
      set gap [expr {$share * ($target - $arrival)}]
      for {set node $input} {$node ne ""} {set node [dict get $parent $node]} {
        if {![dict exists $need $node] || $gap < [dict get $need $node]} {
          dict set need $node $gap
        }
        if {![dict exists $parent $node]} {
          dict set parent $node [tree_parent $node]
        }
      }
    }

    # From the root down, each tree cell gets what its need leaves after the
    # cells above it. Placed only at the highest cells, the delay took one
    # level of the tree a pass, and in a trial the fifth pass still found
    # leaves 0.4 ns early.
    set depth {}
    dict for {node unused} $need {
      set levels 0
      for {set above [dict get $parent $node]} {$above ne ""} {set above [dict get $parent $above]} {
        incr levels
      }
      lappend depth [list $node $levels]
    }
    set given {}
    foreach entry [lsort -integer -index 1 $depth] {
      set node [lindex $entry 0]
      set above [dict get $parent $node]
      set before [expr {$above eq "" ? 0.0 : [dict get $given $above]}]
      set cells [delay_cells [expr {[dict get $need $node] - $before}]]
      dict set given $node [expr {$before + [cells_delay $cells]}]
      if {![llength $cells]} continue
      incr early
      if {![dict exists $leaves $node]} {
        incr upper
      }
      foreach master $cells {
        delay_ahead $node $master
        incr placed
      }
    }

    # Sinks beside tree cells
    # The SRAMs hung beside the clock gates, and single registers on the
    # builder's inner buffers, 0.3 to 1.7 ns early in R42's tree stage. A
    # buf_8 of their own makes them a leaf for the next pass; it adds 0.1 to
    # 0.2 ns, so only sinks earlier than that get one.
    dict for {driver pairs} $mixed {
      if {$target - [mean [lmap pair $pairs {lindex $pair 1}]] > 0.2} {
        leaf_ahead [lmap pair $pairs {lindex $pair 0}]
        incr handed
        incr placed
      }
    }
  }
  set summary "$placed cells ahead of $shift"
  if {$shift eq ""} {
    set summary "$placed cells ahead of $early early tree cells, $upper of them above the leaves, $handed new leaves"
  }
  puts [format "H-tree balance pass %d: %d leaves from %.3f to %.3f ns (95%% at %.3f), %d sinks beside tree cells, partitions at %.3f; %s" \
    $pass [dict size $leaves] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $latest \
    [llength [concat {*}[dict values $mixed]]] $partitions $summary]
  return [list $placed [expr {$shift ne ""}]]
}

# The group of the top's own tree above a tree cell's clock input
proc leaf_group {input} {
  for {set node $input} {$node ne ""} {set node [tree_parent $node]} {
    set instance [lindex [split $node /] 0]
    if {[regexp {^clk_core_(\w+)_root([0-9]+)$} $instance -> side index]} {
      return clk_core_${side}_$index
    }
  }
  return other
}

proc balance_report {label} {
  lassign [tree_leaves] leaves mixed
  set means [dict values $leaves]
  set beside [lmap pair [concat {*}[dict values $mixed]] {lindex $pair 1}]
  puts [format "H-tree balance %s: leaves %.3f to %.3f ns, %d sinks beside tree cells%s, partitions at %.3f ns" $label \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [llength $beside] \
    [expr {[llength $beside] ? [format " at %.3f to %.3f ns" [tcl::mathfunc::min {*}$beside] [tcl::mathfunc::max {*}$beside]] : ""}] \
    [balance_partitions]]
  set pin_group_times [lmap name [dict keys $::pin_group] {balance_time $name}]
  puts [format "H-tree balance %s: pin-group registers at %.3f to %.3f ns, balanced to %.3f ns after the partitions" $label \
    [tcl::mathfunc::min {*}$pin_group_times] [tcl::mathfunc::max {*}$pin_group_times] $::pin_group_offset]
  set groups {}
  dict for {input arrival} $leaves {
    dict lappend groups [leaf_group $input] $arrival
  }
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts [format "H-tree balance %s: %s, %d leaves at %.3f ns (%.3f to %.3f)" $label $group [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  # The tree stage reports its taps on Metal4, after the balance.
  if {$::balance_parasitics ne "-placement"} {
    tap_report
  }
}

proc tap_report {} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set taps [lmap index {0 1 2 3} {clock_arrival u_correlator$index/clk $corner}]
    puts [format "H-tree taps at %s: %s ns, spread %.3f ns" $corner [lmap tap $taps {format %.3f $tap}] \
      [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
  }
}

# Passes until nothing is placed; the leaves get two thirds of their delay
# in their first pass.
set share 0.67
set balance_target ""
if {$balance_parasitics eq "-placement"} {
  # Each pass reads the cells of the one before where the legalizer put
  # them. Legalized once after all passes, R42's delay cells left the leaves
  # at 3.238 to 3.593 ns, against 3.210 to 3.409 ns as placed.
  balance_estimate
  for {set pass 1} {$pass <= 5} {incr pass} {
    lassign [balance_pass $pass $share] placed shifted
    if {$placed == 0} break
    if {!$shifted} {
      set share 1.0
    }
    global_connect
    detailed_placement
    balance_estimate
  }
  balance_report "after placement"

  # The rest of the stage times on Metal4, as the H-tree's taps need.
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  tap_report
} else {
  # The repair stage: the nets carry their extracted wires, new nets their
  # placement estimates, and the repair stage legalizes and routes the cells.

  # Clock slew
  # Sign-off allows 150 ps on a clock pin at the typical corner. In R32 some
  # of the tree builder's upper buffers drove far registers directly, and the
  # job queue's gated read-data registers hung up to 300 um from their leaf:
  # station1_sample[127] saw 342 ps typical and 432 ps slow. The sinks of a
  # net that see more than 0.17 ns at the slow corner (about 0.13 ns
  # typical) go to a buf_8 at their centre, ahead of the balance.
  set slow_sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match u_correlator* [get_full_name $pin]]} continue
    if {[get_property $pin slew_max_rise] > 0.17} {
      dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set slew_buffers 0
  dict for {net_name pins} $slow_sinks {
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
      -buffer_name htree_slew$slew_buffers -net_name htree_slew${slew_buffers}_net
    incr slew_buffers
  }
  puts "clock slew: [dict size $slow_sinks] nets hand [llength [concat {*}[dict values $slow_sinks]]] sinks to a buffer"
  set balance_spef $build_dir/eco_route
  proc read_balance_spef {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner ${::balance_spef}_$corner.spef
    }
  }
  if {$slew_buffers > 0} {
    global_connect
    read_balance_spef
  }

  # Five passes: on this stage's estimates the fourth still placed 94 and 111
  # cells, on a trial route of the tree stage's new balance and on R38's.
  # The new cells go where the legalizer puts them, with every other cell
  # locked: placed at the pins they feed and legalized only after the
  # balance, R38's delay cells of this stage ended a median 28 um and at
  # worst 2,274 um from the cell they feed.
  proc extracted_passes {first last} {
    global share
    set total 0
    for {set pass $first} {$pass <= $last} {incr pass} {
      lassign [balance_pass $pass $share] placed shifted
      if {$placed == 0} break
      incr total $placed
      if {!$shifted} {
        set share 1.0
      }
      global_connect
      legalize_changed_cells
      read_balance_spef
    }
    return $total
  }
  set placed [extracted_passes 1 5]
  balance_report "on the extracted wires"

  # Second round on the routed cells
  # A net that gets a delay cell is routed again, and its new wire can differ
  # from the old one by more than any allowance: in trial T73, this balance
  # on R58's routed tree, the west trunk's first net lost a detour of about
  # 240 um (0.136 pF down to 0.057 pF), and the groups below it came out
  # 0.09 ns earlier than the balance had read them. So the cells are routed
  # and extracted here, and a second round of passes corrects what the
  # routing moved. On the same tree (T74) the routed leaves then came out at
  # 3.439 to 3.697 ns with group means 3.558 to 3.612 ns, against 3.386 to
  # 3.750 and 3.490 to 3.615 ns after one round (T73).
  if {$placed > 0} {
    route_changed_nets
    write_db $build_dir/eco_balance.odb
    exec openroad -exit -no_init -threads [ord::thread_count] << "
      source flow/routing_common.tcl
      source flow/parasitics.tcl
      read_libraries
      read_db $build_dir/eco_balance.odb
      extract_corners $build_dir/eco_balance
    " > $build_dir/eco_balance_extract.log 2>@1
    file delete $build_dir/eco_balance.odb
    set balance_spef $build_dir/eco_balance
    read_balance_spef
    take_snapshot
    set stage_start_cells {}
    foreach inst [[block] getInsts] {
      dict set stage_start_cells [$inst getName] 1
    }
    set balance_target ""
    set share 0.67
    balance_report "once routed"
    extracted_passes 6 8
    balance_report "after the second round"
  }

  # Reports after a fresh extraction read the routed cells as they are.
  set stage_cell_allowance 0.0
}
