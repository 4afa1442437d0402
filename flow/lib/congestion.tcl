# Routing congestion of a level, as a table of gcells

source flow/lib/common.tcl
flow_read_lef
source flow/$::block/clock.tcl
read_def $::results/5_1_grt.def
set_thread_count $::env(THREADS)

# Route globally as the routing stage does
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
foreach {layers share} $::global_route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion

# Write each gcell's usage of its tracks
# The heat map is filled only in a session with the GUI, which runs offscreen.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::results/5_1_grt.congestion.csv
puts "congestion: wrote $::results/5_1_grt.congestion.csv"
