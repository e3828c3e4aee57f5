# Checks that stop the flow: constraints, endpoints, macros and supplies

# Every name in the constraints matches an object.
set problems [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $::constraint_messages]
if {[llength $problems]} {
  fail "constraints: [lindex $problems 0]"
}

# Every endpoint and output is constrained and every register clocked.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -loops
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
  fail "check_setup: [lindex [split [string trim $messages] \n] 0]"
}

# Every macro is placed and fixed, inside the core, on the manufacturing grid,
# and clear of the others.
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every supply pin is on its net, and each net's grid is connected.
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}
puts "checks: constraints, endpoints, [llength $macros] macros and supplies pass"
