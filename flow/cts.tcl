# Partition clock tree and timing repair against the propagated clock

source flow/routing_common.tcl
load_stage place

# SRAM channel
# The channel between the two SRAM rows opens only at the centre gap, so a
# tree net from below the inner row to a sink in the channel is routed round
# through the gap, while the builder and the placement estimates count the
# straight distance. In R59, 13 tree nets above the gates did so with 168 to
# 1,189 um of detour: clknet_5_28_0_clk_regs carried 279 fF, and the
# channel's east registers came 0.15 ns after the free registers' mean. The
# clock pins in the channel, the SRAMs' among them, hang on a buffer of their
# own in the gap, and the builder makes their tree from there. In T62 only
# 14 gated leaf nets of lanes[10], whose registers lie both in the channel
# and below the inner row, still pass the gap, with up to 250 um of detour.
set inner_top 0
set outer_bottom [[[block] getDieArea] yMax]
set west_edge 0
set east_edge [[[block] getDieArea] xMax]
set middle [expr {$east_edge / 2}]
foreach sram [insts_of_master RM_IHPSG13_2P_*] {
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    set inner_top [expr {max($inner_top, [$box yMax])}]
  } else {
    set outer_bottom [expr {min($outer_bottom, [$box yMin])}]
  }
  if {[$box xMax] < $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set clock_net [[[block] findBTerm clk] getNet]
set channel_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_channel]
$channel_buffer setLocation [expr {($west_edge + $east_edge) / 2}] [expr {($inner_top + $outer_bottom) / 2}]
$channel_buffer setPlacementStatus PLACED
set channel_net [odb::dbNet_create [block] clknet_channel]
$channel_net setSigType CLOCK
set channel_pins 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock] || ($y > $inner_top && $y < $outer_bottom)} {
    $iterm disconnect
    $iterm connect $channel_net
    incr channel_pins
  }
}
[$channel_buffer findITerm A] connect $clock_net
[$channel_buffer findITerm X] connect $channel_net
global_connect
detailed_placement
puts "cts: $channel_pins clock pins in the SRAM channel"

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most. With the builder's double spacing on clock nets, global
# routing overflowed among the lanes and gave up the rule one net at a time.
# The builder counts the clock gates as macros, which it clusters by four
# over up to 1,406 um on this die: in R59, 11 gates hung 263 to 368 um from
# their leaf buffer, and the stock balance, which reads such wires through
# its own model, left the gates' clock inputs 0.50 ns apart on the tree
# stage's own estimates. The gates and SRAM pins now cluster as the
# registers do.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size 8 -macro_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none

# Sinks on inner tree nets
# The builder hangs a few registers on the tree's inner nets, beside the next
# level's buffers. In R46's tree, 42 registers sat so, up to 306 um from
# their driver and one buffer level ahead of the leaves, and one
# of them took 153.14 ps of clock slew at the typical corner against the limit
# of 150. Each group of such sinks, within the cluster diameter, now gets a
# buffer of its own beside the driver: the inner net stays short, and the
# group is clocked one level later, as the leaves are.
# Tree cells are the builder's buffers and dummy loads and the clock gates,
# which the builder hangs on inner nets on purpose to balance the gated
# branches.
proc tree_cell {inst} {
  expr {[regexp {^(clkbuf_|delaybuf_|clkload)} [$inst getName]]
    || [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]}
}
proc inner_sinks {} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set tree 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[tree_cell $inst]} {
        if {![string match clkload* [$inst getName]]} { incr tree }
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver ne "" && $tree > 0 && [llength $sinks] > 0} {
      lappend found [list $net $driver $sinks]
    }
  }
  return $found
}
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set inner_buffers 0
set diameter [ord::microns_to_dbu $clock_cluster_diameter]
foreach entry [inner_sinks] {
  lassign $entry net driver sinks
  # Groups around a first sink, in the order the database gives them
  set groups {}
  foreach sink $sinks {
    lassign [iterm_centre $sink] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
        lset groups $i [list $seed_x $seed_y [concat $members [list $sink]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $sink]] }
  }
  lassign [iterm_centre $driver] driver_x driver_y
  foreach group $groups {
    set members [lindex $group 2]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_inner_$inner_buffers]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create [block] clknet_inner_$inner_buffers]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach sink $members {
      $sink disconnect
      $sink connect $out
    }
    incr inner_buffers
  }
}
global_connect
puts "cts: $inner_buffers buffers for sinks on inner tree nets"
set left [inner_sinks]
if {[llength $left] > 0} {
  fail "[llength $left] inner tree nets still drive sinks, first [[lindex $left 0 0] getName]"
}

