# Layout tool options beyond OpenROAD

# Bound the tree builder's skew
# Without the bound the builder spends skew on timing, and the skew limit and
# the port registers' spread break.
proc tool_clock_tree_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Count the gcell edges that global routing left with more wires than tracks
# The router's closing summary says either that every edge over the adjusted
# capacity still has free tracks, or how many do not. Any other text, or no
# summary, returns -1 so that the stage stops instead of passing unread.
proc tool_global_route_short {log} {
    if {[regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks\.} $log]} {
        return 0
    }
    if {[regexp {GRT-9010\][^\n]*?(\d+) (?:have|has) more wires than free tracks} $log -> short]} {
        return $short
    }
    if {[regexp {GRT-9016\] \d+ gcell edges exceed the adjusted capacity by \d+ tracks, and (\d+) (?:have|has) more wires than free tracks} $log -> short]} {
        return $short
    }
    if {[regexp {GRT-9010\]} $log]} {
        return -1
    }
    if {[regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+0 /\s+0 /\s+0\s*\n} $log]} {
        return 0
    }
    return -1
}

# Extract the routed wires with the couplings of every pair of nets
# The router's extraction names the neighbour of each coupling on every
# layer, crossings included, where the timer's own extraction keeps only the
# sum. The SPEF goes to the project's noise check.
proc tool_extract_all_layers {rules spef} {
    extract_parasitics -ext_model_file $rules -pairs
    write_spef $spef
}

# The router's own noise estimate for nets ahead of set and reset pins
# The estimate comes with the repair of slew and load, which runs here as a
# trial that is undone, on the timer's extraction without pair couplings, as
# in the routing and ECO stages. It returns {} when nothing is flagged, or
# {count net figure} for the count and the worst net that it names. A warning
# of the estimate whose text can't be read stops the stage.
proc tool_router_noise_flags {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
    begin_trial
    tee -variable log {repair_design}
    end_trial -undo
    set flags {}
    foreach line [split $log \n] {
        if {![string match {*RSZ-9971*} $line]} {
            continue
        }
        if {![regexp {could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
                  $line -> count net figure]} {
            puts "noise: the router's estimate could not be read: $line"
            exit 1
        }
        set flags [list $count $net $figure]
    }
    return $flags
}

# Route one net on a range of layers
# The router keeps the net's runs on the range as far as it can, and the ways
# into its pins leave it. Buffers that a repair puts on the net pass the
# range on.
proc tool_net_layers {net layers} {
    set_net_routing -layers $layers $net
}

# Open a trial of edits, and end it, keeping them or taking them back
# Taken back, the design, its wires, parasitics and constraints return to
# what they were when the trial opened.
proc tool_trial_begin {} {
    begin_trial
}
proc tool_trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
