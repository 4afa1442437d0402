# rml_vote scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
# Hold test_mode high so that rst_n bypasses the reset synchronizer and the
# tester controls the register resets.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free and is timed as a port with the tester's budget, so that
# its tree to every scan select and clock gate test enable is checked, and the
# capture paths through the functional inputs are timed at the shift period.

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

# Every port is timed on clk in test mode, with the tester's budget.
set tester_budget 10.0

# Scan enable and data
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max $tester_budget $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max $tester_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Reset
set_input_delay {*}$core_clock -max $tester_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

# Functional ports
set functional_inputs [get_ports {bc_valid bc_flush bc_data[*] cand_credit part_id[*] cfg_threshold[*]}]
set_input_delay {*}$core_clock -max $tester_budget $functional_inputs
set_input_delay {*}$core_clock -min 0.0 $functional_inputs
set functional_outputs [get_ports {bc_credit cand_valid cand_eof cand_data[*] stat_dropped[*] stat_candidates[*]}]
set_output_delay {*}$core_clock -max $tester_budget $functional_outputs
set_output_delay {*}$core_clock -min 0.0 $functional_outputs
