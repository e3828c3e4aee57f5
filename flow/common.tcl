# Libraries, design and constraints for our own openroad stages

set level $::env(LEVEL)
if {![info exists ::env(BUILD_ROOT)]} {
  set ::env(BUILD_ROOT) build
}
set build_dir $::env(BUILD_ROOT)/$level
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/settings.tcl

set srams(correlator) {RM_IHPSG13_2P_256x32_c2_bm_bist}
set srams(sawyer_ps) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Slow corner for setup, fast corner for hold
proc read_libraries {} {
  global level platform_dir sram_dir srams

  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram $srams($level) {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
  if {$level eq "sawyer_ps"} {
    read_liberty -corner slow $::env(BUILD_ROOT)/correlator/views/correlator_slow.lib
    read_liberty -corner fast $::env(BUILD_ROOT)/correlator/views/correlator_fast.lib
  }
}

proc read_physical {} {
  global level platform_dir sram_dir srams

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams($level) {
    read_lef $sram_dir/lef/$sram.lef
  }
  if {$level eq "sawyer_ps"} {
    read_lef $::env(BUILD_ROOT)/correlator/views/correlator.lef
  }
}

proc load_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  utl::teeStringBegin
  read_constraints
  set ::constraint_messages [utl::teeStringEnd]
  set_routing_layers -signal [join $::signal_layers($::level) -] -clock [join $::signal_layers($::level) -]
}

# The flow reads the functional constraints with scan_en and test_mode free,
# so that shift paths get hold repair too; sign-off holds them by case analysis
# in each mode. These two switch only between shift and capture, many cycles
# apart, and reach every flop of the level, so the flow gives their paths five
# cycles for setup, about a shift cycle, and keeps hold at the launch edge.
proc read_constraints {} {
  global level platform_dir
  read_sdc constraints/${level}_func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Stop the stage with an error that the make target shows
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
