# poulton_rml reset distribution

set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]

# Find the partitions, the reset port and the synchronizer's cells
set partitions {}
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
        lappend partitions $inst
    }
}
set reset_port [$layout findBTerm $::core_reset_port]
set sync_cells {}
foreach inst [$layout getInsts] {
    if {[string match "$::core_reset_sync.*" [$inst getName]]} {
        lappend sync_cells $inst
    }
}

# Walk a net through its buffers to the pins that it reaches
proc reset_walk {net} {
    set buffers {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
                continue
            }
            # Synthesis for a short period can buffer the reset with a pair of inverters
            set second [expr {[regexp {^sg13g2_inv_} $master] ? [reset_inverter_loads $inst] : {}}]
            if {[llength $second]} {
                lappend buffers $inst {*}$second
                foreach inverter $second {
                    lappend pending [[$inverter findITerm Y] getNet]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# Inverters that are the only loads of an inverter, or none
proc reset_inverter_loads {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp {^sg13g2_inv_} [[[$iterm getInst] getMaster] getName]]} {
            return {}
        }
        lappend loads [$iterm getInst]
    }
    return $loads
}

# Whether an inverter drives a register clear or another inverter
# An inverter that feeds only logic, such as a clock gate's enable, is an
# ordinary load of the reset. One in front of clears would be a reset path
# of the other polarity, which this tree does not build.
proc reset_inverts_clears {inst} {
    if {![regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin in {RESET_B SET_B} || [regexp {^sg13g2_inv_} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Take the buffers off a net and hang their loads on it directly
proc reset_strip {net} {
    lassign [reset_walk $net] buffers sinks
    foreach iterm $sinks {
        if {[reset_inverts_clears [$iterm getInst]]} {
            puts "reset: [$net getName] passes an inverter to register clears, [[$iterm getInst] getName]"
            exit 1
        }
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    set outputs {}
    foreach inst $buffers {
        set pin [expr {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]] ? "Y" : "X"}]
        lappend outputs [[$inst findITerm $pin] getNet]
        odb::dbInst_destroy $inst
    }
    foreach out [lsort -unique $outputs] {
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
    return [list [llength $buffers] $sinks]
}

# Middle of a pin, in microns
proc reset_pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# Put a buffer on a net at a point and hand it the given loads
proc reset_buffer {net loads master point name} {
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::layout $cell $name]
    set out [odb::dbNet_create $::layout ${name}_out]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    foreach load $loads {
        $load disconnect
        $load connect $out
    }
    lassign $point x y
    $inst setLocation [expr {round($x * $::dbu - [$cell getWidth] / 2.0)}] [expr {round($y * $::dbu - [$cell getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend ::reset_buffers_made $inst
    return $out
}

# Split loads by location into groups of at most the fanout limit
# Where the loads along either side leave a gap wider than the group gap, the
# cut goes there, so that no net spans two clusters. Else each cut runs across
# the longer side and leaves whole groups on one side.
proc reset_groups {items} {
    set count [llength $items]
    if {$count <= 1} {
        return [list $items]
    }
    set widest 0.0
    foreach axis {0 1} {
        set sorted [lsort -real -index $axis $items]
        for {set i 1} {$i < $count} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut [list $axis $i]
            }
        }
    }
    if {$widest > $::reset_group_gap} {
        lassign $cut axis first
        set sorted [lsort -real -index $axis $items]
        return [concat [reset_groups [lrange $sorted 0 [expr {$first - 1}]]] [reset_groups [lrange $sorted $first end]]]
    }
    if {$count <= $::reset_fanout} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set first [expr {int(ceil($count / double($::reset_fanout))) / 2 * $::reset_fanout}]
    return [concat [reset_groups [lrange $sorted 0 [expr {$first - 1}]]] [reset_groups [lrange $sorted $first end]]]
}

proc reset_centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# The store channel that a point belongs to
# The store macros stand in rows across the band, and no wire below Metal5
# crosses them. Channel 0 lies below the lowest row, channel i above row i;
# a point beside a row counts to the channel nearer its middle.
proc reset_channel {point} {
    set channel 0
    foreach row $::reset_store_rows {
        if {[lindex $point 1] > ([lindex $row 0] + [lindex $row 1]) / 2.0} {
            incr channel
        }
    }
    return $channel
}

# Reach a leaf from a point of the spine
# A leaf farther from its spine repeater than the tap distance, such as a
# group of loads outside the band, gets repeaters on the way. Returns what the
# spine repeater drives: the leaf itself or the first repeater.
proc reset_toward {net leaf point name} {
    set distance [expr {abs([lindex $leaf 0] - [lindex $point 0]) + abs([lindex $leaf 1] - [lindex $point 1])}]
    set repeats [expr {max(0, int(ceil($distance / $::reset_tap_distance - 1e-6)) - 1)}]
    for {set step $repeats} {$step >= 1} {incr step -1} {
        set share [expr {$step / double($repeats + 1)}]
        set way [list [expr {[lindex $point 0] + ([lindex $leaf 0] - [lindex $point 0]) * $share}] \
            [expr {[lindex $point 1] + ([lindex $leaf 1] - [lindex $point 1]) * $share}]]
        reset_buffer $net [list [lindex $leaf 2]] $::reset_trunk_buffer $way ${name}_$step
        set leaf [list {*}$way [[$::layout findInst ${name}_$step] findITerm A]]
    }
    return $leaf
}

# Build the tree of one store channel of a region under a net, leaves first
# Leaf buffers stand at the middle of their loads. A spine of repeaters runs
# from the column channel along the store channel at the leaves' mean height,
# one every tap distance, and each leaf hangs on the nearest of them, through
# branch buffers where a repeater would have too many. The first repeater,
# the channel's top, stands in the column channel, so that the net above
# crosses the store rows there, on free layers, and not over the macros, and
# no net of the tree runs much farther than the tap distance along the store
# channel beside the store's data. Returns the top as x, y and input pin, and
# the count of repeaters.
proc reset_channel_tree {net items name} {
    set leaves {}
    set index 0
    foreach group [reset_groups $items] {
        set point [reset_centre $group]
        set buffer ${name}_0_$index
        reset_buffer $net [lmap item $group { lindex $item 2 }] $::reset_leaf_buffer $point $buffer
        lappend leaves [list {*}$point [[$::layout findInst $buffer] findITerm A]]
        incr index
    }
    set spine_y [lindex [reset_centre $leaves] 1]
    set stops {}
    set last 0
    foreach leaf $leaves {
        set along [expr {abs([lindex $leaf 0] - $::channel_x)}]
        set stop [expr {int(round($along / $::reset_tap_distance))}]
        dict lappend stops $stop $leaf
        set last [expr {max($last, $stop)}]
        set side [expr {[lindex $leaf 0] < $::channel_x ? -1 : 1}]
    }
    # From the far end back, each repeater drives its leaves and the next
    set next {}
    for {set stop $last} {$stop >= 0} {incr stop -1} {
        set point [list [expr {$::channel_x + $side * $stop * $::reset_tap_distance}] $spine_y]
        set loads {}
        if {[dict exists $stops $stop]} {
            set index 0
            foreach leaf [dict get $stops $stop] {
                lappend loads [reset_toward $net $leaf $point ${name}_${stop}_way_$index]
                incr index
            }
        }
        set room [expr {$::reset_fanout - [llength $next]}]
        set level 1
        while {[llength $loads] > $room} {
            set branches {}
            set index 0
            foreach group [reset_groups_by_count $loads] {
                set point [reset_centre $group]
                set buffer ${name}_${stop}_${level}_$index
                reset_buffer $net [lmap item $group { lindex $item 2 }] $::reset_branch_buffer $point $buffer
                lappend branches [list {*}$point [[$::layout findInst $buffer] findITerm A]]
                incr index
            }
            set loads $branches
            incr level
        }
        lappend loads {*}$next
        set buffer [expr {$stop == 0 ? $name : "${name}_spine_$stop"}]
        reset_buffer $net [lmap item $loads { lindex $item 2 }] $::reset_trunk_buffer $point $buffer
        set next [list [list {*}$point [[$::layout findInst $buffer] findITerm A]]]
    }
    return [list [lindex $next 0] [expr {$last + 1}]]
}

# Group buffers by count alone
# The buffers of one channel lie along it, and a gap between them is no
# reason for another level.
proc reset_groups_by_count {items} {
    set keep $::reset_group_gap
    set ::reset_group_gap inf
    set groups [reset_groups $items]
    set ::reset_group_gap $keep
    return $groups
}

# Build a region's trees under a net, one for each store channel
# Nets that reached over a row of store macros, around or over the rows
# beside the store's data, were the ones that the noise estimate flagged.
# Returns the channels' tops.
proc reset_region_tree {net items region} {
    set channels {}
    foreach item $items {
        dict lappend channels [reset_channel $item] $item
    }
    set tops {}
    foreach channel [lsort -integer [dict keys $channels]] {
        set loads [dict get $channels $channel]
        lassign [reset_channel_tree $net $loads ${region}_c$channel] top levels
        puts [format "%s: %s, channel %d, %d loads, %d repeaters, top at %.1f, %.1f" \
            [lindex [split $region _] 0] $region $channel [llength $loads] $levels {*}[lrange $top 0 1]]
        lappend tops $top
    }
    return $tops
}

# Reach a point from a trunk stop through a buffer that drives the loads
# The way runs from the stop through the given points to the last of them,
# with repeaters no farther apart than the tap distance, so that no net of
# the tree runs far along the store channel beside the store's data or along
# the margin. Returns the count of repeaters and the net of the last buffer.
proc reset_reach {tap stop way loads name} {
    set legs {}
    set total 0.0
    set from [lrange $stop 0 1]
    foreach to $way {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $length]
        set total [expr {$total + $length}]
        set from $to
    }
    set repeats [expr {max(0, int(ceil($total / $::reset_tap_distance - 1e-6)) - 1)}]
    for {set step 1} {$step <= $repeats} {incr step} {
        set along [expr {$total * $step / ($repeats + 1)}]
        foreach leg $legs {
            lassign $leg from to length
            if {$along <= $length + 1e-6} {
                set share [expr {$length > 0 ? $along / $length : 0.0}]
                set point [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
                    [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]]
                break
            }
            set along [expr {$along - $length}]
        }
        set tap [reset_buffer $tap {} $::reset_trunk_buffer $point ${name}_$step]
    }
    return [list $repeats [reset_buffer $tap $loads $::reset_branch_buffer [lindex $way end] $name]]
}

# The trunk stop in the column channel nearest a point
proc reset_column_stop {trunk point} {
    set best ""
    set nearest inf
    foreach stop $trunk {
        set distance [expr {abs([lindex $stop 1] - [lindex $point 1])}]
        if {abs([lindex $stop 0] - $::channel_x) < 1.0 && $distance < $nearest} {
            set nearest $distance
            set best $stop
        }
    }
    return $best
}

# Reach the partition pins from the trunk
# Each pin gets a buffer just off it, in the store channel beside its
# partition, and the way to it runs along that channel from the column
# channel, where no store macro stands. The pins level with each other share
# a buffer in the column channel, which the trunk stop nearest it drives.
proc reset_partition_pins {trunk pins name} {
    set rows {}
    foreach iterm $pins {
        set point [reset_pin_point $iterm]
        set offset [expr {[lindex $point 1] > $::band_y ? -$::reset_pin_offset : $::reset_pin_offset}]
        set y [expr {[lindex $point 1] + $offset}]
        dict lappend rows $y [list [lindex $point 0] $y $iterm]
    }
    dict for {y items} $rows {
        set side [expr {$y > $::band_y ? "north" : "south"}]
        set corner [list $::channel_x $y]
        set stop [reset_column_stop $trunk $corner]
        lassign [reset_reach [lindex $stop 2] $stop [list $corner] {} ${name}_$side] repeats net
        puts [format "%s: %s_%s in the column channel at %.1f, %d repeaters from the trunk" \
            [lindex [split $name _] 0] $name $side $y $repeats]
        foreach item $items {
            set pin [lindex $item 2]
            set buffer ${name}_[[$pin getInst] getName]
            lassign [reset_reach $net [list {*}$corner $net] [list [lrange $item 0 1]] [list $pin] $buffer] repeats
            puts "[lindex [split $name _] 0]: [[$pin getInst] getName] pin through $buffer, $repeats repeaters"
        }
    }
}

# Share a way from a pin evenly among repeaters
# No two buffers stand farther apart than the buffer distance. Returns the
# stops as x, y and the net that each buffer drives.
proc reset_trunk {net waypoints name} {
    set legs {}
    set total 0.0
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $length]
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $::reset_buffer_distance - 1e-6)))}]
    set trunk {}
    for {set step 0} {$step <= $count} {incr step} {
        set along [expr {$total * $step / $count}]
        foreach leg $legs {
            lassign $leg from to length
            if {$along <= $length + 1e-6} {
                set share [expr {$length > 0 ? $along / $length : 0.0}]
                set stop [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
                    [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]]
                break
            }
            set along [expr {$along - $length}]
        }
        set net [reset_buffer $net {} $::reset_trunk_buffer $stop ${name}_$step]
        lappend trunk [list {*}$stop $net]
    }
    return $trunk
}

