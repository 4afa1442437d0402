# poulton_rml functional mode

# Core clock
# The speed grade sets the period in CORE_PERIOD, which each mode of the
# sign-off configurations and the flow give.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Mode
# Hold test_mode low so that the clock mux passes pclk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every register captures its functional input.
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
set apb_clock [at_mean_arrival pclk]

# Edge stream
set edge_inputs [get_ports {edge_valid edge_data[*]}]
set_input_delay {*}$core_clock -max 3.4 $edge_inputs
set_input_delay {*}$core_clock -min 0.0 $edge_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports edge_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports edge_ready]

# Marker records
set_input_delay {*}$core_clock -max 3.8 [get_ports mark_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports mark_ready]
set mark_outputs [get_ports {mark_valid mark_data[*]}]
set_output_delay {*}$core_clock -max 3.8 $mark_outputs
set_output_delay {*}$core_clock -min 0.0 $mark_outputs

# APB3
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan data
set_input_delay {*}$core_clock 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock 0.0 [get_ports {scan_out[*]}]
# The chains carry data only in shift, whose constraints give the scan ports the
# tester's budget. Here the ports carry nothing but still reach registers, so bound
# their paths by one core period to keep them timed.
set_max_delay $core_period -from [get_ports {scan_in[*]}]
set_max_delay $core_period -to [get_ports {scan_out[*]}]

# Clock crossings
# The APB bridge and the registers meet only through two-flop synchronizers, and the
# address and data buses are held until the request has passed them. One core period
# bounds every crossing path in both directions, and hold is not checked between the
# two unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# The reset ports count from their clock's own edge and not from the mean
# arrival at the registers, because the bound below is a spread from the port
# that leaves out clock latency. Counted from the mean arrival, the top's tree
# of over 3 ns would take most of it.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# rst_n and presetn are asserted asynchronously and released through synchronizers, so
# their port delay only starts the bound. Bound their spread to half a core period,
# which leaves the partitions the other half of the reset budget, and skip hold, which
# the synchronizers make safe.
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
