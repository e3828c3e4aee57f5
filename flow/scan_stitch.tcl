# Scan chains, stitched by location after global placement

# Net on a port, made if the netlist left the port unconnected
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name for a scan chain"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Inputs without an input delay are asynchronous.
utl::teeStringBegin
check_setup -verbose -no_input_delay
set asynchronous_inputs [lrange [split [string trim [utl::teeStringEnd]] "\n"] 1 end]
set asynchronous_inputs [lmap name $asynchronous_inputs {string trim $name}]

# A first synchronizer stage samples a signal from outside its clock domain:
# its D comes from an asynchronous input or a register on another clock, or
# is a constant, as in a reset synchronizer.
proc first_sync_stage {flop clock domain_of} {
  set d [$flop findITerm D]
  set net [$d getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  foreach pin [get_pins -of_objects [dict get $::sta_cell_of [$flop getName]]] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        if {[get_name $start] in $::asynchronous_inputs} {
          return 1
        }
      } else {
        set name [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
          return 1
        }
      }
    }
  }
  return 0
}

# A flop with a reset holds a known value once reset has been applied with
# the clock running. A flop without an asynchronous reset has its RESET_B
# tied high. The partition resets synchronously: synthesis names such a flop
# $_SDFF*, but it names any flop so whose D a constant can take over, so the
# flop also needs the reset register (or the reset port) among the
# startpoints of its D.
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    return 1
  }
  if {![string match {*$_SDFF*} [$flop getName]]} {
    return 0
  }
  foreach pin [get_pins -of_objects [dict get $::sta_cell_of [$flop getName]]] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        if {[string match *rst* [get_name $start]]} {
          return 1
        }
      } elseif {[string match *reset* [get_name [get_cells -of_objects $start]]]} {
        return 1
      }
    }
  }
  return 0
}

# Wire around a flop that ends a chain: the half perimeter of its Q net and
# the way from Q to the chain's scan_out pin
proc end_wire {flop port} {
  set q [$flop findITerm Q]
  set terms [list $q]
  if {[$q getNet] ne "NULL"} {
    set terms [concat [[$q getNet] getITerms] [[$q getNet] getBTerms]]
  }
  set xs [lmap term $terms {[$term getBBox] xMin}]
  set ys [lmap term $terms {[$term getBBox] yMin}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set from [$q getBBox]
  set to [$port getBBox]
  return [expr {$width + $height + abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
}

set domain_of {}
set sta_cell_of {}
foreach {clock count} $scan_chains($level) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      set name [[sta::sta_to_db_inst $cell] getName]
      dict set domain_of $name $clock
      dict set ::sta_cell_of $name $cell
    }
  }
}

set chain $scan_first_chain($level)
foreach {clock count} $scan_chains($level) {
  set flops {}
  dict for {name domain} $domain_of {
    if {$domain eq $clock} {
      set inst [[block] findInst $name]
      lappend flops [list {*}[$inst getLocation] $inst]
    }
  }
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  if {$per_chain > $scan_chain_max} {
    fail "$clock needs chains of $per_chain flops, more than $scan_chain_max"
  }

  # Slabs side by side, each walked in bands of three rows, west to east and back
  set band [um 11.34]
  set flops [lsort -integer -index 0 $flops]
  array unset orders
  for {set slab 0} {$slab < $count} {incr slab} {
    set members [lrange $flops [expr {$slab * $per_chain}] [expr {($slab + 1) * $per_chain - 1}]]
    set keyed {}
    foreach flop $members {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set orders($slab) [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  }

  # End each chain on a flop that is no first synchronizer stage and that has
  # a reset, so that scan_out is known once reset is applied. A chain takes,
  # from any slab, the one with the least wire around it. Most such flops sit
  # in the rmw blocks, far from the pins: a chain that ended there had 600 um
  # of wire on Q and took 1.26 ns from clock to Q at the slow corner. The
  # shift path reaches the end by a longer wire instead, inside the partition,
  # where it has the whole cycle.
  set candidates {}
  for {set slab 0} {$slab < $count} {incr slab} {
    foreach flop $orders($slab) {
      if {[has_reset $flop] && ![first_sync_stage $flop $clock $domain_of]} {
        lappend candidates $flop
      }
    }
  }
  for {set slab 0} {$slab < $count} {incr slab} {
    set port [[block] findBTerm "scan_out\[[expr {$chain + $slab}]\]"]
    set best ""
    foreach flop $candidates {
      set wire [end_wire $flop $port]
      if {$best eq "" || $wire < [lindex $best 0]} {
        set best [list $wire $flop]
      }
    }
    if {$best eq ""} {
      fail "no flop with a reset on $clock may end chain [expr {$chain + $slab}]"
    }
    lassign $best wire flop
    set candidates [lsearch -all -inline -exact -not $candidates $flop]
    for {set other 0} {$other < $count} {incr other} {
      set orders($other) [lsearch -all -inline -exact -not $orders($other) $flop]
    }
    lappend orders($slab) $flop
    puts [format "scan: chain %d ends on %s, %.0f um of wire around it" [expr {$chain + $slab}] [$flop getName] \
      [ord::dbu_to_microns $wire]]
  }

  for {set slab 0} {$slab < $count} {incr slab} {
    set order $orders($slab)
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SCD] connect $previous
      set q [$flop findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "[$flop getName]_scan_q"]
        $q connect $previous
      }
    }

    # A buffer beside the end flop drives the wire to scan_out, so that Q
    # carries its own load alone.
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] scan_out_buffer_$chain]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create [block] scan_out_buffer_${chain}_net]
    [$buffer findITerm X] connect $previous

    # The netlist ties the scan outputs low until the chains exist.
    set out [[block] findBTerm "scan_out\[$chain\]"]
    set tie_net [$out getNet]
    $out disconnect
    if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    $out connect $previous
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
