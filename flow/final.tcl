# Fill, the routed database and netlist, extraction and the last reports

source flow/routing_common.tcl
source flow/parasitics.tcl

# Clock ECO
# At the top, a scripted clock ECO (flow/skew_sawyer_ps.tcl) runs first in a
# session of its own, on a fresh extraction of the repair stage's database.
# It writes skew.odb only where it kept its change.
set final_input eco
if {$final_clock_eco($level)} {
  exec openroad -exit -no_init -threads [ord::thread_count] flow/skew_$level.tcl > $build_dir/skew.log 2>@1
  if {[file exists $build_dir/skew.odb]} {
    set final_input skew
  }
}
puts "final: from $final_input.odb"
load_routed_stage $final_input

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
