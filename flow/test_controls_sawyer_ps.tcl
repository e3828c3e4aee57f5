# Test controls into the register port
# The flow times scan_en and test_mode as data, with five cycles to settle.
# The crossing limit from clk to cpu_clk would otherwise take them too, with
# the port budget's reference latency counted on top, which no path can meet.
set_max_delay [expr {5 * [get_property [get_clocks clk] period]}] -from [get_ports {scan_en test_mode}] -to [get_clocks cpu_clk]
