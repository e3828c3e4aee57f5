# Partition abstract and timing views from the routed layout, one corner a session

source flow/common.tcl
set corner $::env(CORNER)
file mkdir $build_dir/views

# One corner alone
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach sram $srams($level) {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $build_dir/final.odb

# Constraints without the driving cell, which write_timing_model would count
# into every arc, and with scan_en and test_mode free, so that the model has
# the arcs of both modes.
set source [open constraints/${level}_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build_dir/views/${level}_views.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $build_dir/views/${level}_views.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef $build_dir/[dict get {slow final_slow.spef fast final_fast.spef typ final.spef} $corner]

# Mean latency from the clock pin to the registers with an ideal edge there,
# which the hand-off views carry (scripts/handoff.sh)
set latency [open $build_dir/views/${level}_latency_$corner.txt w]
puts $latency [format %.4f [mean_clock_arrival clk]]
close $latency

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/views/${level}_$corner.lib

# Latency against the transition at the clock pin, at the slow corner: the
# mean of all registers and of the port registers, to which the top balances
# its own registers and its pin-group registers (flow/htree_balance.tcl). The
# boundary skew of the specification (Clocks) bounds the pin-group and port
# registers together, and the port registers lie at the late end of the
# partition's tree. The transition counts too: the views above are timed
# with an ideal edge at the clock pin, while the top's H-tree stub brings
# one of about 0.1 ns. The rows come after write_timing_model, which they
# leave as it was.
if {$corner eq "slow"} {
  source flow/boundary_registers.tcl
  set registers [boundary_clocked_registers]
  set port_registers [boundary_port_registers $registers]
  if {![llength $port_registers]} {
    fail "no port register one hop from a signal port"
  }
  set table [open $build_dir/views/${level}_latency_table_$corner.txt w]
  puts $table "# transition at the clock pin, mean latency of all registers, of the port registers (ns, midway between early and late)"
  foreach transition {0.0 0.05 0.1 0.2 0.4} {
    set_input_transition $transition [get_ports clk]
    sta::worst_slack_cmd max
    set port_times {}
    foreach name $port_registers {
      set arrivals [::clock_arrival::at_vertex [lindex [[dict get $registers $name] vertices] 0] rise 1]
      # One corner is loaded, whatever its name in the session.
      if {![dict exists $arrivals clk] || [dict size [dict get $arrivals clk]] != 1} {
        fail "no single clock arrival at $name"
      }
      lappend port_times [sta::time_sta_ui [lindex [dict values [dict get $arrivals clk]] 0]]
    }
    puts $table [format "%.3f %.4f %.4f" $transition [mean_clock_arrival clk] \
      [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]]
    puts [format "views: transition %.3f ns, %d port registers at %.4f to %.4f ns" $transition [llength $port_times] \
      [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
  }
  close $table
  set_input_transition 0.0 [get_ports clk]
}

# The abstract blocks every layer that the partition's signals use. Metal5 and
# TopMetal1 hold only its grid, so there the abstract keeps the grid's own
# shapes and the top can route over the partition between them. Blocked
# whole, the four partitions left the top only the band and the spine, and
# its global routing overflowed on 24,000 gcell edges. The bloated
# obstructions can reach past the outline, so we clip them to it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef.tmp
  set die [[block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]

  # Grid shapes on Metal5, wires and via pads; TopMetal1 holds the supply pins.
  set grid_shapes {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
        set origin {0 0}
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set boxes [$via getBoxes]
          set origin [$sbox getViaXY]
        } else {
          set boxes [list $sbox]
        }
        lassign $origin origin_x origin_y
        foreach box $boxes {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL" || [$box_layer getName] ne "Metal5"} continue
          lappend grid_shapes [format "     RECT %.3f %.3f %.3f %.3f ;" \
            [ord::dbu_to_microns [expr {[$box xMin] + $origin_x}]] [ord::dbu_to_microns [expr {[$box yMin] + $origin_y}]] \
            [ord::dbu_to_microns [expr {[$box xMax] + $origin_x}]] [ord::dbu_to_microns [expr {[$box yMax] + $origin_y}]]]
        }
      }
    }
  }

  # Antenna areas of each pin
  # The abstract had none, so the top's antenna repair saw no gate behind a
  # partition's input pin. The kit's antenna deck, changed to count a diode
  # only where it joins the gate (make antenna-top), found on R53's GDS the
  # input buffers behind u_correlator0's scan_in[0] and scan_in[3] at ratios
  # of 208.5 and 256.2 against 200. Each pin now carries the gate and
  # diffusion areas of the cell pins on its net, from the cells' LEF.
  set cell_antenna {}
  set cell_lef [open $platform_dir/lef/sg13g2_stdcell.lef]
  while {[gets $cell_lef line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN\s+(\S+)} $line -> cell_pin]} continue
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      set key $macro/$cell_pin
      if {![dict exists $cell_antenna $key]} {
        dict set cell_antenna $key {0.0 0.0}
      }
      lassign [dict get $cell_antenna $key] gate diffusion
      if {$kind eq "GATE"} {
        set gate [expr {$gate + $area}]
      } else {
        set diffusion [expr {$diffusion + $area}]
      }
      dict set cell_antenna $key [list $gate $diffusion]
    }
  }
  close $cell_lef
  set pin_antenna {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $cell_antenna $key]} {
        lassign [dict get $cell_antenna $key] pin_gate pin_diffusion
        set gate [expr {$gate + $pin_gate}]
        set diffusion [expr {$diffusion + $pin_diffusion}]
      }
    }
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set pin_antenna [$bterm getName] [list $gate $diffusion $pin_layer]
  }

  set source [open $build_dir/views/$level.lef.tmp]
  set lef [open $build_dir/views/$level.lef w]
  set in_obstruction 0
  set layer ""
  set pin ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name]} {
      set pin $pin_name
    }
    if {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
      if {[dict exists $pin_antenna $pin]} {
        lassign [dict get $pin_antenna $pin] gate diffusion pin_layer
        if {$diffusion > 0} {
          puts $lef [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $pin_layer]
        }
        if {$gate > 0} {
          puts $lef "    ANTENNAMODEL OXIDE1 ;"
          puts $lef [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
        }
      }
      set pin ""
    }
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer in {Metal5 TopMetal1}} continue
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$layer in {Metal5 TopMetal1}} continue
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {max(0.0, $x0)}] [expr {max(0.0, $y0)}] \
        [expr {min($width, $x1)}] [expr {min($height, $y1)}]]
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      puts $lef "    LAYER Metal5 ;"
      puts $lef [join $grid_shapes "\n"]
      set in_obstruction 0
    }
    puts $lef $line
  }
  close $source
  close $lef
  file delete $build_dir/views/$level.lef.tmp
}
