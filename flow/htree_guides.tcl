# Clock H-tree: route guides of our own
#
# Procedures that the routing stage (flow/htree_route.tcl) and the repair
# stage (flow/eco.tcl) share. Each tree net gets a segment along its reserved
# tracks on its own layer, and every layer around its pins for the via
# stacks. The segment is kept on the net as the property htree_segment, so
# that the repair stage can give the net the same guides when it routes the
# net again.

set tech [[ord::get_db] getTech]
set grid [[block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [[block] getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# A box widened to whole gcells
proc gcell_edges {low high positions} {
  set first [lindex $positions 0]
  set last [lindex $positions end]
  foreach position $positions {
    if {$position <= $low} { set first $position }
  }
  foreach position [lreverse $positions] {
    if {$position >= $high} { set last $position }
  }
  return [list $first $last]
}
proc gcell_box {x0 y0 x1 y1} {
  lassign [gcell_edges $x0 $x1 $::grid_x] left right
  lassign [gcell_edges $y0 $y1 $::grid_y] bottom top
  return [list $left $bottom $right $top]
}

proc add_guide {net layer via box} {
  set rect [odb::Rect]
  $rect init {*}$box
  odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] $rect 0
}

# Guides
# A segment along the reserved tracks, and around each pin every layer from
# Metal1 up, reaching as far as the segment.
set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
proc route_tree_net {name layer segment} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    fail "no H-tree net $name"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set segment [gcell_box {*}$segment]
  set kept [odb::dbStringProperty_find $net htree_segment]
  if {$kept ne "NULL"} {
    odb::dbProperty_destroy $kept
  }
  odb::dbStringProperty_create $net htree_segment [concat $layer $segment]
  add_guide $net $layer $layer $segment
  lassign $segment sx0 sy0 sx1 sy1
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set x0 [expr {min([$pin xMin], max($sx0, min($sx1, [$pin xMin])))}]
    set x1 [expr {max([$pin xMax], max($sx0, min($sx1, [$pin xMax])))}]
    set y0 [expr {min([$pin yMin], max($sy0, min($sy1, [$pin yMin])))}]
    set y1 [expr {max([$pin yMax], max($sy0, min($sy1, [$pin yMax])))}]
    set region [gcell_box $x0 $y0 $x1 $y1]
    foreach lower [lrange $::stack 0 end-1] upper [lrange $::stack 1 end] {
      add_guide $net $lower $upper $region
      add_guide $net $lower $lower $region
    }
    add_guide $net TopMetal1 TopMetal1 $region
  }
  puts "H-tree: $name on $layer, [llength [$net getGuides]] guides"
}

# A tree net that the repair stage routes again, with the guides of the
# routing stage
proc route_tree_net_again {net} {
  set kept [odb::dbStringProperty_find $net htree_segment]
  if {$kept eq "NULL"} {
    fail "H-tree net [$net getName] has no htree_segment property from the routing stage"
  }
  set segment [$kept getValue]
  route_tree_net [$net getName] [lindex $segment 0] [lrange $segment 1 4]
}
