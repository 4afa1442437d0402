# Final stage

source flow/lib/common.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_route"}]
flow_load_corners $stage
check_placement -verbose

# Save the database and DEF before extraction, which drops the router's patches
flow_save 6_final

# Extract the wires
flow_extract 6_final

# Report each scene
foreach corner [flow_scenes] {
    set report $::results/6_final.$corner.rpt
    with_output_to_variable text {
        puts "corner $corner"
        report_clock_latency -corner $corner
        report_clock_skew -corner $corner
        report_clock_skew -hold -corner $corner
        report_checks -corner $corner -path_delay max -group_path_count 5 -format end
        report_checks -corner $corner -path_delay max -fields {slew capacitance fanout}
        report_checks -corner $corner -path_delay min -group_path_count 5 -format end
        report_checks -corner $corner -path_delay min -fields {slew capacitance fanout}
        report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators
    }
    set channel [open $report w]
    puts $channel $text
    close $channel
    puts [format "final %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
flow_report_cells

# Write the worst endpoints of setup at slow and hold at fast
# scripts/correlation/slack_compare.py holds them against sign-off's.
set channel [open $::results/6_final.endpoints.tsv w]
foreach {scene delay check} {slow max setup fast min hold} {
    foreach path [find_timing_paths -corner $scene -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        puts $channel [join [list $scene $check [format %.4f [get_property $path slack]] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
    }
}
close $channel

# Extract the couplings of every pair of nets for the noise check
tool_extract_all_layers $::platform/rcx_patterns.rules $::results/6_final.pairs.spef
puts "final: wrote $::results/6_final.pairs.spef"

# Note the router's own noise estimate for the nets ahead of set and reset pins
# The noise check fails a level whose estimate flags a net.
set flags [tool_router_noise_flags $::platform/rcx_patterns.rules]
set channel [open $::results/6_final.router_noise w]
puts $channel [expr {[llength $flags] ? $flags : "none"}]
close $channel
if {[llength $flags]} {
    lassign $flags count net figure
    puts "final: the router's noise estimate flags $count nets, $net at $figure of the supply"
} else {
    puts "final: the router's noise estimate flags no net"
}