# Channel branch on the register trunk
# The builder hangs the channel's buffer on the gates' tree, which parts from
# the registers' trunk at the clock pin. A path between a free register and
# the channel then shares no tree cell, and the derate on both clock paths
# counts in full. In T85 the clock of u_rmw0's square_q[16] came 0.020 ns
# before that of its launch register, yet with the derate the path saw its
# capture edge 0.294 ns before its launch edge and missed setup by 0.047 ns.
# In R61 the two shared 2.04 ns of tree, which gave 0.194 ns back. The
# buffer now hangs on the trunk's net whose arrival is nearest its own, and
# the balance below takes up the difference.
set clock_net [[[block] findBTerm clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set channel_input [$channel_buffer findITerm A]
set channel_source [[$channel_input getNet] getName]
set channel_arrival [get_property [sta::find_pin clkbuf_channel/A] arrival_max_rise]
set tap ""
set net [[block] findNet [$clock_net getName]_regs]
while {$net ne "NULL" && $net ne $clock_net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} break
  set inst [$driver getInst]
  set arrival [get_property [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  if {$tap eq "" || abs($arrival - $channel_arrival) < abs($tap_arrival - $channel_arrival)} {
    set tap $net
    set tap_arrival $arrival
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} break
  set net [$input getNet]
}
if {$tap eq ""} {
  fail "no register trunk below [$clock_net getName] for clkbuf_channel"
}
$channel_input disconnect
$channel_input connect $tap
puts [format "cts: clkbuf_channel from %s (%.3f ns) to %s (%.3f ns)" $channel_source $channel_arrival [$tap getName] $tap_arrival]

# Balance
# The builder balances on its own model of the wires, not on the timer's: in
# R59's tree stage the gates with seven of its delay buffers above them saw
# the edge 0.35 ns after those with three (2.392 against 2.038 ns at the slow
# corner). We read the arrival at every register and SRAM clock pin, and work
# from the root down: a builder's delay buffer is taken out, or a buf_8 put
# ahead of a tree cell, where that brings the sinks below it closer to the
# median of all sinks. With the channel and the clustering above, T62's
# registers spread over 0.165 ns on the estimates and 0.210 ns on global
# routes at the slow corner (R59: 0.449 and 1.423 ns).
proc tree_sinks {net below_name} {
  upvar $below_name below
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    if {[tree_cell $inst]} {
      set sinks {}
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set sinks [tree_sinks [$out getNet] below]
        }
      }
      dict set below $inst $sinks
      lappend found {*}$sinks
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
proc tree_order {net} {
  set order {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![tree_cell $inst] || [string match clkload* [$inst getName]]} continue
      lappend order $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $order
}
proc sink_arrival {pin} {
  return [get_property [sta::find_pin $pin] arrival_max_rise]
}
proc deviation {earliest latest median} {
  return [expr {max($median - $earliest, $latest - $median)}]
}
proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}
proc balance_pass {} {
  global clock_net balance_buffers
  set below {}
  set arrivals {}
  foreach pin [tree_sinks $clock_net below] {
    dict set arrivals $pin [sink_arrival $pin]
  }
  set times [lsort -real [dict values $arrivals]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set range [format "%.3f to %.3f ns, median %.3f" [lindex $times 0] [lindex $times end] $median]
  set delays {}
  dict for {inst sinks} $below {
    set name [$inst getName]
    if {[string match delaybuf_* $name]} {
      dict set delays $inst [expr {[sink_arrival $name/X] - [sink_arrival $name/A]}]
    }
  }

  set removed 0
  set added 0
  foreach inst [tree_order $clock_net] {
    set sinks [dict get $below $inst]
    if {![llength $sinks]} continue
    set times [lmap pin $sinks {dict get $arrivals $pin}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set now [deviation $earliest $latest $median]
    set change 0.0
    if {[dict exists $delays $inst]} {
      set delay [dict get $delays $inst]
      if {[deviation [expr {$earliest - $delay}] [expr {$latest - $delay}] $median] < $now - 0.02} {
        set upstream [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $upstream
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set change [expr {-$delay}]
        incr removed
      }
    } elseif {[deviation [expr {$earliest + 0.1}] [expr {$latest + 0.1}] $median] < $now - 0.02} {
      # A buf_8 on a short net gives about 0.1 ns at the slow corner.
      set input [clock_input $inst]
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_balance_$balance_buffers]
      set box [$inst getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create [block] clknet_balance_$balance_buffers]
      $net setSigType CLOCK
      set upstream [$input getNet]
      $input disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm X] connect $net
      $input connect $net
      incr balance_buffers
      incr added
      set change 0.1
    }
    if {$change != 0.0} {
      foreach pin $sinks {
        dict set arrivals $pin [expr {[dict get $arrivals $pin] + $change}]
      }
    }
  }
  puts "cts: balance on sinks at $range: $removed delay buffers out, $added buffers in"
  return [expr {$removed + $added}]
}
set clock_net [[[block] findBTerm clk] getNet]
set_propagated_clock [all_clocks]
set balance_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  if {[balance_pass] == 0} break
  global_connect
  detailed_placement
}

# Diodes on the clock input
# At the top, the H-tree's stub reaches the clk pin on Metal4 from Metal5
# and TopMetal1. The kit's antenna deck, changed to count a diode only where
# it joins the gate at the metal being checked (make antenna-top), found
# u_correlator0's gates behind the pin at 223.6 to 338.4 against 200 in R49,
# from Metal4 and Metal5 up: the top's diode beside the pin joins the stub
# above those layers. Each gate on the clock input net gets a diode beside
# it, inside the partition.
set clock_diodes 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [$iterm getBBox]
  set diode [odb::dbInst_create [block] [[ord::get_db] findMaster $antenna_diode] clk_gate_diode_$clock_diodes]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $clock_net
  incr clock_diodes
}
if {$clock_diodes == 0} {
  fail "no gate on the clock input net [$clock_net getName]"
}
global_connect
puts "cts: $clock_diodes diodes beside the gates on the clock input"
detailed_placement

# Port budgets now count from the tree's mean arrival at the port registers,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_checks -path_delay max -scenes slow -digits 3 -format end -group_path_count 5

# Repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_tree -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage cts
save_stage cts
