# Hold-buffer share, utilization and plain channels of one level
# Usage: LEVEL=correlator|sawyer_ps [ODB=build/LEVEL/final.odb] [REPORT=build/LEVEL/area_targets.txt]
#   openroad -exit -no_init scripts/area_targets.tcl

source flow/common.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set summary_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/area_targets.txt"}]

set lines {}
set failures 0
proc verdict {ok text} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $text"
  puts $line
  lappend ::lines $line
  if {!$ok} { incr ::failures }
}
proc note {text} {
  puts "INFO $text"
  lappend ::lines "INFO $text"
}

proc finish {} {
  global level database summary_file lines failures
  file mkdir [file dirname $summary_file]
  set summary [open $summary_file w]
  puts $summary "area targets of $level from $database"
  puts $summary [join $lines \n]
  close $summary
  if {$failures} {
    puts "area_targets $level: $failures failed"
    exit 1
  }
  puts "area_targets $level: all passed"
  exit 0
}

if {![file exists $database]} {
  verdict 0 "database $database exists"
  finish
}
if {[catch {read_db $database} message]} {
  verdict 0 "database $database reads ($message)"
  finish
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc square_microns {dbu2} {
  set dbu [[block] getDbUnitsPerMicron]
  return [expr {double($dbu2) / $dbu / $dbu}]
}

# Area covered by a list of boxes {x0 y0 x1 y1} in database units, overlaps
# counted once
proc union_area {boxes} {
  set edges [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right && [lindex $box 3] > [lindex $box 1]} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} { incr covered [expr {$high - $low}] }
      set reach [expr {max($reach, $high)}]
    }
    incr area [expr {($right - $left) * $covered}]
  }
  return $area
}

proc clip {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
}
proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Standard cells
# Fill and decap are CORE SPACER in the kit; tie and antenna cells count.
set cell_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cell_count
}
if {$cell_count == 0} {
  verdict 0 "standard cells found in $database"
  finish
}

# Hold buffers
# Hold repair names its cells holdN; delay cells count wherever they come from.
set hold_area 0.0
set hold_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {(^|[/.])hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr hold_count
  }
}
set hold_limit 0.10
set hold_share [expr {$hold_area / $cell_area}]
verdict [expr {$hold_share < $hold_limit}] [format "hold buffers %.2f%% of cell area, under %.0f%% (%d cells, %.0f of %.0f um2)" \
  [expr {100 * $hold_share}] [expr {100 * $hold_limit}] $hold_count $hold_area $cell_area]

# Utilization
# The core less every macro and the SRAMs' halos, clipped to the core. The
# floorplan gives the top's partitions no halo, only the SRAMs.
set core [box_of [[block] getCoreArea]]
set halo [um $sram_halo]
set blocked {}
set partitions {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend blocked [clip [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $core]
  } else {
    lappend blocked [clip [list $x0 $y0 $x1 $y1] $core]
    lappend partitions $inst
  }
}
lassign $core x0 y0 x1 y1
set free_area [square_microns [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $blocked]}]]
set utilization_now [expr {$cell_area / $free_area}]
note [format "utilization %.3f, %.0f um2 of cells over %.0f um2 of core less macros and halos, starting target %.2f" \
  $utilization_now $cell_area $free_area $utilization($level)]

