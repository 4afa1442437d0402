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
# From the south-west corner the trunk climbs the west margin for about
# 1.6 mm and then runs up to 1.9 mm east along the port gaps, so it takes
# repeaters at the partition's spacing of 640 um and no buf_2.
set ::clock_buffer_distance 640
set ::clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Skew bound
# Port registers must stay within 300 ps of the mean arrival, so the tree may
# not trade skew for slack beyond that.
set ::clock_max_skew 0.3

# Repair margins
# The store macros' data and mask inputs take up to 1.2 ns of hold at the
# slow corner.
set ::setup_margin 0.1
set ::hold_margin 0.1

# Routing
# Only a placed block gets diodes at its boundary, and the top is placed by no one.
set ::boundary_antennas 0
