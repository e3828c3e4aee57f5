# Global routing settings of each level, read by the global routing stage and
# by the repair stage where it routes globally again

# Layer adjustments
# Metal2 carries the cells' pin access, so it gets the largest reduction. At
# 0.65, and 0.5 on Metal3, both levels overflowed. At the top, TopMetal1 is
# the only upright layer over the partitions, with three tracks a gcell: a
# reduction of 0.15 took one of them, and 3,514 of the 5,312 overflowing
# edges were on it. Neither it nor Metal5 has pins to reach, so both keep
# their full capacity.
set layer_adjustment(correlator) {Metal2 0.3 Metal3 0.15 Metal4 0.15}
set layer_adjustment(sawyer_ps) {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.0 TopMetal1 0.0}
proc set_layer_adjustments {} {
  global layer_adjustment level
  foreach {layer value} $layer_adjustment($level) {
    set_global_routing_layer_adjustment $layer $value
  }
}

# Top layer at the top
# With TopMetal1 as its top layer, global routing closes TopMetal1 over a
# partition in every gcell row that holds one of the partition's Metal5
# straps (obstructions in its abstract, one every 18.9 um), although the
# detailed router crosses them freely (89 TopMetal1 runs over the south
# partitions in R58's final layout). No upright track over a partition was
# left longer than 19 um, and 564 of the 655 upright overflows over the
# partitions in R58's global route lay on those rows. With TopMetal2 above
# it the router keeps them (TopMetal1 resources 194,484 against 395,714
# tracks), so the top routes globally with TopMetal2 as its top layer at no
# capacity: trial T83 overflowed on 299 rather than 1,027 (TopMetal1 19
# rather than 617) and left no guide on TopMetal2. The signal layers go back
# before the database is saved. The repair stage's global routes keep
# TopMetal1 as their top layer, since detailed routing follows them in the
# same session.
set global_top_layer(correlator) {}
set global_top_layer(sawyer_ps) TopMetal2
proc raise_top_layer {} {
  global global_top_layer level signal_layers
  set layer $global_top_layer($level)
  if {$layer ne ""} {
    set_routing_layers -signal [lindex $signal_layers($level) 0]-$layer
    set_global_routing_layer_adjustment $layer 1.0
  }
}
proc restore_top_layer {} {
  global signal_layers level
  set_routing_layers -signal [join $signal_layers($level) -]
}

# Partition edges at the top
# Over a partition the top has Metal5 and TopMetal1 only, and from Metal5 it
# can reach the band's cells only through a via outside the partition. The
# gcells are 7.2 um square from the die's corner, and the row that holds the
# south partitions' edge (y 1,273.86 um) lies 6.66 um inside them and 0.54 um
# in the band. Global routing counted that row's free Metal5 and sent band
# nets along it; the detailed router laid them in the partitions' edge strip
# and left the jogs that climb out of it across each other: all 480 markers
# of R32's routing and the 11 Metal5 shorts at sign-off lay at y 1,258 to
# 1,274 um. While global routing runs, Metal5 is closed over the partition's
# part of each gcell row that a band-facing edge crosses.
set gcell_size 7.2
proc close_partition_edges {} {
  global level gcell_size
  set closures {}
  if {$level ne "sawyer_ps"} {
    return $closures
  }
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  set core [[block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set step [um $gcell_size]
  foreach index {0 1 2 3} {
    set box [[[block] findInst u_correlator$index] getBBox]
    if {[$box yMax] <= $middle} {
      set edge [$box yMax]
      set low [expr {$edge - $edge % $step}]
      set high $edge
    } else {
      set edge [$box yMin]
      set low $edge
      set high [expr {$edge - $edge % $step + $step}]
    }
    if {$high > $low} {
      lappend closures [odb::dbObstruction_create [block] $metal5 [$box xMin] $low [$box xMax] $high]
    }
  }
  return $closures
}

# The gcell grid that the closures assume
proc check_gcell_size {} {
  global gcell_size
  set grid [[block] getGCellGrid]
  set xs [$grid getGridX]
  if {[llength $xs] < 2 || [lindex $xs 1] - [lindex $xs 0] != [um $gcell_size]} {
    fail "global routing's gcells are not $gcell_size um wide: [lrange $xs 0 2]"
  }
}
