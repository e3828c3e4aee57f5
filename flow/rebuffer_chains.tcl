# Rebuffer chains
# repair_timing can string dozens of rebuffer cells along one side path and
# then give up on it (at the top's clock tree, 40 buf_1 in a row on the peak
# picker's merge path). Every rebuffer that another rebuffer drives goes, and
# the second pass repairs without new buffers, and without cloning (see
# flow/cts_sawyer_ps.tcl).
set chained {}
foreach inst [[block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer chains: [llength $chained] chained rebuffers removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics $::parasitics_source
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning
