# Clock H-tree: wires
#
# Global routing has kept every other net off the tracks that the floorplan
# reserved for the tree. Those reservations now go, and each tree net gets
# route guides of our own: the trunk and stubs on TopMetal1 and the bar on
# Metal5 along the reserved tracks, and every layer around its pins for the
# via stacks. The detailed router then draws the wires inside these guides.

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

# Reserved tracks
set trunk {}
set stubs {}
set bar {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer eq "TopMetal1"} {
    if {[$box yMax] == [$die yMax]} {
      set trunk $rect
    } else {
      lappend stubs $rect
    }
  } elseif {$layer eq "Metal5"} {
    lappend bar $rect
  } else {
    continue
  }
  odb::dbObstruction_destroy $obstruction
}
if {[llength $trunk] != 4 || [llength $stubs] != 2 || [llength $bar] != 2} {
  fail "expected the trunk, two stubs and two bar pieces among the tree's reservations"
}

# The bar crosses the gap between its two reserved pieces.
set bar [lsort -integer -index 0 $bar]
set bar_box [list [lindex $bar 0 0] [lindex $bar 0 1] [lindex $bar 1 2] [lindex $bar 1 3]]
set stubs [lsort -integer -index 0 $stubs]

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
route_tree_net htree_trunk TopMetal1 $trunk
route_tree_net htree_bar Metal5 $bar_box
route_tree_net htree_stub_west TopMetal1 [lindex $stubs 0]
route_tree_net htree_stub_east TopMetal1 [lindex $stubs 1]
