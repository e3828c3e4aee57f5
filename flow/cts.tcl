# Partition clock tree and timing repair against the propagated clock

source flow/routing_common.tcl
load_stage place

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most. With the builder's double spacing on clock nets, global
# routing overflowed among the lanes and gave up the rule one net at a time.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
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

# Diodes on the clock input
# At the top, the H-tree's stub reaches the clk pin on Metal4 from Metal5
# and TopMetal1. The kit's antenna deck, changed to count a diode only where
# it joins the gate at the metal being checked (make antenna-top), found
# u_correlator0's gates behind the pin at 223.6 to 338.4 against 200 in R49,
# from Metal4 and Metal5 up: the top's diode beside the pin joins the stub
# above those layers. Each gate on the clock input net gets a diode beside
# it, inside the partition.
set clock_net [[[block] findBTerm clk] getNet]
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
