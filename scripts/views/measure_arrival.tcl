# Clock arrival at the registers of one corner

source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Rise latency of a clock at a pin, early or late, in ns
proc rise_arrival {pin clock side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    if {![regexp {(\S+) \^ \(clock prop} [$path tag] -> source] || $source ne [get_name $clock]} {
        return ""
    }
    return [sta::time_sta_ui [expr {[$path arrival] - [lindex [$clock waveform] 0]}]]
}

# Record every register that the clock reaches
# Macros, blocks and clock gates are no sinks of the tree, so they are left out
# as the port budgets leave them out.
set channel [open $::env(ARRIVALS) w]
foreach clock_name $::env(CLOCKS) {
    set clock [get_clocks $clock_name]
    set count 0
    set total 0.0
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {![string match sg13g2_* [get_property $instance ref_name]]} {
            continue
        }
        set gate 0
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set early [rise_arrival $pin $clock min]
        set late [rise_arrival $pin $clock max]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set arrival [expr {($early + $late) / 2.0}]
        puts $channel [format "%s %s %.6f" $clock_name [get_full_name $pin] $arrival]
        incr count
        set total [expr {$total + $arrival}]
    }
    if {!$count} {
        puts "views: FAIL $clock_name reaches no register at $corner"
        exit 1
    }
    puts [format "views: %s %s at %s: %d registers, mean arrival %.3f ns" $level $clock_name $corner $count [expr {$total / $count}]]
}
close $channel
