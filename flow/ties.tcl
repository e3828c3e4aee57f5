# Tie cells shared by neighbouring loads

# The floorplan gives every constant pin its own tie cell, which global
# placement then puts beside its load. Every reset-less flop has a RESET_B to
# tie high, so that is one cell per flop, about 8% of a partition's area. We
# keep one tie cell for each run of up to eight neighbouring loads, the kit's
# fanout limit, and remove the rest.
set tie_fanout 8
set tie_reach [um 40.0]
set band [um 7.56]
set merged 0
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  foreach tie [insts_of_master $master] {
    lassign [$tie getLocation] x y
    set row [expr {$y / $band}]
    lappend ties [list $row [expr {$row % 2 ? -$x : $x}] $tie]
  }
  set keeper ""
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ties]] {
    set tie [lindex $item 2]
    set net [[$tie findITerm $port] getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $tie
      continue
    }
    if {[$net getBTermCount]} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$tie findITerm $port]]
    if {$keeper ne "" && $load_count + [llength $loads] <= $tie_fanout
        && abs([lindex [$tie getLocation] 0] - [lindex [$keeper getLocation] 0]) < $tie_reach
        && abs([lindex [$tie getLocation] 1] - [lindex [$keeper getLocation] 1]) < $tie_reach} {
      foreach load $loads {
        $load disconnect
        $load connect $keeper_net
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr load_count [llength $loads]
      incr merged
    } else {
      set keeper $tie
      set keeper_net $net
      set load_count [llength $loads]
    }
  }
}
puts "ties: $merged tie cells merged into their neighbours"
