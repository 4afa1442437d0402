# rml_vote floorplan

# Die, rows and tracks
initialize_floorplan -site CoreSite -rows $::core_rows -sites $::core_sites -core_space $::core_margin
source $::platform/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48

# Accumulator macros
# Two facing pairs stand at the north edge, each pair around a channel that
# holds both banks' pipelines. The lower macro of a pair is mirrored (MX) so
# that its pins, on the bottom edge of the master, face the channel. The two
# pairs meet back to back across one halo.
set banks [flow_macros]
if {[llength $banks] != 4} {
    puts "floorplan: expected 4 accumulator macros, found [llength $banks]"
    exit 1
}
set master [[lindex $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set macro_left [expr {$core_left + $site_width * round(($core_right - $core_left - $macro_width) / 2 / $site_width)}]
proc snap_to_row {y} {
    upvar core_bottom core_bottom row_height row_height
    expr {$core_bottom + $row_height * floor(($y - $core_bottom) / $row_height + 1e-6)}
}

# Place from the north edge down: the upper pair, then the lower pair
set top_y [snap_to_row [expr {$core_top - $macro_height}]]
set places [list \
    [list $top_y R0] \
    [list [snap_to_row [expr {$top_y - $::bank_channel - $macro_height}]] MX]]
set second_y [lindex $places 1 0]
set third_y [snap_to_row [expr {$second_y - $::bank_halo - $macro_height}]]
lappend places [list $third_y R0]
lappend places [list [snap_to_row [expr {$third_y - $::bank_channel - $macro_height}]] MX]

set halo [expr {round($::bank_halo * $dbu)}]
foreach inst [lreverse $banks] place $places {
    lassign $place y orientation
    set location [list [format %.3f $macro_left] [format %.3f $y]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo
    puts "floorplan: [$inst getName] at $location $orientation"
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $::bank_halo -halo_width_y $::bank_halo

# Pins on the south edge
# The broadcast link and the configuration lie west of the clock, the scan
# outputs, the candidate link and the statistics east of it, so that each
# group faces the logic that uses it and clk sits in the middle of the edge.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
set west_groups [list \
    [concat bc_credit bc_valid bc_flush [bus bc_data 32]] \
    [concat [bus part_id 2] [bus cfg_threshold 8]] \
    [concat [bus scan_in 8] scan_en test_mode rst_n]]
set east_groups [list \
    [bus scan_out 8] \
    [concat cand_credit cand_valid cand_eof [bus cand_data 28]] \
    [concat [bus stat_dropped 16] [bus stat_candidates 16]]]

set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set middle [expr {$site_width * round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / $site_width)}]
place_pin -pin_name clk -layer $::pin_layer -location [list $middle $die_bottom] -force_to_die_boundary

set x $middle
foreach group [lreverse $west_groups] {
    foreach pin [lreverse $group] {
        set x [expr {$x - $::pin_pitch}]
        place_pin -pin_name $pin -layer $::pin_layer -location [list $x $die_bottom] -force_to_die_boundary
    }
    set x [expr {$x - $::pin_group_gap}]
}
set x $middle
foreach group $east_groups {
    foreach pin $group {
        set x [expr {$x + $::pin_pitch}]
        place_pin -pin_name $pin -layer $::pin_layer -location [list $x $die_bottom] -force_to_die_boundary
    }
    set x [expr {$x + $::pin_group_gap}]
}

# Power grid
# Metal1 rails and TopMetal1 straps cover the core, and the straps are the
# partition's supply pins. Metal5 straps cross each macro's Metal4 supply pins
# and join the TopMetal1 straps above them. The macro grid stops 1 um past the
# macro, not at its halo, because its straps there would block the vias of
# the first rails beside the macro.
flow_global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $::rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::core_strap_width -pitch $::core_strap_pitch -offset $::core_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

define_pdn_grid -name bank_grid -macro -cells [join $::macro_masters |] -grid_over_boundary -halo $::macro_grid_halo
add_pdn_stripe -grid bank_grid -layer Metal5 -width $::macro_strap_width -pitch $::macro_strap_pitch -offset [expr {$::macro_strap_pitch / 2}]
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen
