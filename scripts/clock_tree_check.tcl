# Core clock insertion, skew and store lead across the hierarchy

set label clock_tree_check
set ::flat_timing_library 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set this_script [file normalize [info script]]

# Limits of the specification, on the core clock from its port
set max_insertion_ns 5.1
set max_skew_ns 0.7
set clock_name [setting CLOCK clk]
set mode [setting MODE func]

# Store macros and the lead of their clock over their read registers
# Release 1.4's store read meets setup at 133 MHz down to a lead of 0.05 ns, and 0.05 ns is kept as margin.
set store_macro [setting STORE_MACRO RM_IHPSG13_1P_512x64_c2_bm_bist]
set store_count [setting STORE_COUNT 4]
set min_store_lead_ns [setting MIN_STORE_LEAD 0.10]
set store_lead_corner slow
if {![string is integer -strict $store_count] || ![string is double -strict $min_store_lead_ns]} {
    fail "STORE_COUNT ($store_count) and MIN_STORE_LEAD ($min_store_lead_ns) must be numbers"
}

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

# Registers whose D pin an instance's outputs reach, directly or through buffers and inverters
proc read_registers {instance registers} {
    set found {}
    set visited {}
    set pending [get_pins -of_objects $instance -filter "direction == output"]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$load instance]
            set name [get_full_name $cell]
            if {[dict exists $registers $name]} {
                if {[get_name $load] eq "D"} {
                    lappend found $name
                }
                continue
            }
            set library_cell [$cell liberty_cell]
            if {$library_cell eq "NULL" || $library_cell eq "" || [dict exists $visited $name]} {
                continue
            }
            if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                dict set visited $name 1
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [lsort -unique $found]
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
    set sink_latency {}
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
        dict lappend sink_latency [get_full_name $instance] $latency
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

    # Lead of each store macro's clock over its read registers
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set stores [get_cells -quiet -hierarchical -filter "ref_name == $store_macro" *]
    if {[llength $stores] != $store_count} {
        fail "[llength $stores] instances of $store_macro, not $store_count"
    }
    puts [format "clock_tree_check: %s: %d store macros, clk period %.3f ns" $corner [llength $stores] [sta::time_sta_ui [$clock period]]]
    foreach store $stores {
        set store_name [get_full_name $store]
        if {![dict exists $sink_latency $store_name] || [llength [dict get $sink_latency $store_name]] != 1} {
            fail "no single clock arrival of $clock_name at $store_name"
        }
        set store_arrival [dict get $sink_latency $store_name]
        set readers [read_registers $store $registers]
        if {![llength $readers]} {
            fail "no read register found behind $store_name"
        }
        set arrivals {}
        foreach register $readers {
            if {![dict exists $sink_latency $register]} {
                fail "read register $register of $store_name gets no arrival of $clock_name"
            }
            lappend arrivals {*}[dict get $sink_latency $register]
        }
        set leads [lmap arrival $arrivals {expr {$arrival - $store_arrival}}]
        set smallest [tcl::mathfunc::min {*}$leads]
        set mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
        puts [format "clock_tree_check: %s: %s clock %.3f ns, %d read registers %.3f to %.3f ns" \
                  $corner $store_name $store_arrival [llength $readers] \
                  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        puts [format "clock_tree_check: STORE %s %s %d %.4f %.4f %.4f" \
                  $corner $store_name [llength $readers] $store_arrival $smallest $mean]
    }

    puts [format "clock_tree_check: RESULT %s %d %.4f %.4f" $corner [llength $latencies] $latest [expr {$latest - $earliest}]]
    exit 0
}

# Every corner
set corners [setting CORNERS {slow fast}]
if {$store_lead_corner ni $corners} {
    puts "clock_tree_check: FAIL cannot run: the store lead is judged at $store_lead_corner, which CORNERS ($corners) leaves out"
    exit 2
}
set results {}
set store_results {}
foreach corner $corners {
    puts "clock_tree_check: starting $mode $corner"
    lassign [run_session $this_script [list CLOCK_SESSION $corner]] status output
    if {$status || ![regexp -line {^clock_tree_check: RESULT (.*)$} $output -> line]} {
        puts "clock_tree_check: FAIL cannot run: the session at $corner gave no result"
        exit 2
    }
    lappend results $line

    # Take exactly one parsed lead line for each store macro
    set stores {}
    foreach store_line [regexp -all -inline -line {^clock_tree_check: STORE .*$} $output] {
        set number {-?\d+\.\d+}
        if {![regexp "^clock_tree_check: STORE $corner (\\S+) (\\d+) ($number) ($number) ($number)\$" $store_line -> store registers arrival smallest mean]} {
            puts "clock_tree_check: FAIL cannot run: unparsed line \"$store_line\""
            exit 2
        }
        dict set stores $store [list $registers $arrival $smallest $mean]
    }
    if {[dict size $stores] != $store_count} {
        puts "clock_tree_check: FAIL cannot run: the session at $corner gave leads of [dict size $stores] store macros, not $store_count"
        exit 2
    }
    dict set store_results $corner $stores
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

# Store macro lead by corner
# The lead is a difference of clock arrivals, so it reads the same at either
# speed grade. Only the slow corner is judged, where the read is longest.
puts [format "clock_tree_check: store lead in ns, the same at any core period, target %.2f at %s" \
          $min_store_lead_ns $store_lead_corner]
puts [format "clock_tree_check: %-5s %-40s %9s %8s %8s %8s" corner macro registers clock smallest mean]
set judged_leads {}
dict for {corner stores} $store_results {
    dict for {store figures} $stores {
        lassign $figures registers arrival smallest mean
        set verdict reported
        if {$corner eq $store_lead_corner} {
            lappend judged_leads $smallest
            set verdict [expr {$smallest < $min_store_lead_ns ? "miss" : "met"}]
            if {$verdict eq "miss"} {
                incr misses
            }
        }
        puts [format "clock_tree_check: %-5s %-40s %9d %8.3f %8.3f %8.3f  %s" \
                  $corner $store $registers $arrival $smallest $mean $verdict]
    }
}

set worst_insertion [tcl::mathfunc::max {*}[lmap line $results {lindex $line 2}]]
set worst_skew [tcl::mathfunc::max {*}[lmap line $results {lindex $line 3}]]
set smallest_lead [tcl::mathfunc::min {*}$judged_leads]
set summary [format "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d corners, store lead %.3f ns (target %.2f at %s)" \
                 $worst_insertion $max_insertion_ns $worst_skew $max_skew_ns [llength $results] \
                 $smallest_lead $min_store_lead_ns $store_lead_corner]
if {$misses} {
    puts "clock_tree_check: FAIL $summary"
    exit 1
}
puts "clock_tree_check: PASS $summary"
exit 0
