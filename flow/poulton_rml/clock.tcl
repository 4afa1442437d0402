# poulton_rml clock tree and repair settings

# Clock port
set ::clock_port clk

# Tree
# The band's sinks are the top's flops, the four store macros' clock pins and
# the four partition clock pins, at most 8 to a leaf as Liberty allows.
set ::clock_cluster_size 8
set ::clock_cluster_diameter 60
set ::clock_root_buffer sg13g2_buf_16

# Trunk
# The trunk runs 2.8 mm from the pin in the south-west corner, up the west
# margin and east along the middle of the band, with a root buffer at the pin
# and repeaters no more than 640 um apart. The trees below take the same
# spacing and no buf_2 above the leaves.
set ::clock_buffer_distance 640
set ::clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Leaf buffer
# As in the partition, a buf_2 drives a full leaf within the slew aim for
# about half the internal power of a buf_4.
set ::clock_leaf_buffer sg13g2_buf_2

# Buffer beside each clock gate whose sinks' middle lies farther than
# 60 um, which drives the gated branch's root
set ::clock_gate_buffer sg13g2_buf_8
set ::clock_gate_buffer_distance 60

# Partition balance
# Buffers before a partition's clock pin bring the middle of its registers to
# within 50 ps of the mean of the top's own sinks.
set ::clock_balance_buffer sg13g2_buf_2
set ::clock_balance_tolerance 0.05
set ::clock_balance_steps 6

# Store macros' clock lead
# Each store macro's read registers are clocked at least this long after the
# macro at the slow corner, as the tree estimates it before routing. The
# clock check holds the routed lead to 0.10 ns, which leaves the macro's
# read about 0.05 ns at the 133 MHz period, and routing took 0.17 ns of the
# estimated lead from the macro with the longest clock wire (run G4).
set ::store_clock_pin A_CLK
set ::store_data_pins A_DOUT*
set ::store_clock_lead 0.35

# Skew bound
# Port registers must stay within 300 ps of the mean arrival, so the tree may
# not trade skew for slack beyond that.
set ::clock_max_skew 0.3

# Repair margins
# The store macros' data and mask inputs take up to 1.2 ns of hold at the
# slow corner. Sign-off's extraction put the clocks of the collector's gated
# receive entries 0.1 ns later than the flow's estimate at the fast corner,
# so hold repair keeps 0.2 ns.
set ::setup_margin 0.1
set ::hold_margin 0.2

# Slew margin, in percent of each limit
# A long net from a weak cell in the collector's receive buffer came out 5%
# over its slew limit in sign-off's extraction and under it in the flow's.
set ::slew_margin 15

# Routing
# Only a placed block gets diodes at its boundary, and the top is placed by no one.
set ::boundary_antennas 0

# Global routing capacity by layer
# The band carries the links of all four partitions from end to end, so the
# top keeps less of Metal2 and Metal3 back for pin access than the partition.
set ::global_route_adjustments {Metal2 0.5 Metal3 0.3 Metal4-TopMetal2 0.1}

# Edges that global routing may leave with more wires than free tracks
# The gap where u_vote2's candidate ports meet the collector's queues came
# out with 15 such edges on Metal3 near (878, 1454) um in run G9. Detailed
# routing is left to find their way, and sign-off's DRC judges the result.
set ::global_route_short_limit 30

# Noise repair on the routed wires
# The ECO stage judges the routed wires as the noise check does, on the
# flow's extraction of every pair, and repairs the nets over 0.27 of the
# supply, which leaves room for the change that their new routes make. The
# partitions' pins end the trees, as in the noise check.
set ::noise_repair_threshold 0.27

# Judge the routes again after the ECO edits
# The setup repair on scaled wires adds a few hundred buffers after the first
# noise repair, and in run S30 their wires put two clock leaves at 0.356 and
# 0.377 of the supply.
set ::noise_repair_again 1

# Layers and rule of the nets that the closing rounds' noise repair mends
# The nets over the threshold at the top are long branches of the trees,
# mostly driven by the largest buffer already, whose figure came from over
# 1,000 ohms of Metal4 and Metal5 wire. On TopMetal1 and TopMetal2 the same
# nets held about 200 ohms, and the nine over 0.27 fell from up to 0.38 of
# the supply to 0.23 and below (run Z1). Their rule spaces Metal1 to Metal5
# three times, at least as wide as the tree builder's, and leaves the top
# metals at their own spacing, since the tree builder's rule doubles it
# there and doubled spacing crowded TopMetal2 (run Z5).
set ::noise_repair_layers TopMetal1-TopMetal2
set ::noise_repair_spacing {Metal1:Metal5 *3 TopMetal1:TopMetal2 *1}
set ::noise_block_pins {--macro-pin reset:rml_vote/rst_n --macro-pin scan_enable:rml_vote/scan_en --macro-pin clock:rml_vote/clk}
