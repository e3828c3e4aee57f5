# Registers one hop from a partition's boundary, through buffers and
# inverters only: inside the partition its port registers, at the top its
# pin-group registers. The clock targets of the specification (Clocks) bound
# the spread of their clock arrivals together. The scan and test controls,
# which reach every flop, and the clock are no boundary signals.
#
# The procedures walk the database's nets; registers is a dict whose keys
# are the database names of the register instances to count.

proc boundary_signal {name} {
  return [expr {![regexp {^(clk|scan_en|test_mode|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} $name]}]
}

proc boundary_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

# Registers that a net reaches at a data input, through repeaters
proc boundary_forward {net registers} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $registers [$inst getName]]} {
      lappend found [$inst getName]
    } elseif {[boundary_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[boundary_forward [$output getNet] $registers]
        }
      }
    }
  }
  return $found
}

# The register that drives a net, through repeaters, or none
proc boundary_backward {net registers} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $registers [$inst getName]]} {
      return [list [$inst getName]]
    }
    if {![boundary_repeater $inst]} {
      return {}
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [boundary_backward [$input getNet] $registers]
      }
    }
    return {}
  }
  return {}
}

# Register instances clocked by clk, by database name -> their clock pin,
# SRAMs and hardened blocks left out
proc boundary_clocked_registers {} {
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict set registers [$inst getName] $pin
  }
  return $registers
}

# Inside a partition: the registers one hop from its signal ports
proc boundary_port_registers {registers} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![boundary_signal [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found {*}[boundary_forward $net $registers]
    } else {
      lappend found {*}[boundary_backward $net $registers]
    }
  }
  return [lsort -unique $found]
}

# At the top: the registers one hop from a partition instance's signal pins
proc boundary_pin_group_registers {partition registers} {
  set found {}
  foreach iterm [$partition getITerms] {
    if {![boundary_signal [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend found {*}[boundary_forward $net $registers]
    } else {
      lappend found {*}[boundary_backward $net $registers]
    }
  }
  return [lsort -unique $found]
}
