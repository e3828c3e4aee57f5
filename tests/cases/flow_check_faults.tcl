# Bad inputs for flow/checks.tcl: the partition after global placement with one fault each
# Usage: LEVEL=correlator FAULT=unmatched|unconstrained|macro|supply openroad -exit -no_init tests/cases/flow_check_faults.tcl
# Each fault must stop the checks with exit status 1 and an ERROR line that names it.

source flow/common.tcl
set fault $::env(FAULT)
read_libraries
read_db $build_dir/global_place.odb

# Constraints, with a name that matches nothing, or without the profile read
# port's output delays
utl::teeStringBegin
if {$fault eq "unconstrained"} {
  set source [open constraints/${level}_func.sdc]
  set text [read $source]
  close $source
  regsub -all -line {^set_output_delay .*profile_data.*$} $text {} text
  file mkdir build/flow/cases
  set copy [open build/flow/cases/no_output_delay.sdc w]
  puts $copy $text
  close $copy
  read_sdc build/flow/cases/no_output_delay.sdc
} else {
  read_constraints
}
if {$fault eq "unmatched"} {
  set_false_path -to [get_ports no_such_port]
}
set constraint_messages [utl::teeStringEnd]

# A profile SRAM moved half outside the core
if {$fault eq "macro"} {
  set sram [lindex [insts_of_master RM_IHPSG13_2P_*] 0]
  $sram setPlacementStatus PLACED
  $sram setLocation 0 0
  $sram setPlacementStatus FIRM
}

# A flop whose supply pin has lost its net
if {$fault eq "supply"} {
  set flop [lindex [insts_of_master sg13g2_sdfrbpq_1] 0]
  [$flop findITerm VDD] disconnect
}

source flow/checks.tcl
