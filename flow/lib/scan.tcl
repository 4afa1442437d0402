# Scan flop swap stage

source flow/lib/common.tcl
flow_load 2_1_floorplan

source flow/lib/scan_swap.tcl

flow_global_connect
flow_save 2_2_scan
