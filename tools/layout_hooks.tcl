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
    if {[regexp {GRT-9010\]} $log]} {
        return -1
    }
    if {[regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+0 /\s+0 /\s+0\s*\n} $log]} {
        return 0
    }
    return -1
}
