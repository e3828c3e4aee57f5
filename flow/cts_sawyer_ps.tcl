# Top clock trees: our own H-tree to the partitions, the stock builder for
# the top's own registers, balanced to the partitions' latency

source flow/routing_common.tcl
load_stage place
source flow/htree_build.tcl

# Clock gates over far groups
# The tree builder copies a clock gate whose registers lie in groups far
# apart, and leaves the copy's clock pin unconnected: the beamformer's stage-3
# gate (registers at 555 to 776 um and at 2,302 to 2,585 um) lost 48 of its
# registers' clock that way in R38 and R44. So such a gate gets a copy of our
# own for each further group, with the same inputs, at the group's centre.
set gate_group_gap [um 400]
foreach gate [insts_of_master sg13g2_slgcp*] {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $sinks] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group end 0] > $gate_group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  if {[llength $groups] < 2} continue

  lassign [$gate getLocation] gate_x gate_y
  set centres [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
  }]
  set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $gate_x) + abs([lindex $centre 1] - $gate_y)}}]
  set own [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set copies 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $own} continue
    set group [lindex $groups $index]
    set centre [lindex $centres $index]
    incr copies
    set copy [odb::dbInst_create [block] [$gate getMaster] "[$gate getName]_group$copies"]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set branch [odb::dbNet_create [block] "[$gated_net getName]_group$copies"]
    $branch setSigType CLOCK
    [$copy findITerm GCLK] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $branch
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
  }
  puts "clock gate groups: [$gate getName] drove [llength $sinks] registers in [llength $groups] groups"
}
global_connect
detailed_placement

# Groups of the top's own tree, by place
# clk_core's sinks lie in the band west of the spine (x 0 to 900 um), in the
# band east of it (1,600 to 3,400 um) and in the pin groups up and down the
# spine, with no sink between 900 and 1,600 um. The stock builder spread one
# tree over all of them: in R53 its nets ran across the band and the spine
# (clknet_2_1_2_clk_core_regs had 2,045 um of wire, 926 um of it on Metal2;
# clknet_6_24_0_clk_core_regs ran from x 436 to 1,791 um), twenty buffers
# deep, and its leaves came out at 3.485 to 4.080 ns once routed against
# 3.439 to 3.762 ns where the repair stage had balanced them. The slow
# corner's setup miss (-0.156 ns) and core skew (0.804 ns) came with it.
# So the sinks go to groups of our own: by side (band west, band east, spine
# north, spine south), cut along the side where two sinks lie more than
# 300 um apart and into equal parts no longer than 700 um. Each group has a
# buf_16 at its centre, fed through a buf_16 every 400 um along the band or
# the spine from htree_core, and the builder makes a compact tree for each.
set group_gap [um 300]
set group_span [um 700]
set trunk_step [um 400]
set south_edge [[[[block] findInst u_correlator2] getBBox] yMax]
set north_edge [[[[block] findInst u_correlator0] getBBox] yMin]
set west_edge [[[[block] findInst u_correlator0] getBBox] xMax]
set east_edge [[[[block] findInst u_correlator1] getBBox] xMin]
lassign [$core_root getLocation] core_x core_y
set core_out [[$core_root findITerm X] getNet]
set sides {west {} east {} north {} south {}}
foreach iterm [$core_out getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $west_edge && $x < $east_edge && $y < $south_edge} {
    set side south
  } elseif {$x > $west_edge && $x < $east_edge && $y > $north_edge} {
    set side north
  } elseif {$x < $core_x} {
    set side west
  } else {
    set side east
  }
  dict lappend sides $side [list $x $y $iterm]
}
# Distance from htree_core along the side's axis
proc side_distance {side x y} {
  global core_x core_y
  dict get [dict create west [expr {$core_x - $x}] east [expr {$x - $core_x}] \
    north [expr {$y - $core_y}] south [expr {$core_y - $y}]] $side
}
set groups {}
dict for {side sinks} $sides {
  if {![llength $sinks]} continue
  set sinks [lmap sink $sinks {linsert $sink 0 [side_distance $side {*}[lrange $sink 0 1]]}]
  set sinks [lsort -integer -index 0 $sinks]
  set runs {}
  set run {}
  foreach sink $sinks {
    if {[llength $run] && [lindex $sink 0] - [lindex $run end 0] > $group_gap} {
      lappend runs $run
      set run {}
    }
    lappend run $sink
  }
  lappend runs $run
  foreach run $runs {
    set span [expr {[lindex $run end 0] - [lindex $run 0 0]}]
    set parts [expr {max(1, int(ceil(double($span) / $group_span)))}]
    set size [expr {int(ceil([llength $run] / double($parts)))}]
    for {set first 0} {$first < [llength $run]} {incr first $size} {
      lappend groups [list $side [lrange $run $first [expr {$first + $size - 1}]]]
    }
  }
}
# Trunks: a buf_16 every 400 um from htree_core along each side's axis, as
# far as its furthest group; each group's root hangs on the trunk buffer
# nearest to it.
proc trunk_point {side distance} {
  global core_x core_y
  dict get [dict create west [list [expr {$core_x - $distance}] $core_y] east [list [expr {$core_x + $distance}] $core_y] \
    north [list $core_x [expr {$core_y + $distance}]] south [list $core_x [expr {$core_y - $distance}]]] $side
}
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set group_roots {}
foreach iterm [$core_out getITerms] {
  if {![$iterm isOutputSignal]} { $iterm disconnect }
}
set trunk_nets {}
foreach side {west east north south} {
  set side_groups [lsearch -all -inline -index 0 $groups $side]
  if {![llength $side_groups]} continue
  set centres {}
  foreach group $side_groups {
    set members [lindex $group 1]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members]}]
    lappend centres [list $x $y $members]
  }
  set furthest [tcl::mathfunc::max {*}[lmap centre $centres {side_distance $side {*}[lrange $centre 0 1]}]]
  # Trunk buffer k stands k steps out; 0 is htree_core.
  set taps [list $core_out]
  set feed $core_out
  for {set step 1} {$step * $trunk_step <= $furthest + $trunk_step / 2} {incr step} {
    set repeater [odb::dbInst_create [block] $trunk_master clk_core_${side}_trunk$step]
    $repeater setLocation {*}[trunk_point $side [expr {$step * $trunk_step}]]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create [block] clk_core_${side}_trunk${step}_net]
    $feed setSigType CLOCK
    [$repeater findITerm X] connect $feed
    lappend taps $feed
  }
  set index 0
  foreach centre $centres {
    lassign $centre x y members
    set step [expr {int(round(double([side_distance $side $x $y]) / $trunk_step))}]
    set step [expr {max(0, min($step, [llength $taps] - 1))}]
    set root [odb::dbInst_create [block] $trunk_master clk_core_${side}_root$index]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [lindex $taps $step]
    set net [odb::dbNet_create [block] clk_core_${side}_$index]
    $net setSigType CLOCK
    [$root findITerm X] connect $net
    foreach member $members {
      [lindex $member 3] connect $net
    }
    lappend group_roots [$net getName]
    puts [format "clock groups: clk_core_%s_%d, %d sinks about (%.0f, %.0f) um, on trunk buffer %d" $side $index \
      [llength $members] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $step]
    incr index
  }
}
set core_loads 0
foreach iterm [$core_out getITerms] {
  if {[$iterm isInputSignal]} { incr core_loads }
}
if {$core_loads > 8} {
  fail "htree_core drives $core_loads loads, over the fanout limit of 8"
}
puts "clock groups: [llength $group_roots] groups, htree_core drives $core_loads loads"
global_connect
detailed_placement

