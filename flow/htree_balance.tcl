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
# So each leaf of the tree (the cell that drives register or SRAM clock
# pins) whose sinks see the edge early gets delay cells ahead of its clock
# input, up to a common target: the latest leaves' arrival, or the
# partitions' registers' if these are later. The partitions get theirs ahead
# of the H-tree's centre buffer, or of each partition's clock pin once the
# tree is routed, which keeps the taps equal.
#
# The caller sets balance_parasitics: -placement during the tree stage, with
# the cells legalized afterwards, or -extracted in the repair stage on the
# routed database. The estimates of the tree stage put most clock wires on
# Metal4, while the router laid them on Metal2 and Metal3: in R32 the top's
# registers came out 0.6 ns later against the partitions' than the tree
# stage had them. A trial that balanced again on global routes (R34's trials)
# read yet other arrivals, stopped the timing repair after it (EST-0104), and
# moved cells up to 150 um to fit 870 more delay cells; the repair stage,
# which reads the extracted wires, makes the last correction instead.

# Partition latency from its clock pin to its registers, for each corner
set partition_latency {}
foreach corner {slow fast} {
  set latency_file $::env(BUILD_ROOT)/correlator/views/correlator_latency_$corner.txt
  if {![file exists $latency_file]} {
    fail "no partition latency in $latency_file"
  }
  set source [open $latency_file]
  dict set partition_latency $corner [string trim [read $source]]
  close $source
}

# Clock arrival at a pin, midway between early and late as sign-off counts it
proc clock_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

proc partition_arrival {corner} {
  global partition_latency
  set taps [lmap index {0 1 2 3} {clock_arrival u_correlator$index/clk $corner}]
  return [expr {[tcl::mathop::+ {*}$taps] / 4.0 + [dict get $partition_latency $corner]}]
}

# Leaves: {clock input pin of the driving cell} -> mean arrival of its sinks.
# A leaf drives register or SRAM clock pins only, and the tree builder's
# dummy loads; a cell that also drives other clock cells is left alone, since
# a delay there would reach the leaves below it as well.
proc tree_leaves {corner} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set arrivals {}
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
      set input ""
      foreach candidate {A CLK} {
        set found [get_pins -quiet $instance/$candidate]
        if {$found ne ""} {
          set input [get_full_name $found]
          break
        }
      }
      dict set seen $instance [expr {$pure ? $input : ""}]
    }
    set input [dict get $seen $instance]
    if {$input eq ""} continue
    dict lappend arrivals $input [clock_arrival $name $corner]
  }
  return [dict map {input times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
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

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

# One pass: returns the number of cells placed. The whole top's tree moves
# first, by cells ahead of the root of its own tree or of the H-tree's
# centre, until its latest leaves meet the partitions' registers; then each
# early leaf gets its delay, a part of it in the first such pass, since a
# delay cell's slow edge also slows the cell after it.
proc balance_pass {pass share} {
  set leaves [tree_leaves slow]
  set partitions [partition_arrival slow]
  set means [dict values $leaves]
  set latest [percentile $means 0.95]
  set target [expr {max($partitions, $latest)}]
  set placed 0
  set early 0
  set shift ""
  if {$partitions - $latest > 0.08} {
    set shift "the top's own tree"
    foreach master [delay_cells [expr {$partitions - $latest}]] {
      delay_ahead htree_core/A $master
      incr placed
    }
  } elseif {$latest - $partitions > 0.08} {
    # Ahead of the H-tree's centre while the tree is unrouted; on the routed
    # tree ahead of each partition's clock pin, which leaves the trunk and
    # the bar as they are.
    # A partition's clock pin is a heavy load for a delay cell: in a trial on
    # R32 two delay cells there gave 1.3 ns for 0.83. So a buf_16 drives each
    # pin, and the delay cells go ahead of it.
    set shift "the partitions"
    set need [expr {$latest - $partitions}]
    if {$::balance_parasitics ne "-placement" && ![info exists ::partition_fronts]} {
      foreach index {0 1 2 3} {
        dict set ::partition_fronts $index [[delay_ahead u_correlator$index/clk sg13g2_buf_16] getName]
      }
      set need [expr {$need - 0.15}]
      incr placed 4
    }
    foreach master [delay_cells $need] {
      if {$::balance_parasitics eq "-placement"} {
        delay_ahead htree_centre/A $master
        incr placed
      } else {
        foreach index {0 1 2 3} {
          delay_ahead [dict get $::partition_fronts $index]/A $master
          incr placed
        }
      }
    }
  } else {
    dict for {input mean} $leaves {
      set cells [delay_cells [expr {$share * ($target - $mean)}]]
      if {[llength $cells]} {
        incr early
      }
      foreach master $cells {
        delay_ahead $input $master
        incr placed
      }
    }
  }
  puts [format "H-tree balance pass %d: %d leaves from %.3f to %.3f ns (95%% at %.3f), partitions at %.3f; %s" \
    $pass [dict size $leaves] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $latest $partitions \
    [expr {$shift ne "" ? "$placed cells ahead of $shift" : "$placed cells ahead of $early early leaves"}]]
  return [list $placed [expr {$shift ne ""}]]
}

proc balance_report {label} {
  set leaves [tree_leaves slow]
  set means [dict values $leaves]
  puts [format "H-tree balance %s: leaves %.3f to %.3f ns, partitions at %.3f ns" $label \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [partition_arrival slow]]
  foreach corner {slow fast} {
    set taps [lmap index {0 1 2 3} {clock_arrival u_correlator$index/clk $corner}]
    puts [format "H-tree taps at %s: %s ns, spread %.3f ns" $corner [lmap tap $taps {format %.3f $tap}] \
      [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
  }
}

# Passes until nothing is placed; the leaves get two thirds of their delay
# in their first pass.
set share 0.67
if {$balance_parasitics eq "-placement"} {
  estimate_parasitics -placement
  for {set pass 1} {$pass <= 5} {incr pass} {
    lassign [balance_pass $pass $share] placed shifted
    if {$placed == 0} break
    if {!$shifted} {
      set share 1.0
    }
    global_connect
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
  balance_report "after placement"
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
  if {$slew_buffers > 0} {
    global_connect
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/eco_route_$corner.spef
    }
  }

  for {set pass 1} {$pass <= 4} {incr pass} {
    lassign [balance_pass $pass $share] placed shifted
    if {$placed == 0} break
    if {!$shifted} {
      set share 1.0
    }
    global_connect
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/eco_route_$corner.spef
    }
  }
  balance_report "on the extracted wires"
}
