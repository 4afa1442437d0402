# Core clock
create_clock -name clk -period 8.474 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports din]
set_load 0.010 [get_ports dout]
set_input_delay -clock clk -max 3.4 [get_ports din]
set_input_delay -clock clk -min 0.3 [get_ports din]
set_output_delay -clock clk -max 3.4 [get_ports dout]
set_output_delay -clock clk -min 0.0 [get_ports dout]
