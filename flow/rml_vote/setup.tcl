# rml_vote set-up

set ::design rml_vote
set ::sdc_file constraints/rml_vote_flow.sdc
# Scan shift, timed beside it where hold is repaired
set ::shift_sdc_file constraints/rml_vote_shift.sdc

# Speed grades
# Synthesis, placement and the clock tree take the 118 MHz period, and the
# repairs on routed wires close the 133 MHz period, so that one layout serves
# both grades. A partition placed and treed at 133 MHz took 0.3 mW more, most
# of it in the clock tree, than both grades' power goals leave (runs G1, G8).
set ::placement_period 8.474
set ::routing_period 7.518
set ::env(CORE_PERIOD) $::placement_period

# Macros and hardened blocks
set ::macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::abstracts {}

# Outline
# The core counts rows of 3.78 um and sites of 0.48 um, and its margins go
# south, north, west and east, in um.
set ::core_rows 365
set ::core_sites 2214
set ::core_margin {7.56 7.56 5.28 5.28}

# Accumulator macros
set ::bank_halo 10.0
set ::bank_channel 120.96

# Pins
set ::pin_layer Metal4
set ::pin_pitch 2.88
set ::pin_group_gap 20.16

# Power grid
set ::rail_width 0.44
set ::core_strap_width 2.2
set ::core_strap_pitch 75.6
set ::core_strap_offset 13.6
set ::macro_strap_width 2.0
set ::macro_strap_pitch 20.16
set ::macro_grid_halo 1.0

# Routing
set ::min_routing_layer Metal2
set ::max_routing_layer TopMetal1

# Placement
set ::place_density 0.62

# Scan
set ::scan_chains 8
set ::scan_enable scan_en
set ::scan_in_port scan_in
set ::scan_out_port scan_out
set ::sync_first_stages {*sync*.meta*}

# Units kept apart in the area breakdown (make area)
set ::area_units {rml_raster rml_bank rml_retire rml_vote_link}

# Reset and scan enable trees
# Their drivers take at least the size given for the span of their net's
# pins (from 0, 150 and 300 um), and nets of 100 um or more route with
# twice the spacing. Buffers of size 1 and 2 left long nets of these trees
# weakly held against switching neighbours.
set ::quiet_sizes {0 4 150 8 300 16}
set ::quiet_rule_span 100
set ::quiet_spacing *2
set ::quiet_block_pins {}
