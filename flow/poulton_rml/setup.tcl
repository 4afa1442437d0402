# poulton_rml set-up

set ::design poulton_rml
set ::sdc_file constraints/poulton_rml_flow.sdc
# Scan shift, timed beside it where hold is repaired
set ::shift_sdc_file constraints/poulton_rml_shift.sdc

# Speed grades
# Every stage of the top takes the 133 MHz period, so that one layout serves
# both grades. Placed at 118 MHz, its collector lanes missed setup by 0.29 ns
# after the repair on the global routes (run G12), where a layout placed at
# 133 MHz closed (run G5). The top has about 3 mW in hand against its 118 MHz
# power goal, where the partition has 0.25 mW.
set ::placement_period 7.518
set ::routing_period 7.518
set ::env(CORE_PERIOD) $::placement_period

# Hard macros
set ::partition_master rml_vote
set ::store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::abstracts [list $::partition_master]
set ::macro_masters [list $::store_master]

# Floorplan, in microns
# Vertical spaces are whole rows of 3.78 um.
set ::place_site CoreSite
set ::die_aspect 1.4
set ::column_channel 60.0
set ::edge_space 18.9
set ::port_gap 45.36
set ::store_channel 75.6
set ::band_reach 302.4
set ::macro_halo {4.8 3.78}
set ::partition_grid_halo 2.0
set ::store_grid_halo 1.0

# Power grid
set ::top_strap_width 5.0
set ::top_strap_pitch 50.4
set ::core_strap_width 2.2
set ::core_strap_pitch 25.2
set ::store_strap_width 2.0
set ::store_strap_pitch 20.16

# Pins
set ::clock_corner_span 40.0
set ::pin_layers_horizontal {Metal3 Metal5}
set ::pin_layers_vertical {Metal2 Metal4}

# Routing
set ::min_routing_layer Metal2
set ::max_routing_layer TopMetal2

# Placement
# Sign-off wants a buffer between each switching port and the logic behind it.
set ::place_density 0.62
set ::buffer_ports 1

# Scan
# Chain i runs through the top's own flops into u_vote0's scan_in[i], and on
# through the partitions to scan_out[i], as the RTL wires it.
set ::scan_chains 8
set ::scan_enable scan_en
set ::scan_in_port scan_in
set ::scan_out_port scan_out
set ::scan_chain_end u_vote0
set ::sync_first_stages {*.meta*}

# Reset and scan enable distribution
# The core reset's synchronizer stands at the trunk's root and drives a tree
# of held buffers built by location, at most 8 loads a net as Liberty allows,
# one tree for each store channel of each side of the column channel. The
# port's own trunk repeats at the clock trunk's spacing. The buffers are one
# size larger than the loads need, because the noise estimate at global
# routing flagged long reset nets driven by buf_4 and buf_8. Loads more than
# the group gap apart go to different leaves, and the channels' spines and
# the ways to far loads and to the partition pins repeat at the tap distance,
# since the nets that the estimate flagged were those that ran far along or
# over the store. A partition pin's buffer stands the pin offset into the
# store channel, clear of the block's halo. The scan enable tree is built the
# same way with the same settings, from a trunk up the column channel.
set ::core_reset_port rst_n
set ::core_reset_sync u_core_reset
set ::reset_fanout 8
set ::reset_group_gap 100
set ::reset_buffer_distance 640
set ::reset_tap_distance 320
set ::reset_pin_offset 7.56
set ::reset_leaf_buffer sg13g2_buf_8
set ::reset_branch_buffer sg13g2_buf_16
set ::reset_trunk_buffer sg13g2_buf_16

# Reset and scan enable trees
# Their drivers take at least the size given for the span of their net's
# pins (from 0, 150 and 300 um), and nets of 100 um or more route with
# twice the spacing. Buffers of size 1 and 2 left long nets of these trees
# weakly held against switching neighbours. The trees end at the
# partitions' reset and scan enable pins too.
set ::quiet_sizes {0 4 150 8 300 16}
set ::quiet_rule_span 100
set ::quiet_spacing *2
set ::quiet_block_pins {rst_n scan_en}
