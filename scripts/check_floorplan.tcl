# Floorplan and scan targets of a placed level
# Usage: LEVEL=correlator|sawyer_ps [STAGE=place] openroad -exit -no_init scripts/check_floorplan.tcl

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir $build_root/$level
source flow/settings.tcl

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/$stage.odb"}]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set centre_x [expr {$die_width / 2.0}]

# Utilization
# Cell area of the first synthesis, its flops counted as scan flops, over the
# core less the macros and the SRAMs' halos, all clipped to the core, with
# overlaps counted once
set synth_area ""
set source [open $build_dir/floorplan.txt]
foreach {key value} [read $source] {
  if {$key eq "cell_area_um2"} { set synth_area $value }
}
close $source
set halo [ord::microns_to_dbu $sram_halo]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $halo : 0}]
  lappend boxes [list [expr {max([$core xMin], [$box xMin] - $grow)}] [expr {max([$core yMin], [$box yMin] - $grow)}] \
    [expr {min([$core xMax], [$box xMax] + $grow)}] [expr {min([$core yMax], [$box yMax] + $grow)}]]
}
set edges [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set blocked 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans {}
  foreach box $boxes {
    if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} { lappend spans [list [lindex $box 1] [lindex $box 3]] }
  }
  set covered 0
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $reach)}]
    if {$high > $low} { incr covered [expr {$high - $low}] }
    set reach [expr {max($reach, $high)}]
  }
  set blocked [expr {$blocked + [um [expr {$right - $left}]] * [um $covered]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start [expr {$synth_area / $free_area}]
set target $utilization($level)
verdict [expr {$start <= $target + 0.005 && $start >= $target - 0.02}] \
  [format "utilization at the start %.3f, target %.2f" $start $target]
puts [format "note: utilization as placed %.3f" [expr {$placed_area / $free_area}]]

# Macros: orientation, position and keep-outs
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "one macro matches $pattern, found [llength $found]"
    return ""
  }
  return [lindex $found 0]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {$level eq "correlator"} {
  foreach beam {0 1} side {west east} {
    foreach bank {0 1} orientation {R0 MX} {
      set inst [macro "*profile_b${beam}_k$bank*"]
      if {$inst eq ""} continue
      lassign [centre $inst] x y
      verdict [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is $orientation"
      verdict [expr {$side eq "west" ? $x < $centre_x : $x > $centre_x}] "[$inst getName] on the $side half"
      set row_y($bank) $y
    }
  }
  verdict [expr {$row_y(0) > $row_y(1) && $row_y(1) > $die_height / 2.0}] "outer row above the inner row, both in the far half"
} else {
  foreach index {0 1 2 3} orientation {R0 MY MX R180} quadrant {{west north} {east north} {west south} {east south}} {
    set inst [macro "*u_correlator$index"]
    if {$inst eq ""} continue
    lassign [centre $inst] x y
    lassign $quadrant we ns
    verdict [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is $orientation"
    verdict [expr {($we eq "west" ? $x < $centre_x : $x > $centre_x) && ($ns eq "south" ? $y < $die_height / 2.0 : $y > $die_height / 2.0)}] \
      "[$inst getName] in the $ns-$we quadrant"
  }
  set north [[macro "*u_correlator0"] getBBox]
  set south [[macro "*u_correlator2"] getBBox]
  set band_top [um [$north yMin]]
  set band_bottom [um [$south yMax]]
  set spine [um [expr {[[[macro "*u_correlator1"] getBBox] xMin] - [$north xMax]}]]
  verdict [expr {$band_top - $band_bottom >= $band_height_min}] [format "band %.1f um tall" [expr {$band_top - $band_bottom}]]
  verdict [expr {$spine >= $spine_width_min}] [format "spine %.1f um wide" $spine]
  foreach pattern {*u_job_queue* *u_result_ram*} side {west east} {
    set inst [macro $pattern]
    if {$inst eq ""} continue
    lassign [centre $inst] x y
    verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is R0"
    verdict [expr {$side eq "west" ? $x < $centre_x : $x > $centre_x}] "[$inst getName] $side of the centre"
    verdict [expr {abs([um [[$inst getBBox] yMax]] - $band_top) < 4.0}] "[$inst getName] against the band's north edge"
  }
}

# SRAM keep-outs
# Each halo is free of rows or covered by a placement blockage. Legalized cells
# must stay out of it; global placement has not legalized them yet, so there
# the count is a note.
set halo [ord::microns_to_dbu $sram_halo]
set open_rows 0
set intruders 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set kept [$blockage getBBox]
    if {[$kept xMin] <= $x0 && [$kept yMin] <= $y0 && [$kept xMax] >= $x1 && [$kept yMax] >= $y1} { set covered 1 }
  }
  if {!$covered} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} { incr open_rows }
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE" || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      incr intruders
    }
  }
}
verdict [expr {$open_rows == 0}] "SRAM halos of $sram_halo um keep rows out or are blocked ($open_rows rows)"
if {$stage eq "global_place"} {
  puts "note: $intruders cells in SRAM halos before legalization"
} else {
  verdict [expr {$intruders == 0}] "no cell in an SRAM halo ($intruders found)"
}

