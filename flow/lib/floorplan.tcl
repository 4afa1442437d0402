# Floorplan stage

source flow/lib/common.tcl

# Read the netlist and the main mode
flow_read_lef
flow_read_liberty slow
read_verilog $::results/1_synth.v
link_design $::design
flow_read_sdc
flow_dont_use

# Lay out die, macros, pins and grid
source flow/$::block/floorplan.tcl

flow_global_connect
flow_save 2_1_floorplan
