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

# Give every tie load its own cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

flow_global_connect
flow_save 2_1_floorplan
