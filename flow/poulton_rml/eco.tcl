# poulton_rml ECO edits

# Buffer every port that meets logic
# Timing repair after the tree can take out a port buffer that placement put in.
flow_buffer_ports

# Repair slew and load on the extracted wires
# Sign-off's extraction reads a few long nets in the band up to 10% heavier
# than the flow's, so the level's margin is kept on both limits here too.
repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin

# Repair setup with a margin
# The partition's views changed the top's sign-off slack by up to 0.18 ns
# between releases, so the top keeps 0.2 ns in hand on its own paths.
repair_timing -setup -setup_margin 0.2

# Pad hold on the extracted wires
# The store macros' data inputs come out about 20 ps tighter at the fast
# corner in sign-off's extraction than in the flow's.
repair_timing -hold -setup_margin 0 -hold_margin 0.08

# Setup repair on the routed wires, after these edits are routed
# Detailed routing lengthened nets of the collector's queues so that paths
# repaired to +0.32 ns on global routes came out at -0.99 ns, and these
# edits left -0.34 ns once their own buffers were routed (run V1). The ECO
# stage judges setup on its routed wires again and repairs it, keeping the
# hold margin above.
set ::eco_routed_setup_rounds 2
set ::eco_routed_setup_margin 0.1
set ::eco_routed_hold_margin 0.08

# Closing rounds on the routed wires
# After the setup rounds above, the ECO stage judges noise, setup, hold and
# the limits on the routed wires and repairs what misses, in up to four
# rounds, with the margins above.
set ::eco_closing_rounds 4
