# Both levels as one flat design in sta, one mode and one corner a session

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set out_dir [setting FLAT_OUT build/flat]
set top_netlist [setting TOP_NETLIST build/signoff/sawyer_ps/layout/final.v]
set partition_netlist [setting PARTITION_NETLIST build/signoff/correlator/layout/final.v]
# Sign-off names each corner's parasitics after the cell library's corner.
set spef_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set top_spef [setting TOP_SPEF build/signoff/sawyer_ps/parasitics/$spef_corner.spef]
set partition_spef [setting PARTITION_SPEF build/signoff/correlator/parasitics/$spef_corner.spef]
set sdc_file constraints/sawyer_ps_$mode.sdc

set partitions {u_correlator0 u_correlator1 u_correlator2 u_correlator3}
set placement(u_correlator0) "R0, north-west"
set placement(u_correlator1) "MY, north-east"
set placement(u_correlator2) "MX, south-west"
set placement(u_correlator3) "R180, south-east"

# Verdicts
set verdicts {}
set failures 0
proc verdict {ok text} {
  set line [expr {$ok ? "PASS" : "FAIL"}]
  append line " $text"
  puts $line
  lappend ::verdicts $line
  if {!$ok} {
    incr ::failures
  }
}

proc write_summary {file title} {
  set summary [open $file w]
  puts $summary $title
  puts $summary "inputs: $::top_netlist $::partition_netlist"
  puts $summary "parasitics: [expr {$::spef_read ? "$::top_spef $::partition_spef" : "none"}]"
  foreach line $::verdicts {
    puts $summary $line
  }
  close $summary
}

proc finish {summary title} {
  write_summary $summary $title
  puts "summary: $summary"
  if {$::failures} {
    puts "ERROR: $::failures figures miss"
    exit 1
  }
}

# Inputs
switch $corner {
  slow {
    set cell_corner sg13g2_stdcell_slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner sg13g2_stdcell_fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "CORNER must be slow or fast, not $corner"
  }
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# An empty SPEF setting on both levels times the netlists without wires. That
# serves development before extraction and is always reported as a miss.
set spef_read [expr {$top_spef ne "" || $partition_spef ne ""}]
set inputs [concat $libraries [list $top_netlist $partition_netlist $sdc_file]]
if {$spef_read} {
  lappend inputs $top_spef $partition_spef
}
set missing {}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing or empty input: [join $missing {, }]"
}
file mkdir $out_dir

# Netlists
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -no_black_boxes sawyer_ps

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "correlator"} {
    lappend copies [get_full_name $cell]
  }
}
if {[lsort $copies] ne $partitions} {
  error "the top holds correlator instances {[lsort $copies]}, not {$partitions}"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical] || [llength [get_cells $partition/*]] == 0} {
    error "$partition is not linked to the partition netlist"
  }
}

# Graph helpers
proc wire_loads {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

proc wire_driver {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        set driver [$edge from_pin]
        $edges finish
        return $driver
      }
    }
    $edges finish
  }
  return ""
}

proc inside {pin partition} {
  return [string match $partition/* [get_full_name $pin]]
}

# Leaf pins on the partition's side of one of its ports
proc port_loads {partition port} {
  set hier_pin [get_pins $partition/$port]
  set driver [sta::net_driver_pins [get_nets -of_objects $hier_pin]]
  set loads {}
  foreach load [wire_loads [lindex $driver 0]] {
    if {[inside $load $partition]} {
      lappend loads $load
    }
  }
  return $loads
}

# Clock trees
# A level has its tree when its clock input drives no more loads than the
# kit's fanout limit. The placed netlists have one net from clk to every sink.
set port_clock [sta::get_port_pin [get_ports clk]]
set no_tree {}
if {[llength [wire_loads $port_clock]] > 8} {
  lappend no_tree sawyer_ps
}
foreach partition $partitions {
  if {[llength [port_loads $partition clk]] > 8} {
    lappend no_tree $partition
  }
}
set trees_built [expr {[llength $no_tree] == 0}]

# Parasitics
# Every SPEF is read exactly once. A second read of the top's SPEF drops the
# parasitics of the nets that cross into the partitions, and a second read of
# a partition's changes its delays, so the constraints come after the SPEFs.
if {$spef_read} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
}

# Constraints
# The port budgets count from the mean clock arrival at the port registers,
# which needs the propagated clock while the constraints are read.
set ::clock_tree_built $trees_built
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
if {$sdc_failed || [string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  error "$sdc_file does not read cleanly on the flat design: [expr {$sdc_failed ? $sdc_error : "warnings above"}]"
}
if {$trees_built} {
  set_propagated_clock [all_clocks]
}

verdict [expr {$spef_read}] "parasitics read, [expr {$spef_read ? "top and four partitions" : "none"}]"
verdict $trees_built "clock trees built[expr {$trees_built ? "" : ", none in [join $no_tree {, }], clocks ideal"}]"

# Annotation
# Drivers without loads (unused SRAM outputs, for example) carry no SPEF net.
if {$spef_read} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set partial 0
  set unannotated {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      if {$partly ne ""} {
        set partial $count
      }
    } elseif {$section eq "none" && [string match " *" $line]} {
      set pin [get_pins [string trim $line]]
      if {[llength [wire_loads $pin]]} {
        set owner [lindex [split [string trim $line] /] 0]
        dict incr unannotated [expr {$owner in $partitions ? $owner : "top"}]
      }
    }
  }
  if {![string match "*Found*unannotated*" $annotation]} {
    error "report_parasitic_annotation gave no figures"
  }
  set lacking [lmap {owner count} $unannotated {list $owner $count}]
  verdict [expr {$partial == 0 && [dict size $unannotated] == 0}] \
    "parasitic annotation: $partial drivers partly annotated, loaded drivers without parasitics [expr {[llength $lacking] ? [join $lacking {, }] : 0}]"
}
