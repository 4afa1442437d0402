# Mapping options by level

# Map the partition at high effort, since it is held to its outline and the
# extra effort buys area at the same clock.
set ::synth_options {}
if {$::design eq "rml_vote"} {
    set ::synth_options {-effort high}
}
