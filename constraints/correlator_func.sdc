# Correlator partition, functional mode

set period 7.272

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.218 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# Drive and load at the partition's edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers. Both
# sides register every signal beside the pins, so the channel between the top's
# register and ours gets 60% of the cycle and each side keeps the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside_max [expr {0.6 * $period}]

# Clock, reset and test
set_input_delay {*}$core -max $outside_max [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -0.1 [get_ports {scan_out[*]}]

# Beam bus
set_input_delay {*}$core -max $outside_max [get_ports {beam_sample[*] beam_valid}]
set_input_delay {*}$core -min 0.1 [get_ports {beam_sample[*] beam_valid}]

# Code
set_input_delay {*}$core -max $outside_max [get_ports {code_chip[*] code_shift}]
set_input_delay {*}$core -min 0.1 [get_ports {code_chip[*] code_shift}]

# Job control
set_input_delay {*}$core -max $outside_max [get_ports {job_start job_bank job_dwells[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {job_start job_bank job_dwells[*]}]

# Profile read port
set_input_delay {*}$core -max $outside_max [get_ports {profile_read profile_bank profile_addr[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {profile_read profile_bank profile_addr[*]}]
set_output_delay {*}$core -max $outside_max [get_ports {profile_data[*]}]
set_output_delay {*}$core -min -0.1 [get_ports {profile_data[*]}]
