# Layout tool options beyond OpenROAD

# Bound the tree builder's skew
# Without the bound the builder spends skew on timing, and the skew limit and
# the port registers' spread break.
proc tool_clock_tree_options {max_skew} {
    return [list -max_skew $max_skew]
}