# Top's own trees
# The builder gets every net below the H-tree by name, or it buffers the
# H-tree again. Each clock gate's output is a net of its own. The top's tree
# spans the die, and with a buffer every 100 um its registers sat 3.7 ns
# behind the clk pin.
set clock_buffer_distance 200
set tree_nets [concat $group_roots [list [[[[block] findBTerm cpu_clk] getNet] getName]]]
foreach gate [insts_of_master sg13g2_slgcp*] {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none

foreach gate [insts_of_master sg13g2_slgcp*] {
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    fail "clock gate [$gate getName] has no clock after the tree"
  }
}

# Fanout
# Liberty's fanout limit of 8 binds the trees too, and the root of the
# processor clock's tree drove 16 (R32, sign-off's electrical check). A tree
# cell with more loads hands them, in groups of at most 8 by position, to
# copies of itself at each group's centre.
set split_cells 0
foreach inst [[block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set copy [odb::dbInst_create [block] [$inst getMaster] clkbuf_split_$split_cells]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create [block] clknet_split_$split_cells]
    $branch setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $branch
    incr split_cells
  }
  puts "clock fanout: [$inst getName] drove [llength $loads], now $groups copies"
}
global_connect
detailed_placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/test_controls_sawyer_ps.tcl

# The default clock wire is as resistive as Metal2, which makes the H-tree's
# Metal5 bar look several times slower than it is. Metal4 comes closer for
# every clock net of this level.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Balance
# The top's registers should see the clock when the partitions' registers
# do: at a partition's clock pin plus its own mean latency, which its views
# give for each corner. Delay cells go ahead of each leaf that is early, and
# ahead of the H-tree's centre if the partitions are.
# The balance reads the top's own tree with the wire that its nets get once
# routed, not Metal4 (flow/htree_balance.tcl says why). R58's routed tree
# nets (129 mm) ran 47% on Metal3, 31% on Metal2, 16% on Metal4 and 6% on
# Metal5, at 0.208 fF/um in the slow corner's extraction, so about
# 1.6 ohm/um by the layers' resistance.
set balance_parasitics -placement
set own_tree_wire_rc {1.6e-3 2.1e-4}
source flow/htree_balance.tcl

# Repair, with gate cloning (flow/repair_sawyer_ps.tcl says why it is back)
set parasitics_source -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
source flow/rebuffer_chains.tcl
repair_timing -hold -hold_margin $hold_margin_tree -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
source flow/rebuffer_chains.tcl

# Antenna diodes at the partitions' clock pins
# A partition's abstract has no antenna values, so the H-tree's stub, which
# reaches the partition's clock root gates through its clk pin, can break
# the antenna rule in the GDS while check_antennas passes. The kit's
# antenna deck, changed to count a diode only where it joins the gate at
# each metal, found on R47's GDS the root gates of u_correlator0 at ratios of
# 204.9 to 340.1 against 200 (and one top gate at 200.17). A diode beside
# each partition's clk pin, outside the partition and on the stub, protects
# them; the stub's guides reach every pin of its net (flow/htree_route.tcl).
foreach index {0 1 2 3} {
  set quadrant [[block] findInst u_correlator$index]
  set pin [$quadrant findITerm clk]
  set pin_box [$pin getBBox]
  set edge [$quadrant getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {abs([$pin_box yMin] - [$edge yMin]) < abs([$pin_box yMax] - [$edge yMax])} {
    set y [expr {[$edge yMin] - [um 4]}]
  } else {
    set y [expr {[$edge yMax] + [um 1]}]
  }
  set diode [odb::dbInst_create [block] [[ord::get_db] findMaster $antenna_diode] clk_pin_diode_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$pin getNet]
}
global_connect
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage cts
save_stage cts
