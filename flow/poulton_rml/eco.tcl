# poulton_rml ECO edits

# Buffer every port that meets logic
# Timing repair after the tree can take out a port buffer that placement put in.
flow_buffer_ports

# Repair slew and load on the extracted wires
# Sign-off's extraction reads a few long nets in the band up to 10% heavier
# than the flow's, so the level's margin is kept on both limits here too.
repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin

# Pad hold on the extracted wires
# The store macros' data inputs come out about 20 ps tighter at the fast
# corner in sign-off's extraction than in the flow's.
repair_timing -hold -setup_margin 0 -hold_margin 0.08
