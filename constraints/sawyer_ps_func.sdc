# Sawyer-PS top level, functional mode

set clk_period 7.272
set cpu_clk_period 20.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cpu_clk -period $cpu_clk_period [get_ports cpu_clk]
set_clock_uncertainty -setup 0.218 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks cpu_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cpu_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# Drive and load at the die's edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set cpu [at_mean_arrival cpu_clk]

# North: sample bus in
set_input_delay {*}$core -max 3.3 [get_ports {north_sample[*] north_valid north_slot}]
set_input_delay {*}$core -min 0.0 [get_ports {north_sample[*] north_valid north_slot}]

# South: sample bus out
set_output_delay {*}$core -max 3.3 [get_ports {south_sample[*] south_valid south_slot}]
set_output_delay {*}$core -min 0.0 [get_ports {south_sample[*] south_valid south_slot}]

# East: report port
set_input_delay {*}$core -max 2.9 [get_ports report_ready]
set_input_delay {*}$core -min 0.0 [get_ports report_ready]
set_output_delay {*}$core -max 2.9 [get_ports {report_data[*] report_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {report_data[*] report_valid}]

# West: register port on cpu_clk
set_input_delay {*}$cpu -max 8.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cpu -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cpu -max 8.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cpu -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan: half a cycle each way. Chains 0 to 21 run on clk, chain 22 on cpu_clk.
set core_scan_in {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$cpu -max [expr {0.5 * $cpu_clk_period}] [get_ports {scan_in[22]}]
set_input_delay {*}$cpu -min 0.0 [get_ports {scan_in[22]}]
set_output_delay {*}$cpu -max [expr {0.5 * $cpu_clk_period}] [get_ports {scan_out[22]}]
set_output_delay {*}$cpu -min 0.0 [get_ports {scan_out[22]}]

# Crossings between clk and cpu_clk
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or
# carries data that the four-phase handshake holds stable until the synchronized
# request or acknowledge is seen, two destination cycles later at the earliest.
# We bound each crossing to one clk period, so that a bus settles before its
# qualifier, and drop the hold checks, which have no meaning between them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cpu_clk]
# No hold check between asynchronous clocks; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cpu_clk]
# Crossing from cpu_clk into clk, bounded as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cpu_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks; the maximum delay above bounds the crossing.
set_false_path -hold -from [get_clocks cpu_clk] -to [get_clocks clk]

# Resets
# rst_n and cpu_rst_n assert asynchronously and are released through a reset
# synchronizer in each domain. We bound the path to the synchronizers and the
# test-mode bypass to one clk period and drop hold, which the synchronizers make
# meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cpu_rst_n}]
# No hold check on the asynchronous resets; the maximum delay above bounds them.
set_false_path -hold -from [get_ports {rst_n cpu_rst_n}]
