# Correlator partition power grid

source flow/common.tcl
load_stage scan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Signals stay on Metal2 to Metal4, so Metal5 and TopMetal1 carry the mesh. The
# top joins the TopMetal1 straps, which are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.92 -offset 9.48
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The stock grid doesn't reach an SRAM: its supply pins run upright on Metal4,
# so Metal5 straps cross them and meet the TopMetal1 mesh above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