set ::reset_buffers_made {}

# Derive the trunk's way from the floorplan, as the clock trunk does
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
}
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMin] == $west_edge} {
        set column_west [expr {max($column_west, [$box xMax])}]
    } else {
        set column_east [expr {min($column_east, [$box xMin])}]
    }
}
set margin_x [expr {$west_edge / 2.0 / $dbu}]
set band_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set ::channel_x [expr {($column_west + $column_east) / 2.0 / $dbu}]
set core_y [expr {[[$layout getCoreArea] yMin] / double($dbu)}]

# Rows of store macros, bottom to top, in microns
set ::reset_store_rows {}
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq $::store_master} {
        set box [$inst getBBox]
        set row [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        if {$row ni $::reset_store_rows} {
            lappend ::reset_store_rows $row
        }
    }
}
set ::reset_store_rows [lsort -real -index 0 $::reset_store_rows]

# Move the synchronizer to the trunk's root
# The root is the middle of the band where the column channel crosses the
# store channel, from where the tree reaches both ends of the band alike.
# Legalization puts the cells on the nearest free sites.
set x [expr {$channel_x * $dbu}]
foreach inst [lsort -command flow_compare_names $sync_cells] {
    $inst setLocation [expr {round($x)}] [expr {round($band_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts [format "reset: %d cells of %s moved to %.1f, %.1f" [llength $sync_cells] $::core_reset_sync $channel_x $band_y]

# Find the synchronizer's output: the cell whose net reaches the most pins
set sync_net ""
set most 0
foreach inst $sync_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set reached [llength [lindex [reset_walk [$iterm getNet]] 1]]
            if {$reached > $most} {
                set most $reached
                set sync_net [$iterm getNet]
                set sync_output $iterm
            }
        }
    }
}
if {$sync_net eq "" || $reset_port eq "NULL"} {
    puts "reset: no $::core_reset_port port or no output of $::core_reset_sync"
    exit 1
}

# Take the earlier buffers off both nets
set port_net [$reset_port getNet]
lassign [reset_strip $port_net] removed port_sinks
puts "reset: [$port_net getName] had $removed buffers, [llength $port_sinks] loads"
lassign [reset_strip $sync_net] removed core_sinks
puts "reset: [$sync_net getName] had $removed buffers, [llength $core_sinks] loads"

# Build the core reset's tree, one region on each side of the column channel
# and one tree for each store channel of a region. The root buffer stands
# beside the synchronizer, whose mux cannot drive the wires to both ends of
# the band, and drives the channels' tops along the column channel.
set regions {west {} east {}}
foreach iterm $core_sinks {
    set point [reset_pin_point $iterm]
    dict lappend regions [expr {[lindex $point 0] < $channel_x ? "west" : "east"}] [list {*}$point $iterm]
}
set tops {}
dict for {region items} $regions {
    if {[llength $items]} {
        puts "reset: $region region, [llength $items] loads"
        lappend tops {*}[reset_region_tree $sync_net $items reset_$region]
    }
}
if {[llength $tops] > $::reset_fanout} {
    puts "reset: [llength $tops] channel trees, more than the root can drive"
    exit 1
}
reset_buffer $sync_net [lmap item $tops { lindex $item 2 }] $::reset_trunk_buffer \
    [reset_pin_point $sync_output] reset_root

# Run the port's trunk
# The reset trunk follows the clock trunk from the pin in the south-west
# corner, up the west margin to the middle of the band and east to the
# synchronizer.
set port_box [$reset_port getBBox]
set waypoints [list \
    [list [expr {[$port_box xCenter] / double($dbu)}] $core_y] \
    [list $margin_x $core_y] \
    [list $margin_x $band_y] \
    [list $channel_x $band_y]]
set trunk [reset_trunk $port_net $waypoints reset_trunk]

# Tap the trunk in the column channel for each partition pin
set pins {}
set others {}
foreach iterm $port_sinks {
    if {[[$iterm getInst] getMaster] eq [[lindex $partitions 0] getMaster]} {
        lappend pins $iterm
    } else {
        lappend others $iterm
    }
}
reset_partition_pins $trunk $pins reset_partitions

# Hang the other loads on the nearest trunk buffer
# The port's other loads are the synchronizers of the core reset and of the
# APB bridge, which placement may put anywhere along the trunk. Loads within
# the tap distance of their trunk buffer hang on its net, and the others get
# a buffer of their own, with repeaters where they lie far from it.
set near {}
set far {}
foreach iterm $others {
    set point [reset_pin_point $iterm]
    set nearest inf
    foreach stop $trunk {
        set distance [expr {abs([lindex $stop 0] - [lindex $point 0]) + abs([lindex $stop 1] - [lindex $point 1])}]
        if {$distance < $nearest} {
            set nearest $distance
            set closest $stop
        }
    }
    if {$nearest <= $::reset_tap_distance} {
        dict lappend near [lindex $closest 2] $iterm
    } else {
        dict lappend far $closest [list {*}$point $iterm]
    }
}
dict for {tap loads} $near {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap
    }
}
set index 0
dict for {stop items} $far {
    foreach group [reset_groups $items] {
        set point [reset_centre $group]
        lassign [reset_reach [lindex $stop 2] $stop [list $point] [lmap item $group { lindex $item 2 }] reset_others_$index] repeats
        puts [format "reset: buffer for %d other loads at %.1f, %.1f, %d repeaters from the trunk" \
            [llength $group] {*}$point $repeats]
        incr index
    }
}
puts "reset: trunk of [llength $trunk] buffers from $::core_reset_port, [llength $others] other loads along it"

# Hold the buffers and their nets
# A held cell cannot be rewired, so this comes once the trees stand.
foreach net [list $port_net $sync_net] {
    $net setDoNotTouch 1
}
foreach inst $::reset_buffers_made {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
puts "reset: [llength $::reset_buffers_made] held buffers"
