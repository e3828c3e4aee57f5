# The top's final stage: the clock ECO (flow/skew_sawyer_ps.tcl) in a session
# of its own, then, as at the partition (flow/final.tcl), fill, the routed
# database and netlist, extraction and the last reports, on the ECO's
# database where the ECO kept its change and on the repair stage's otherwise.

source flow/routing_common.tcl
source flow/parasitics.tcl
exec openroad -exit -no_init -threads [ord::thread_count] flow/skew_sawyer_ps.tcl > $build_dir/skew.log 2>@1
if {[file exists $build_dir/skew.odb]} {
  puts "final: the clock ECO's database (skew.odb)"
  load_routed_stage skew
} else {
  puts "final: the repair stage's database; the clock ECO kept nothing"
  load_routed_stage eco
}

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# Extraction
extract_corners $build_dir/final

# Reports
check_antennas -report_file $build_dir/final_antennas.rpt
report_stage final
