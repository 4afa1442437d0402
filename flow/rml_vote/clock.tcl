# rml_vote clock tree and repair settings

# Tree
# The sinks are the flops and the four macros' clock pins. The builder
# clusters the flops behind each clock gate apart from all others, and a
# gated group spreads along a bank's pipeline channel, so a diameter of 60 um
# left the leaves half full. The free tree's sinks are mostly the clock gates,
# spread over the whole partition: at 100 um its leaves held 3.2 sinks on
# average and took 0.3 mW more than at 200 um (runs G9, G11).
set ::clock_cluster_size 8
set ::clock_cluster_diameter 200

# Root buffer
# The builder heads each tree that it builds with this cell, and every net
# behind a clock gate counts as a tree. A buf_16 there drove only a few
# leaves at the gate's rate, so a buf_4 takes its place.
set ::clock_root_buffer sg13g2_buf_4

# Trunk
# The clock pin is in the middle of the south edge and the macros stand at
# the north edge, 1.3 mm away. Repeaters every 640 um and no buf_2 above the
# leaves took the insertion delay from 2.8 to 1.5 ns, which the top's own
# trunk needs, with less skew and fewer hold cells than 160 um.
set ::clock_buffer_distance 640
set ::clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Leaf buffer
# A buf_2 drives a full leaf within the slew aim for about half the internal
# power of a buf_4. A buf_1 left 200 ps at the registers.
set ::clock_leaf_buffer sg13g2_buf_2

# Buffer beside each clock gate whose sinks' middle lies farther than
# 60 um, which drives the gated branch's root. The tree builder copies it
# into the branch's clusters, so a buf_4 keeps them near the leaves' size.
set ::clock_gate_buffer sg13g2_buf_4
set ::clock_gate_buffer_distance 60

# Skew bound, tree and routing reserve together
# Port registers must stay within 300 ps of the mean arrival, so the tree may
# not trade skew for slack beyond that.
set ::clock_max_skew 0.3

# Repair margins
# The macros' data and mask inputs take up to 1.2 ns of hold at the slow
# corner, and a smaller margin left them short after extraction.
set ::setup_margin 0.1
set ::hold_margin 0.1
set ::slew_margin 0

# Routing
# The top places this level as a block, whose abstract carries no antenna
# values, so its inputs get diodes at the boundary.
set ::boundary_antennas 1

# Global routing capacity by layer
# Crowding Metal2 slows detailed routing at this size, so global routing
# leaves most of Metal2 and half of Metal3 to pin access.
set ::global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}

# Noise repair on the routed wires
# The ECO stage judges the routed wires as the noise check does, on the
# flow's extraction of every pair, and repairs the nets over 0.27 of the
# supply, which leaves room for the change that their new routes make.
set ::noise_repair_threshold 0.27
set ::noise_block_pins {}

# The nets that the noise repair mends keep the router's layers here. The
# partition's only thick metal, TopMetal1, runs one way, so such a net's
# other runs stay on Metal5; in a trial on TopMetal1, or on Metal5 and
# TopMetal1, the worst clock branch rose from 0.312 to 0.495 or 0.434 of the
# supply (run Z2).
