# Top global placement and scan stitching

source flow/common.tcl
load_stage pdn

# Pass-through stations
# Station 1 sits in the spine below the north pins, station 2 at the band's
# centre and station 3 in the spine above the south pins. Left free, the
# placer pulled stations 2 and 3 into the north spine, and the 130-bit bus ran
# the length of the spine twice. Fences made the placer diverge (GPL-0305), so
# we place each station's cells in rows ourselves and hold them while the
# others are placed.
set die [[block] getDieArea]
set core [[block] getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set band_bottom [[[[block] findInst u_correlator2] getBBox] yMax]
set row_height [um 3.78]
set site_width [um 0.48]
proc station_place {station x0 y0 x1 y1} {
  global core row_height site_width
  set cells [lsort -dictionary [lmap inst [[block] getInsts] {
    expr {[string match station${station}_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $cells] == 0} {
    fail "no cells of station $station"
  }
  set x0 [expr {[$core xMin] + ($x0 - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y0 - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
  set x $x0
  foreach name $cells {
    set inst [[block] findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    if {$y + $row_height > $y1} {
      fail "station $station does not fit its area"
    }
    set flipped [expr {(($y - [$core yMin]) / $row_height) % 2}]
    $inst setOrient [expr {$flipped ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
  puts "station $station: [llength $cells] cells placed up to y [ord::dbu_to_microns $y]"
  return $cells
}
set stations [concat \
  [station_place 1 [expr {$centre_x - [um 40]}] [expr {[$core yMax] - [um 340]}] \
    [expr {$centre_x + [um 40]}] [expr {[$core yMax] - [um 40]}]] \
  [station_place 2 [expr {$centre_x + [um 20]}] [expr {$band_bottom + [um 4]}] \
    [expr {$centre_x + [um 240]}] [expr {$band_bottom + [um 124]}]] \
  [station_place 3 [expr {$centre_x - [um 40]}] [expr {[$core yMin] + [um 20]}] \
    [expr {$centre_x + [um 40]}] [expr {[$core yMin] + [um 320]}]]]

# Spine reservations
# The placer spreads the band's logic up and down the spine: a peak-picker
# list 500 to 1,200 um up the north spine, beamformer stages in the south
# spine. Their nets to the band then filled the spine's upright tracks and
# crossed the partitions on TopMetal1, which overflowed on 1,851 gcell edges.
# Soft blockages keep global placement within reach of the band, and go
# before legalization, which honours them too.
set spine_x0 [[[block] findInst u_correlator0] getBBox]
set spine_x1 [[[[block] findInst u_correlator1] getBBox] xMin]
set spine_x0 [$spine_x0 xMax]
set band_top [[[[block] findInst u_correlator0] getBBox] yMin]
set spine_reach [um 400]
set reservations {}
foreach {y0 y1} [list [expr {$band_top + $spine_reach}] [$core yMax] [$core yMin] [expr {$band_bottom - $spine_reach}]] {
  set reservation [odb::dbBlockage_create [block] $spine_x0 $y0 $spine_x1 $y1]
  $reservation setSoft
  lappend reservations $reservation
}

# The band and the spine are long, narrow channels that carry the buses as
# well as the logic. Packed to 0.8, the spine's rows filled to 95% and global
# routing overflowed on 24,000 gcell edges. The placer now spreads the cells
# close to the level's utilization and inflates those in crowded places.
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1
foreach reservation $reservations {
  odb::dbBlockage_destroy $reservation
}
foreach name $stations {
  [[block] findInst $name] setPlacementStatus PLACED
}

# The peak picker's input words
# Each list compares its slots with its own 24 bits of in_energy. An
# in_energy register's D is a plain wire from a partition's pin-group
# register, and its Q feeds the compares. The placer left bits 48 to 71
# beside the west partitions' pin groups, 900 um from list 2, and in R47 the
# compare stage missed setup by 0.418 ns with 2.7 ns spent on that wire and
# its weak buffers. Each in_energy register now sits at the centre of the
# cells that its Q drives, and the long wire moves to the D side, which has
# no logic. The timing-driven placer has already buffered some Q nets beside
# the register (trial T49 moved only the registers, and in_energy[3] stayed
# beside its buffer, 1,200 um from list 0), so the buffers between the
# register and its logic go too, each to the centre of the logic it drives.
proc buffer_cell {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
# Loads beyond the buffers of a net, and the buffers on the way
proc logic_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_cell $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL"} continue
      set below [logic_loads $out buffers]
      lappend buffers [list $inst $below]
      lappend loads {*}$below
    } else {
      lappend loads $inst
    }
  }
  return $loads
}
proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set moved_inputs 0
set moved_buffers 0
foreach inst [[block] getInsts] {
  if {![regexp {^u_peak_picker\.in_energy\\?\[[0-9]+\\?\]} [$inst getName]]} continue
  # Tie cells that the flow names after a register share the prefix.
  set q [$inst findITerm Q]
  if {$q eq "NULL"} continue
  if {[$q getNet] eq "NULL"} {
    fail "[$inst getName] has no Q net"
  }
  set buffers {}
  set loads [logic_loads [$q getNet] buffers]
  if {[llength $loads] == 0} continue
  lassign [centre_of $loads] x y
  $inst setLocation $x $y
  foreach pair $buffers {
    lassign $pair buffer below
    if {[llength $below] == 0} continue
    [lindex $pair 0] setLocation {*}[centre_of $below]
    incr moved_buffers
  }
  # The register's own tie cells (its reset) go with it, ahead of the tie
  # merge below.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        [$other getInst] setLocation $x $y
      }
    }
  }
  incr moved_inputs
}
puts "picker inputs: $moved_inputs registers and $moved_buffers buffers placed at their loads"
if {$moved_inputs != 96} {
  fail "expected the 96 in_energy registers, found $moved_inputs"
}
source flow/ties.tcl
global_connect

source flow/scan_stitch.tcl

# A buffer at each port, so that no inside pin drives or loads the outside.
# It comes after the chains, whose ends replace the scan outputs' tie cells.
buffer_ports
global_connect

source flow/checks.tcl

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage global_place
