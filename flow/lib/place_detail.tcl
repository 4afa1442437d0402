# Detailed placement stage

source flow/lib/common.tcl
source flow/lib/quiet_nets.tcl
flow_load 3_1_place_gp
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer

# Build the level's reset and scan enable distributions, where it has them
# Their buffers and nets are held, so that repair leaves them as they stand.
foreach tree {reset_tree scan_tree} {
    if {[file exists flow/$::block/$tree.tcl]} {
        source flow/$::block/$tree.tcl
    }
}

# Repair slew, load and fanout, the scan enable's tree among them
estimate_parasitics -placement
repair_design

# Give every switching port a buffer of its own, where the level asks for it
# Ports held by case analysis get none, since they never switch in a mode.
if {[info exists ::buffer_ports] && $::buffer_ports} {
    buffer_ports
}

# Size the drivers of the reset and scan enable trees, and hold them
quiet_size_drivers

# Legalize the cells
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner, as layout sees it and in the functional mode
estimate_parasitics -placement
flow_report_timing $::results/3_2_place_dp.timing.rpt
set_case_analysis 0 [get_ports $::scan_enable]
flow_report_timing $::results/3_2_place_dp.func.rpt

flow_save 3_2_place_dp