# Pins by edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    return [$bpin getBBox]
  }
}
proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}
if {$level eq "correlator"} {
  set sides {* south}
  set centred {* 0.25}
} else {
  set sides {clk north cpu_clk north rst_n north cpu_rst_n north north_* north south_* south scan_* south test_mode south report_* east reg_* west}
  # Pins may reach past the spine into the core margin below or above the
  # partitions' corners, where their wires escape to the spine.
  set spine_share [expr {($spine / 2.0 + 2 * [lindex $core_margin(sawyer_ps) 0]) / $die_width}]
  set centred [list clk 0.0 cpu_clk $spine_share rst_n $spine_share cpu_rst_n $spine_share \
    north_* $spine_share south_* $spine_share scan_* $spine_share test_mode $spine_share]
}
set wrong {}
set off_centre {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set box [pin_box $name]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[edge_of $box] ne $side} { lappend wrong $name }
      break
    }
  }
  foreach {pattern share} $centred {
    if {[string match $pattern $name]} {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      # Pins snap to their layer's tracks, so allow half a TopMetal1 pitch.
      if {abs($x - $centre_x) > $share * $die_width + 1.2} { lappend off_centre $name }
      break
    }
  }
}
verdict [expr {[llength $wrong] == 0}] "pins on their edges [lrange $wrong 0 4]"
verdict [expr {[llength $off_centre] == 0}] "pin groups at the edge's centre [lrange $off_centre 0 4]"

# Layers
# The flow's signal layers end where the specification's limits put the top
# routing layer, signal pins lie within them, and supply pins and wiring stay
# on the grid's layers.
set source [open signoff/$level.limits.toml]
set limits [read $source]
close $source
regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_layer
verdict [expr {[lindex $signal_layers($level) 1] eq $top_layer}] "flow routes signals up to $top_layer"
set tech [[ord::get_db] getTech]
lassign $signal_layers($level) lowest highest
set lowest [[$tech findLayer $lowest] getRoutingLevel]
set highest [[$tech findLayer $highest] getRoutingLevel]
set bad_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] eq "SIGNAL"} {
        if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} { lappend bad_layers [$bterm getName] }
      } elseif {[$layer getName] ne $supply_layer} {
        lappend bad_layers [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $bad_layers] == 0}] "pins on the level's layers [lsort -unique [lrange $bad_layers 0 4]]"
set wired_above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $supply_layer] getRoutingLevel]} {
        lappend wired_above [$net getName]
      }
    }
  }
}
verdict [expr {[llength $wired_above] == 0}] "no supply wiring above $supply_layer [lsort -unique $wired_above]"

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k] through SCD pins, across any
# buffers that repair put on the way, and holds flops of one clock domain.
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_flops [$out getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
    }
  }
  return 0
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set next [$driver findITerm $input]
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

set chain_index $scan_first_chain($level)
set covered 0
foreach {clock count} $scan_chains($level) {
  for {set k 0} {$k < $count} {incr k} {
    set chain "scan_in\[$chain_index\]"
    set bterm [$block findBTerm $chain]
    set flops {}
    set domains {}
    set ok [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL"}]
    if {$ok} {
      set next [next_flops [$bterm getNet]]
      while {[llength $next] == 1 && [llength $flops] <= 2 * $scan_chain_max} {
        set flop [lindex $next 0]
        lappend flops $flop
        dict set domains [clock_root $flop] 1
        set q [[$flop findITerm Q] getNet]
        if {$q eq "NULL"} break
        set next [next_flops $q]
      }
      set ok [expr {[llength $next] == 0 && [llength $flops] > 0 && [reaches_port [[[lindex $flops end] findITerm Q] getNet] "scan_out\[$chain_index\]"]}]
    }
    verdict $ok "chain $chain_index runs from scan_in to scan_out"
    verdict [expr {[llength $flops] <= $scan_chain_max}] "chain $chain_index holds [llength $flops] flops, at most $scan_chain_max"
    verdict [expr {[dict keys $domains] eq [list $clock]}] "chain $chain_index is clocked by $clock alone ([dict keys $domains])"
    incr covered [llength $flops]
    incr chain_index
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfrbp|dlh|dll)} [[$inst getMaster] getName]]} { incr plain_flops }
}
verdict [expr {$covered == $scan_flops && $plain_flops == 0}] "every flop is a scan flop on a chain ($covered of $scan_flops, $plain_flops plain)"
verdict [expr {[$block findBTerm "scan_in\[$chain_index\]"] eq "NULL"}] "no scan port beyond chain [expr {$chain_index - 1}]"

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
