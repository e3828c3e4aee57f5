# Clock H-tree: buffers and nets
#
# The clk pin at north centre drives a root buffer at the trunk's top. The
# trunk (TopMetal1, down the spine) feeds a centre buffer at the band's centre
# and the root of the top's own tree beside it. The centre buffer drives the
# bar (Metal5, along the band's centre line) to an end buffer under each
# column of partition clock pins, and each end buffer drives the TopMetal1
# stubs up and down to its two partitions. The buffers sit in the sites that
# the floorplan kept free, the east end mirrored from the west. The wires
# follow in flow/htree_route.tcl, after global routing.

set tech [[ord::get_db] getTech]
set site_width [um [lindex $tree_site_size 0]]
set site_height [um [lindex $tree_site_size 1]]
set row_height [um 3.78]

# Tree sites
# They are the placement blockages of exactly a site's size, with no macro.
# The blockages go once the buffers stand there, since the legalizer counts a
# fixed cell on a blocked site as out of its row.
set sites {}
foreach blockage [[block] getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  if {[$box getDX] == $site_width && [$box getDY] == $site_height} {
    lappend sites [list [$box xMin] [$box yMin]]
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $sites] != 4} {
  fail "expected four H-tree sites, found [llength $sites]"
}
set sites [lsort -integer -index 1 $sites]
set trunk_site [lindex $sites 3]
set band_sites [lsort -integer -index 0 [lrange $sites 0 2]]
lassign $band_sites west_site centre_site east_site

# Partitions and their clock pins, by name
foreach index {0 1 2 3} {
  set partition($index) [[block] findInst u_correlator$index]
  if {$partition($index) eq "NULL"} {
    fail "no partition u_correlator$index"
  }
}

# Buffers
# Each is centred on its site, in the site's lower row. Rows alternate R0 and
# MX from the core's bottom edge.
set core_y [[[block] getCoreArea] yMin]
proc tree_buffer {name master site row mirror} {
  global row_height core_y site_width
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {[lindex $site 0] + ($site_width - $width) / 2}]
  set x [expr {$x - $x % [um 0.48]}]
  set y [expr {[lindex $site 1] + $row * $row_height}]
  set flipped [expr {(($y - $core_y) / $row_height) % 2}]
  set orient [dict get {0 {R0 MY} 1 {MX R180}} $flipped]
  $inst setOrient [lindex $orient $mirror]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}
set tree_master sg13g2_buf_16
set root [tree_buffer htree_root $tree_master $trunk_site 0 0]
set centre [tree_buffer htree_centre $tree_master $centre_site 0 0]
set core_root [tree_buffer htree_core $tree_master $centre_site 1 0]
set west_end [tree_buffer htree_west $tree_master $west_site 0 0]
set east_end [tree_buffer htree_east $tree_master $east_site 0 1]

# Nets
# Every sink of the clk pin other than the partitions moves to the root of
# the top's own tree.
set clk_net [[[block] findBTerm clk] getNet]
set sinks [$clk_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
[$root findITerm A] connect $clk_net

proc tree_net {name driver loads} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}
tree_net htree_trunk $root [list [$centre findITerm A] [$core_root findITerm A]]
tree_net htree_bar $centre [list [$west_end findITerm A] [$east_end findITerm A]]
tree_net htree_stub_west $west_end [list [$partition(0) findITerm clk] [$partition(2) findITerm clk]]
tree_net htree_stub_east $east_end [list [$partition(1) findITerm clk] [$partition(3) findITerm clk]]

set own_sinks {}
foreach iterm $sinks {
  if {[[$iterm getInst] getMaster] ne [$partition(0) getMaster]} {
    lappend own_sinks $iterm
  }
}
set core_clock_net [tree_net clk_core $core_root $own_sinks]
puts "H-tree: [llength $own_sinks] sinks of the top's own tree"
global_connect
