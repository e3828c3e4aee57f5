# Scan flop swap

source flow/common.tcl
load_stage floorplan

# Every flop becomes its scan twin under its own name. SCE joins scan_en now,
# SCD waits for the chains, which are stitched by location after global
# placement. We swap here, ahead of the power grid, because OpenROAD's
# scan_replace crashes on this kit once the grid is built.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $plain]} continue

  set name [$inst getName]
  set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $scan_flop_map $plain]] ${name}.scan_swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# Every register but the macros must now be a scan flop.
set plain_registers {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {![string match sg13g2_sdf* $master] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend plain_registers "[get_name $cell] ($master)"
  }
}
if {[llength $plain_registers]} {
  fail "registers without a scan twin: [lrange $plain_registers 0 9]"
}
puts "scan: $swapped flops swapped to scan flops"

save_stage scan
