# poulton_rml ECO edits

# Buffer every port that meets logic
# Timing repair after the tree can take out a port buffer that placement put in.
flow_buffer_ports

# Repair slew and load on the extracted wires
# Sign-off's extraction reads a few long nets in the band up to 10% heavier
# than the flow's, so the level's margin is kept on both limits here too.
repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin

# Repair setup on the extracted wires
# Sign-off reads the slow corner's wires 12% heavier than nominal, and its
# worst paths in the band came out 0.3 to 0.4 ns behind the flow's, so setup
# is repaired here with that margin before hold is padded.
repair_timing -setup -setup_margin 0.4

# Pad hold on the extracted wires
# The store macros' data inputs come out about 20 ps tighter at the fast
# corner in sign-off's extraction than in the flow's.
repair_timing -hold -setup_margin 0 -hold_margin 0.08
