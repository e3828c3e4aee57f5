# Fill, the routed database and netlist, extraction and the last reports

source flow/routing_common.tcl
source flow/parasitics.tcl
load_routed_stage eco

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