# Routed result
# Every signal net with two or more pins must carry wire, and the router's
# markers, where it left them in the database, must be empty. The level has
# then shown that it routes at this utilization, which stands as its ceiling
# until a denser trial routes too.
set unrouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set markers 0
set category [[block] findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
set routed [expr {$unrouted == 0 && $markers == 0}]
verdict $routed [format "utilization %.3f %s (%d nets without wire, %d DRC markers)" $utilization_now \
  [expr {$routed ? "routed, the ceiling shown so far" : "not routed clean, no ceiling shown"}] $unrouted $markers]

# Plain channels
# Each partition side faces its nearest neighbour across the gap, or the core
# edge. A gap without rows or cells must be at most the specification's 25 um.
set channel_limit 25.0
proc gap_line {name side box} {
  global channel_limit
  lassign $box x0 y0 x1 y1
  set width [microns [expr {$side in {north south} ? $y1 - $y0 : $x1 - $x0}]]
  if {$x1 <= $x0 || $y1 <= $y0} {
    verdict 1 [format "channel %s: %.2f um, abutting" $name $width]
    return
  }
  set rows {}
  foreach row [[block] getRows] {
    set part [clip [box_of [$row getBBox]] $box]
    if {[lindex $part 2] > [lindex $part 0] && [lindex $part 3] > [lindex $part 1]} { lappend rows $part }
  }
  set cells 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of [$inst getBBox]] cx0 cy0 cx1 cy1
    if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} { incr cells }
  }
  set share [expr {100.0 * [union_area $rows] / (($x1 - $x0) * ($y1 - $y0))}]
  if {[llength $rows] || $cells} {
    verdict 1 [format "channel %s: %.2f um, rows over %.0f%% of it, %d cells" $name $width $share $cells]
  } else {
    verdict [expr {$width <= $channel_limit}] [format "channel %s: %.2f um, plain (no rows or cells), at most %.0f um" \
      $name $width $channel_limit]
  }
}

if {$level eq "sawyer_ps"} {
  if {[llength $partitions] != 4} {
    verdict 0 "four partition macros at the top, found [llength $partitions]"
  }
  set done {}
  foreach name [lsort [lmap inst $partitions {$inst getName}]] {
    set inst [[block] findInst $name]
    lassign [box_of [$inst getBBox]] ax0 ay0 ax1 ay1
    foreach side {north east south west} {
      # Nearest partition beyond this side whose span overlaps it
      set nearest ""
      set distance ""
      foreach other $partitions {
        if {$other eq $inst} continue
        lassign [box_of [$other getBBox]] bx0 by0 bx1 by1
        switch $side {
          north { set facing [expr {$by0 >= $ay1 && $bx1 > $ax0 && $bx0 < $ax1}]; set away [expr {$by0 - $ay1}] }
          south { set facing [expr {$by1 <= $ay0 && $bx1 > $ax0 && $bx0 < $ax1}]; set away [expr {$ay0 - $by1}] }
          east { set facing [expr {$bx0 >= $ax1 && $by1 > $ay0 && $by0 < $ay1}]; set away [expr {$bx0 - $ax1}] }
          west { set facing [expr {$bx1 <= $ax0 && $by1 > $ay0 && $by0 < $ay1}]; set away [expr {$ax0 - $bx1}] }
        }
        if {$facing && ($distance eq "" || $away < $distance)} {
          set nearest $other
          set distance $away
        }
      }
      lassign $core cx0 cy0 cx1 cy1
      if {$nearest eq ""} {
        switch $side {
          north { set box [list $ax0 $ay1 $ax1 $cy1] }
          south { set box [list $ax0 $cy0 $ax1 $ay0] }
          east { set box [list $ax1 $ay0 $cx1 $ay1] }
          west { set box [list $cx0 $ay0 $ax0 $ay1] }
        }
        gap_line "$name to the $side core edge" $side $box
        continue
      }
      set pair [lsort [list $name [$nearest getName]]]
      if {$pair in $done} continue
      lappend done $pair
      lassign [box_of [$nearest getBBox]] bx0 by0 bx1 by1
      switch $side {
        north { set box [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0] }
        south { set box [list [expr {max($ax0, $bx0)}] $by1 [expr {min($ax1, $bx1)}] $ay0] }
        east { set box [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] }
        west { set box [list $bx1 [expr {max($ay0, $by0)}] $ax0 [expr {min($ay1, $by1)}]] }
      }
      gap_line "$name to [$nearest getName] ($side)" $side $box
    }
  }
} else {
  note "channels: no partitions inside $level"
}

finish
