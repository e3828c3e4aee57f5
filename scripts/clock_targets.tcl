# Clock tree targets of the flat design at one corner
# Usage: CORNER=slow|fast sta -no_init -no_splash -threads 3 -exit scripts/clock_targets.tcl

source scripts/flat_load.tcl

set tap_limit [setting TAP_SPREAD_LIMIT 0.100]
set insertion_limit [setting INSERTION_LIMIT 5.1]
set skew_limit [setting SKEW_LIMIT 0.6]
set boundary_limit [setting BOUNDARY_SKEW_LIMIT 0.15]

proc note {text} {
  puts "note: $text"
  lappend ::verdicts "note: $text"
}

# Without a tree the arrivals are those of the bare clock net. They are still
# measured, and the run fails at the tree verdict of the loader.
if {!$trees_built} {
  set_propagated_clock [all_clocks]
}

# Late arrival of the rising clock edge, in ns from the clk port
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Sinks of the core domain
set sink_arrival {}
set sram_pins 0
foreach pin [all_registers -clock clk -clock_pins] {
  set instance [get_full_name [$pin instance]]
  set time [arrival $pin]
  dict lappend sink_arrival $instance $time
  lappend sink_times [list $time [get_full_name $pin]]
  if {[get_property [$pin instance] is_memory]} {
    incr sram_pins
  }
}
if {![info exists sink_times]} {
  error "no register is clocked by clk"
}
set data_pins {}
foreach pin [all_registers -clock clk -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

# Tap arrival spread
set taps {}
foreach partition $partitions {
  set loads [port_loads $partition clk]
  if {![llength $loads]} {
    error "$partition/clk drives nothing"
  }
  set tap [tcl::mathfunc::min {*}[lmap load $loads {arrival $load}]]
  lappend taps $tap
  note [format "tap %s (%s) %.3f ns" $partition $placement($partition) $tap]
}
verdict [expr {[spread $taps] <= $tap_limit}] \
  [format "tap arrival spread %.3f ns, limit %.3f" [spread $taps] $tap_limit]

# Insertion delay and skew
set ranked [lsort -real -index 0 $sink_times]
lassign [lindex $ranked 0] earliest earliest_pin
lassign [lindex $ranked end] latest latest_pin
note "[llength $ranked] clock pins on clk, $sram_pins of them on SRAMs"
verdict [expr {$latest <= $insertion_limit}] \
  [format "insertion delay %.3f ns at %s, limit %.3f" $latest $latest_pin $insertion_limit]
note [format "earliest arrival %.3f ns at %s" $earliest $earliest_pin]
verdict [expr {$latest - $earliest <= $skew_limit}] \
  [format "core domain skew %.3f ns, limit %.3f" [expr {$latest - $earliest}] $skew_limit]

# Boundary skew
# The registers one hop from each partition port, through buffers and
# inverters only: the top's on one side, the partition's on the other. A port
# counts only with a top register, so the scan and test controls, which come
# straight from the top's pins and reach every flop of a partition, drop out.
proc is_repeater {instance} {
  return [expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}]
}

proc input_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return ""
}

proc output_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc owner {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::partitions ? $first : "top"}]
}

proc owned_by {pins side} {
  set found {}
  foreach pin $pins {
    if {[owner [get_full_name $pin]] eq $side} {
      lappend found $pin
    }
  }
  return $found
}

proc register_behind {driver} {
  while {$driver ne "" && ![$driver is_top_level_port]} {
    set instance [$driver instance]
    set name [get_full_name $instance]
    if {[dict exists $::sink_arrival $name]} {
      return [list $name]
    }
    if {![is_repeater $instance]} {
      return {}
    }
    set driver [wire_driver [input_pin $instance]]
  }
  return {}
}

proc registers_ahead {loads} {
  set found {}
  foreach load $loads {
    set instance [$load instance]
    if {[dict exists $::data_pins [get_full_name $load]]} {
      lappend found [get_full_name $instance]
    } elseif {[is_repeater $instance]} {
      lappend found {*}[registers_ahead [wire_loads [output_pin $instance]]]
    }
  }
  return $found
}

foreach partition $partitions {
  set top_registers {}
  set own_registers {}
  set no_top {}
  set no_own {}
  foreach port_pin [get_pins $partition/*] {
    set port [get_property $port_pin name]
    if {$port eq "clk"} continue
    set driver [lindex [sta::net_driver_pins [get_nets -of_objects $port_pin]] 0]
    if {$driver eq ""} {
      lappend no_top $port
      continue
    }
    set outward [expr {[owner [get_full_name $driver]] eq $partition}]
    if {$outward} {
      set top [registers_ahead [owned_by [wire_loads $driver] top]]
    } else {
      set top [register_behind $driver]
    }
    set top [lmap name $top {if {[owner $name] ne "top"} continue; set name}]
    if {![llength $top]} {
      lappend no_top $port
      continue
    }
    if {$outward} {
      set own [register_behind $driver]
    } else {
      set own [registers_ahead [owned_by [wire_loads $driver] $partition]]
    }
    lappend top_registers {*}$top
    lappend own_registers {*}$own
    if {![llength $own]} {
      lappend no_own $port
    }
  }
  set top_registers [lsort -unique $top_registers]
  set own_registers [lsort -unique $own_registers]
  if {![llength $top_registers] || ![llength $own_registers]} {
    verdict 0 "boundary skew $partition: no register one hop away on one side"
    continue
  }
  set top_times [concat {*}[lmap name $top_registers {dict get $sink_arrival $name}]]
  set own_times [concat {*}[lmap name $own_registers {dict get $sink_arrival $name}]]
  note [format "boundary %s: %d top registers at %.3f to %.3f ns, %d partition registers at %.3f to %.3f ns" \
    $partition [llength $top_registers] [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
    [llength $own_registers] [tcl::mathfunc::min {*}$own_times] [tcl::mathfunc::max {*}$own_times]]
  note "boundary $partition: no top register one hop away from [join [lsort -dictionary $no_top] { }]"
  note "boundary $partition: no partition register one hop away from [join [lsort -dictionary $no_own] { }]"
  set boundary_spread [spread [concat $top_times $own_times]]
  verdict [expr {$boundary_spread <= $boundary_limit}] \
    [format "boundary skew %s (%s) %.3f ns, limit %.3f" $partition $placement($partition) $boundary_spread $boundary_limit]
}

finish $out_dir/clock_${mode}_$corner.txt "Clock targets, mode $mode, corner $corner"
