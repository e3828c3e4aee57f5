# Clock H-tree: wires
#
# Global routing has kept every other net off the tracks that the floorplan
# reserved for the tree. Those reservations now go, and each tree net gets
# route guides of our own: the trunk and stubs on TopMetal1 and the bar on
# Metal5 along the reserved tracks, and every layer around its pins for the
# via stacks. The detailed router then draws the wires inside these guides.

source flow/htree_guides.tcl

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

route_tree_net htree_trunk TopMetal1 $trunk
route_tree_net htree_bar Metal5 $bar_box
route_tree_net htree_stub_west TopMetal1 [lindex $stubs 0]
route_tree_net htree_stub_east TopMetal1 [lindex $stubs 1]
