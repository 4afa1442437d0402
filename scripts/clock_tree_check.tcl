# Core clock insertion delay and skew across the hierarchy

set label clock_tree_check
set ::flat_timing_library 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set this_script [file normalize [info script]]

# Limits of the specification, on the core clock from its port
set max_insertion_ns 5.1
set max_skew_ns 0.7
set clock_name [setting CLOCK clk]
set mode [setting MODE func]

# Latency of the clock's rising edge at a pin in ns, "" where none arrives,
# or the name of the other clock that reaches the pin in this mode
proc rise_latency {pin clock} {
    set edge_time [lindex [$clock waveform] 0]
    set latency ""
    set other ""
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
        if {$path eq "NULL" || $path eq ""} {
            continue
        }
        if {![regexp {(\S+) [\^v] \(clock prop} [$path tag] -> source]} {
            continue
        }
        if {$source ne [get_name $clock]} {
            set other $source
        } elseif {[regexp {\^ \(clock prop} [$path tag]]} {
            set value [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
            set latency [expr {$latency eq "" ? $value : max($latency, $value)}]
        }
    }
    return [expr {$latency eq "" ? $other : $latency}]
}

# One corner, in a session of its own
if {[setting CLOCK_SESSION ""] ne ""} {
    set corner $::env(CLOCK_SESSION)
    flat_load $mode $corner
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        fail "the SDC of $mode makes no clock $clock_name"
    }

    # Measure without the derates, as the tree was built
    unset_timing_derate
    sta::worst_slack_cmd max

    # Sinks are register and macro clock pins, and clock gates are not
    set latencies {}
    set gates 0
    set macros 0
    set unreached {}
    set elsewhere {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set instance [$pin instance]
        set drives_clock 0
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            incr gates
            continue
        }
        if {![string match sg13g2_* [get_property $instance ref_name]]} {
            incr macros
        }
        set latency [rise_latency $pin $clock]
        if {$latency eq ""} {
            lappend unreached [get_full_name $pin]
            continue
        }
        if {![string is double -strict $latency]} {
            dict incr elsewhere $latency
            continue
        }
        lappend latencies [list $latency [get_full_name $pin]]
    }
    if {[llength $unreached]} {
        fail "[llength $unreached] clock pins get no propagated rise of $clock_name, such as [lrange $unreached 0 2]"
    }
    if {![llength $latencies]} {
        fail "$clock_name reaches no register"
    }
    set sorted [lsort -real -index 0 $latencies]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set inside [llength [lsearch -all -glob -index 1 $latencies u_vote*]]
    puts "clock_tree_check: $corner: [llength $latencies] sinks of $clock_name, $macros of them macro pins and $inside in the partitions,\
          $gates clock gates left out"
    dict for {other count} $elsewhere {
        puts "clock_tree_check: $corner: $count register clock pins take $other in $mode and are left out"
    }
    puts [format "clock_tree_check: %s: earliest %.3f ns at %s" $corner $earliest $earliest_pin]
    puts [format "clock_tree_check: %s: latest %.3f ns at %s" $corner $latest $latest_pin]
    puts [format "clock_tree_check: RESULT %s %d %.4f %.4f" $corner [llength $latencies] $latest [expr {$latest - $earliest}]]
    exit 0
}

# Every corner
set corners [setting CORNERS {slow fast}]
set results {}
foreach corner $corners {
    puts "clock_tree_check: starting $mode $corner"
    lassign [run_session $this_script [list CLOCK_SESSION $corner]] status output
    if {$status || ![regexp -line {^clock_tree_check: RESULT (.*)$} $output -> line]} {
        puts "clock_tree_check: FAIL cannot run: the session at $corner gave no result"
        exit 2
    }
    lappend results $line
}

# Insertion delay and skew by corner
set misses 0
puts [format "clock_tree_check: %-5s %6s %13s %8s" corner sinks insertion_ns skew_ns]
foreach line $results {
    lassign $line corner sinks insertion skew
    set verdict [expr {$insertion > $max_insertion_ns || $skew > $max_skew_ns ? "miss" : "met"}]
    puts [format "clock_tree_check: %-5s %6d %13.3f %8.3f  %s" $corner $sinks $insertion $skew $verdict]
    if {$verdict eq "miss"} {
        incr misses
    }
}
set worst_insertion [tcl::mathfunc::max {*}[lmap line $results {lindex $line 2}]]
set worst_skew [tcl::mathfunc::max {*}[lmap line $results {lindex $line 3}]]
set summary [format "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d corners" \
                 $worst_insertion $max_insertion_ns $worst_skew $max_skew_ns [llength $results]]
if {$misses} {
    puts "clock_tree_check: FAIL $summary"
    exit 1
}
puts "clock_tree_check: PASS $summary"
exit 0
