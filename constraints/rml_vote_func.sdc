# rml_vote functional mode

# Core clock
# The speed grade sets the period in CORE_PERIOD, which each mode of the
# sign-off configurations and the flow give.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
# Hold test_mode low so that the reset synchronizer drives the register resets.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every register and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Every port meets a register on both sides of the boundary, so the top gets
# half of the period outside and the partition keeps the other half.
set port_budget [expr {0.5 * $core_period}]

# Broadcast link
set broadcast_inputs [get_ports {bc_valid bc_flush bc_data[*]}]
set_input_delay {*}$core_clock -max $port_budget $broadcast_inputs
set_input_delay {*}$core_clock -min 0.0 $broadcast_inputs
set_output_delay {*}$core_clock -max $port_budget [get_ports bc_credit]
set_output_delay {*}$core_clock -min 0.0 [get_ports bc_credit]

# Candidate link
set candidate_outputs [get_ports {cand_valid cand_eof cand_data[*]}]
set_output_delay {*}$core_clock -max $port_budget $candidate_outputs
set_output_delay {*}$core_clock -min 0.0 $candidate_outputs
set_input_delay {*}$core_clock -max $port_budget [get_ports cand_credit]
set_input_delay {*}$core_clock -min 0.0 [get_ports cand_credit]

# Configuration and statistics
set static_inputs [get_ports {part_id[*] cfg_threshold[*]}]
set_input_delay {*}$core_clock -max $port_budget $static_inputs
set_input_delay {*}$core_clock -min 0.0 $static_inputs
set statistics [get_ports {stat_dropped[*] stat_candidates[*]}]
set_output_delay {*}$core_clock -max $port_budget $statistics
set_output_delay {*}$core_clock -min 0.0 $statistics

# Scan data
set_input_delay {*}$core_clock -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Reset
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer. Bound its spread inside the partition to half a period, the top
# taking the other half, and skip hold, which the synchronizer makes safe.
set_max_delay $port_budget -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
