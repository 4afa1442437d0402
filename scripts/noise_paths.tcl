# Worst slack of the paths through given nets, at both corners
#
# Loads a saved stage of a level with the flow's constraints and the flow's
# extraction of that stage, and prints for each net of the list the worst
# late check (setup or recovery) at the slow corner and the worst early check
# (hold or removal) at the fast corner among the paths through it.
# The layout tool runs it, as the target BLOCK_noise_paths of flow/lib/noise.mk
# does, since it reads the tool's own database.

source flow/lib/common.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
flow_load_corners $stage
set spef $::results/$stage.spef
if {![file exists $spef]} {
    puts "noise_paths: $spef is missing"
    exit 2
}
read_spef $spef

set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

proc worst {name delay corner} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner]
    if {![llength $paths]} {
        return "-"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts [format "noise_paths: %-36s %12s %12s" net "late, slow" "early, fast"]
foreach name $names {
    if {[get_nets -quiet $name] eq ""} {
        puts "noise_paths: $name is not a net of $::block"
        exit 2
    }
    puts [format "noise_paths: %-36s %12s %12s" $name [worst $name max slow] [worst $name min fast]]
}
