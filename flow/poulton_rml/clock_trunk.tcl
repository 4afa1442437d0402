# poulton_rml clock trunk

set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]

# Find the partitions and the clock port
set partitions {}
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
        lappend partitions $inst
    }
}
set clock_pin [$layout findBTerm $::clock_port]
set port_box [$clock_pin getBBox]

# Derive the trunk's way from the floorplan
# The trunk climbs the middle of the west margin to the middle of the band,
# between the two partition rows, and runs east along the store channel to
# the column channel, from where every partition pin and both ends of the
# band are about as far.
set west_edge inf
set column_west 0
set column_east inf
set south_top 0
set north_bottom inf
foreach inst $partitions {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    if {[$box xMin] == $west_edge} {
        set column_west [expr {max($column_west, [$box xMax])}]
    }
}
foreach inst $partitions {
    if {[[$inst getBBox] xMin] > $west_edge} {
        set column_east [expr {min($column_east, [[$inst getBBox] xMin])}]
    }
}
set margin_x [expr {$west_edge / 2.0 / $dbu}]
set band_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set channel_x [expr {($column_west + $column_east) / 2.0 / $dbu}]
set core_y [expr {[[$layout getCoreArea] yMin] / double($dbu)}]
set waypoints [list \
    [list [expr {[$port_box xCenter] / double($dbu)}] $core_y] \
    [list $margin_x $core_y] \
    [list $margin_x $band_y] \
    [list $channel_x $band_y]]
puts [format "trunk: west margin x %.2f, band middle y %.2f, column channel x %.2f" $margin_x $band_y $channel_x]

# Share the way out evenly among repeaters
# The first buffer stands at the pin, so that the pin's own wire stays short,
# and no two buffers are farther apart than the buffer distance.
set legs {}
set total 0.0
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $length]
    set total [expr {$total + $length}]
}
set count [expr {int(ceil($total / $::clock_buffer_distance - 1e-6))}]
set stops {}
for {set step 0} {$step <= $count} {incr step} {
    set along [expr {$total * $step / $count}]
    foreach leg $legs {
        lassign $leg from to length
        if {$along <= $length + 1e-6} {
            set share [expr {$length > 0 ? $along / $length : 0.0}]
            lappend stops [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
                [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]]
            break
        }
        set along [expr {$along - $length}]
    }
}

# Build the trunk
# Each new buffer goes between the last one and the loads, so the chain
# runs from the pin to the tap in the order of the stops.
set net [$clock_pin getNet]
set trunk {}
foreach stop $stops {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::clock_root_buffer -location $stop \
        -buffer_name clock_trunk -net_name clock_trunk]
    set inst [$layout findInst [get_name $buffer]]
    set net [[$inst findITerm X] getNet]
    lappend trunk $inst
    puts [format "trunk: %s at %.1f, %.1f" [$inst getName] {*}$stop]
}
set_dont_touch [get_cells [lmap inst $trunk { $inst getName }]]

# Name the nets that the tree builder takes from here
# The builder trees only the nets that it is given. The nets behind the clock
# gates and the clock mux, and the other clock ports, get their trees first,
# so that the tree from the tap counts their delay when it is balanced.
set ::clock_tap_nets [list [$net getName]]
set ::clock_gated_nets {}
set pending [list $net]
while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(slgcp|mux2|buf|inv)_} $master]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend ::clock_gated_nets [[$output getNet] getName]
                lappend pending [$output getNet]
            }
        }
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$layout findBTerm [get_name $source]]
        if {$port ne "NULL" && $port ne $clock_pin} {
            lappend ::clock_gated_nets [[$port getNet] getName]
        }
    }
}
puts "trunk: [llength $trunk] buffers to the tap [$net getName], [llength $::clock_gated_nets] nets behind gates and other clocks"
