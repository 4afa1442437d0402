# poulton_rml ECO edits

# Time the slow corner's wires as sign-off reads them
# Sign-off's extraction gives the top's nets a median of 3.8 times the flow's
# resistance (2.2 to 5.8 times from the tenth to the ninetieth percentile of
# 5,229 nets, run S26) and 1.08 times its capacitance. The long nets behind
# small cells between the edge store and the collector come out 0.3 to 0.4 ns
# later in sign-off than in the flow, so the slow scenes take a copy of the
# extraction scaled by those medians for the repairs below; the fast scenes,
# where hold is padded, keep the flow's own.
if {![info exists ::env(SIGNOFF_PARASITICS)]} {
    set scaled $::results/5_eco.slow_scaled.spef
    exec python3 scripts/scale_spef.py --res 3.8 --cap 1.08 $::results/5_eco.before.spef $scaled
    foreach scene [flow_scenes] {
        if {[lindex [split $scene _] end] eq "slow"} {
            read_spef -corner $scene $scaled
        }
    }
    flow_report_corners "eco: slow scenes scaled"
}

# Buffer every port that meets logic
# Timing repair after the tree can take out a port buffer that placement put in.
flow_buffer_ports

# Repair slew and load on the extracted wires
# Sign-off's extraction reads a few long nets in the band up to 10% heavier
# than the flow's, so the level's margin is kept on both limits here too.
repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin

# Repair setup on the scaled wires
# Release 1.3's top met setup by 0.912 ns at sign-off; the margin keeps the
# scaled paths at about that slack.
repair_timing -setup -setup_margin 0.95

# Pad hold on the extracted wires
# The store macros' data inputs come out about 20 ps tighter at the fast
# corner in sign-off's extraction than in the flow's.
repair_timing -hold -setup_margin 0 -hold_margin 0.08
