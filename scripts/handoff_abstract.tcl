# The top's abstract for the chip, with the antenna areas behind each pin

source flow/common.tcl
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
read_db $build_dir/final.odb

# Every layer that the top uses is blocked whole. The chip routes around the
# top and joins its grid on the TopMetal2 pins.
write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef

# Antenna areas of the cell, SRAM and partition pins
# write_abstract_lef gives a block's pins none. Each pin gets the gate and
# diffusion areas of the cell pins on its net. An SRAM pin lists the gate
# area that it reaches at each layer, so we take a cell pin's largest figure
# rather than their sum.
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef $::env(BUILD_ROOT)/correlator/views/correlator.lef]
foreach sram $srams($level) {
  lappend lef_files $sram_dir/lef/$sram.lef
}
array set cell_area {}
foreach file $lef_files {
  set lef [open $file]
  while {[gets $lef line] >= 0} {
    regexp {^MACRO\s+(\S+)} $line -> macro
    regexp {^\s+PIN\s+(\S+)} $line -> cell_pin
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      set key $macro/$cell_pin,$kind
      if {![info exists cell_area($key)] || $area > $cell_area($key)} {
        set cell_area($key) $area
      }
    }
  }
  close $lef
}

set pin_antenna {}
set bare {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[info exists cell_area($key,GATE)]} {
      set gate [expr {$gate + $cell_area($key,GATE)}]
    }
    if {[info exists cell_area($key,DIFF)]} {
      set diffusion [expr {$diffusion + $cell_area($key,DIFF)}]
    }
  }
  if {$gate == 0 && $diffusion == 0} {
    lappend bare [$bterm getName]
  }
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set pin_antenna [$bterm getName] [list $gate $diffusion $pin_layer]
}
puts "antenna areas on [expr {[dict size $pin_antenna] - [llength $bare]}] of [dict size $pin_antenna] signal pins"
if {[llength $bare]} {
  puts "no cell pin with antenna areas on the nets of: [join $bare {, }]"
}

# The abstract with the areas ahead of each pin's ports
set source [open $work_dir/$level.lef]
set lef [open $out_dir/$level.lef w]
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
  puts $lef $line
}
close $source
close $lef
