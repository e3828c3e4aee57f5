# Balance of the top's own tree against the partitions' registers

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

proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Registers of the partitions against the top's, at the slow corner
proc balance_offset {} {
  global partition_latency
  set taps [lmap index {0 1 2 3} {clock_arrival u_correlator$index/clk slow}]
  set partition_mean [expr {[tcl::mathop::+ {*}$taps] / 4.0 + [dict get $partition_latency slow]}]
  return [expr {$partition_mean - [mean_clock_arrival clk slow]}]
}

# One delay cell ahead of a buffer's input
proc delay_ahead {target master index} {
  set input [$target findITerm A]
  set upstream [$input getNet]
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] htree_delay$index]
  lassign [$target getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $input disconnect
  [$cell findITerm A] connect $upstream
  # The net needs a name of its own: a netlist with a wire and a cell both
  # called htree_delay0 stopped Yosys in every sign-off check that reads the
  # top's final netlist (R25).
  set net [odb::dbNet_create [block] htree_delay${index}_out]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $input connect $net
}

set offset [balance_offset]
puts [format "H-tree balance: partitions' registers %.3f ns after the top's" $offset]
for {set index 0} {$index < 24 && abs($offset) > 0.06} {incr index} {
  set master [expr {abs($offset) > 0.4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set target [expr {$offset > 0 ? $core_root : $centre}]
  delay_ahead $target $master $index
  global_connect
  estimate_parasitics -placement
  set offset [balance_offset]
  puts [format "H-tree balance: %s ahead of %s, now %.3f ns" $master [$target getName] $offset]
}
detailed_placement
estimate_parasitics -placement
set offset [balance_offset]
puts [format "H-tree balance: %.3f ns after placement" $offset]
foreach corner {slow fast} {
  set taps [lmap index {0 1 2 3} {clock_arrival u_correlator$index/clk $corner}]
  puts [format "H-tree taps at %s: %s ns, spread %.3f ns" $corner [lmap tap $taps {format %.3f $tap}] \
    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
}
