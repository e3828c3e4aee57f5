# Sawyer-PS top power grid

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
# Rails on Metal1 meet TopMetal1 straps in the band and the spine, and
# TopMetal2 straps cross the whole die. The TopMetal1 straps continue the
# partitions' own (a VSS and a VDD strap a pitch, half a pitch apart), and
# pdngen leaves out any strap that meets the tree's reserved tracks.
set pitch 37.92
set width 2.2
set core_x [ord::dbu_to_microns [[[block] getCoreArea] xMin]]
set centre_x [expr {[ord::dbu_to_microns [[[block] getDieArea] xMax]] / 2.0}]
set offset [expr {fmod($centre_x - $pitch / 2.0 - $width / 2.0 - $core_x, $pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
# The pitch puts a VDD strap on the centre line, and pdngen cuts it where
# the trunk runs: north of the bar the
# band's centre then reached VDD 38 um either side, and sign-off's static
# drop in R49 was 1.5149% against 1.5% at htree_core (VSS: 0.197%). One more
# VDD strap runs down the spine midway between the trunk's reservation and
# the next VSS strap east of it.
set trunk_east [expr {$centre_x + $tree_trunk_width / 2.0}]
set next_ground [expr {$core_x + $offset + $pitch * ceil(($trunk_east - $core_x - $offset) / $pitch)}]
set extra_offset [expr {($trunk_east + $next_ground - $width / 2.0) / 2.0 - $core_x}]
puts [format "pdn: core x %.2f, offset %.2f, next VSS strap at %.2f, VDD strap beside the trunk at %.2f um" \
  $core_x $offset $next_ground [expr {$core_x + $extra_offset}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $extra_offset \
  -nets VDD -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are their TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells correlator
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps across the SRAMs' Metal4 supply pins, a VDD and a VSS strap
# every 60.48 um. Metal5 is the only layer that global routing can take
# across the job queue: it takes about half of its tracks over an SRAM's
# Metal4 obstructions and nearly all of them in a gcell row that holds a
# strap. At 15.12 um every row over the job queue held a strap and trial T83
# overflowed on 310 edges, at 30.24 um every other row did and T84 and T85
# overflowed on 53 and 68, mostly at the job queue's west end. The pitch
# leaves one VDD strap over the periphery's VDD! pins (the lower 38.8 um of
# each SRAM) and one over VDDARRAY! (the upper 73.3 um), which the check
# below holds. The SRAMs' supply pins read at most 0.62 mV of static drop in
# R58's sign-off, at 15.12 um.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 60.48 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every SRAM supply pin under a strap of its net
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set unstrapped 0
foreach sram [insts_of_master RM_IHPSG13_1P_*] {
  set transform [$sram getTransform]
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set straps {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $metal5} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set low [odb::Point]
        $low setX [$shape xMin]
        $low setY [$shape yMin]
        set high [odb::Point]
        $high setX [$shape xMax]
        $high setY [$shape yMax]
        $transform apply $low
        $transform apply $high
        set x [expr {([$low getX] + [$high getX]) / 2}]
        set y0 [expr {min([$low getY], [$high getY])}]
        set y1 [expr {max([$low getY], [$high getY])}]
        set crossed 0
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 <= $x && $x <= $sx1 && $sy0 >= $y0 && $sy1 <= $y1} {
            set crossed 1
            break
          }
        }
        if {!$crossed} {
          incr unstrapped
        }
      }
    }
  }
}
if {$unstrapped > 0} {
  fail "$unstrapped SRAM supply pin shapes have no Metal5 strap of their net"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
