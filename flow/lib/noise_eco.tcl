# Noise ECO on a level's routed and finished database
#
# Starts from 6_final.odb and finds the nets of the reset, scan enable and
# clock trees whose coupling noise is over the threshold, by the project's
# noise script on the router's extraction of every pair of nets. Metal comes
# first: the nets over the threshold are routed again with twice the spacing,
# then those still over also on the level's upper layers, and a last round
# takes the nets that the reroutes have pushed over. A net that metal does not
# clear gets the smallest driver of its kind that brings it to the aim, in
# the room of the fill beside it; no other cell is added, removed or moved.
# The result is saved as 7_final, with the flow's reports at both corners.

source flow/lib/common.tcl
source flow/$::block/clock.tcl
source flow/$::block/noise.tcl
set ::clock_tree_built 1
flow_load_corners 6_final
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set layout [ord::get_db_block]
set ::noise_rules $::platform/rcx_patterns.rules
set ::noise_dir $::results/noise
file mkdir $::noise_dir
set ::noise_python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

# Liberty of a corner for the noise script: cells, macros and blocks
proc noise_libs {corner} {
    set libs [list $::platform/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib]
    foreach master $::macro_masters {
        lappend libs $::platform/lib/${master}_[dict get $::macro_corner_names $corner].lib
    }
    foreach name $::abstracts {
        lappend libs build/$name/${name}_$corner.lib
    }
    return [join $libs ,]
}

# Noise figures of the present wires, as the project's script gives them
# Returns a dict of the nets over the threshold, or over the level given:
# net -> {figure inst cell larger sizes}, sizes as SIZE:FIGURE,... or -.
# The router's nominal extraction is scaled to each corner's capacitance as
# sign-off scales its own (1.12 slow, 0.88 fast).
proc noise_figures {tag {level ""}} {
    if {$level eq ""} {
        set level $::noise_threshold
    }
    set spef $::noise_dir/$tag.spef
    set def $::noise_dir/$tag.def
    tool_extract_all_layers $::noise_rules $spef
    write_def $def
    set command [list $::noise_python scripts/net_noise.py --level $::block --def $def \
        --corner $spef [noise_libs slow] 1.12 --corner $spef [noise_libs fast] 0.88 \
        --threshold $::noise_threshold --victim-level $level --aim $::noise_aim --show 10 \
        --victims $::noise_dir/$tag.victims --csv $::noise_dir/$tag.csv]
    foreach pin $::noise_macro_pins {
        lappend command --macro-pin $pin
    }
    set status 0
    if {[catch {exec {*}$command 2>@1} output options]} {
        set code [lindex [dict get $options -errorcode] 0]
        if {$code ne "CHILDSTATUS"} {
            puts "noise: the noise script did not run: $output"
            exit 1
        }
        set status [lindex [dict get $options -errorcode] 2]
    }
    puts $output
    if {$status ni {0 1}} {
        puts "noise: the noise script could not judge $tag (exit $status)"
        exit 1
    }
    set over {}
    set channel [open $::noise_dir/$tag.victims]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        lassign $line net figure inst cell larger sizes
        dict set over $net [list $figure $inst $cell $larger $sizes]
    }
    close $channel
    puts [format "noise: %s: %d nets over %.2f" $tag [dict size $over] $level]
    return $over
}

# Route the given nets again, with their wires taken off
# Where the new wires break an antenna rule that the router's metal bridges do
# not cure, the nets concerned leave the upper layers and route once more.
# Returns the nets that so went back to all layers.
proc noise_route_nets {names} {
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::noise_dir/drc.rpt -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1 {*}[tool_metal_only_route_options]
    return [check_antennas -report_file $::noise_dir/antenna.rpt]
}

proc noise_reroute {names} {
    set lowered {}
    if {[noise_route_nets $names] > 0} {
        set channel [open $::noise_dir/antenna.rpt]
        set broken [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
        close $channel
        foreach {- name} $broken {
            set name [string map {\\ {}} $name]
            tool_net_layers $name $::min_routing_layer $::max_routing_layer
            lappend lowered $name
        }
        puts "noise: antenna violations on [join $lowered {, }]; these go back to all layers"
        set antennas [noise_route_nets $lowered]
        if {$antennas > 0} {
            puts "noise: $antennas antenna violations after the reroute"
            exit 1
        }
    }
    return $lowered
}

# Print a table of nets with their figures before and after
proc noise_table {title names before after} {
    puts "noise: $title"
    foreach name $names {
        set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "under"}]
        set now [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 0] : "under"}]
        puts [format "noise:   %-40s %8s -> %s" $name $was $now]
    }
}

set before [noise_figures 6_final]
set router_before [tool_router_noise_flags $::noise_rules]
puts "noise: router's estimate before: [expr {[llength $router_before] ? $router_before : {nothing flagged}}]"
dict for {name row} $before {
    puts "noise: over at the start: $name [lindex $row 0]"
}

# Metal: twice the spacing, then the upper layers, then both for the rest
# A net that the router's own estimate flags joins the first round too.
create_ndr -name noise_space -spacing $::noise_spacing
set spaced {}
set raised {}
set lowered {}
set figures $before
set names [dict keys $before]
if {[llength $router_before]} {
    lappend names [lindex $router_before 1]
}
for {set round 1} {$round <= 4} {incr round} {
    set changed {}
    foreach name $names {
        if {$name ni $spaced} {
            assign_ndr -ndr noise_space -net $name
            lappend spaced $name
            lappend changed $name
        } elseif {$name ni $raised && [llength $::noise_upper_layers]} {
            tool_net_layers $name {*}$::noise_upper_layers
            lappend raised $name
            dict set raised_from $name [lindex [dict get $figures $name] 0]
            lappend changed $name
        }
    }
    # A net that the upper layers made worse goes back to all layers
    foreach name $raised {
        if {$name ni $lowered && [dict exists $figures $name]
                && [lindex [dict get $figures $name] 0] > [dict get $raised_from $name]} {
            tool_net_layers $name $::min_routing_layer $::max_routing_layer
            lappend lowered $name
            lappend changed $name
        }
    }
    if {![llength $changed]} {
        break
    }
    puts "noise: metal round $round reroutes [llength $changed] nets"
    foreach name [noise_reroute $changed] {
        if {$name ni $lowered} {
            lappend lowered $name
        }
    }
    set after [noise_figures metal_$round]
    noise_table "metal round $round" $changed $figures $after
    set figures $after
    set names [dict keys $after]
}
set router_metal [tool_router_noise_flags $::noise_rules]
puts "noise: router's estimate after metal: [expr {[llength $router_metal] ? $router_metal : {nothing flagged}}]"
puts "noise: [llength $spaced] nets with twice the spacing, [llength $raised] of them on [join $::noise_upper_layers -], [llength $lowered] of these back on all layers"
flow_save 7_1_metal

# Make room for a larger cell from the fill beside it, in its row
# Fill cells that the larger cell covers are taken out and the rest of their
# room is filled again with cells named noise_fill_*. The cell stays where it
# is if the fill on its right is wide enough, else it moves left into fill.
# A cell with no fill beside it moves to the nearest run of fill that holds it.
set ::fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::noise_fills 0
proc noise_fill_run {inst side} {
    set box [$inst getBBox]
    set y [$box yMin]
    set edge [expr {$side eq "right" ? [$box xMax] : [$box xMin]}]
    set run {}
    set found 1
    while {$found} {
        set found 0
        foreach other [[ord::get_db_block] getInsts] {
            if {[[$other getMaster] getType] ne "CORE_SPACER"} {
                continue
            }
            set b [$other getBBox]
            if {[$b yMin] != $y} {
                continue
            }
            if {($side eq "right" && [$b xMin] == $edge) || ($side eq "left" && [$b xMax] == $edge)} {
                lappend run $other
                set edge [expr {$side eq "right" ? [$b xMax] : [$b xMin]}]
                set found 1
                break
            }
        }
    }
    return $run
}

proc noise_fill_gap {x0 x1 y orient} {
    set block [ord::get_db_block]
    foreach name $::fill_masters {
        set master [[ord::get_db] findMaster $name]
        set width [$master getWidth]
        while {$x1 - $x0 >= $width} {
            set fill [odb::dbInst_create $block $master noise_fill_$::noise_fills]
            incr ::noise_fills
            $fill setOrient $orient
            $fill setLocation $x0 $y
            $fill setPlacementStatus PLACED
            set x0 [expr {$x0 + $width}]
        }
    }
    if {$x0 != $x1} {
        puts "noise: a gap of [expr {$x1 - $x0}] units at $y could not be filled"
        exit 1
    }
}

proc noise_resize {inst master_name removed} {
    upvar $removed gone
    set master [[ord::get_db] findMaster $master_name]
    set grow [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    # Fill on the right first, then on the left for the rest
    set right [noise_fill_run $inst right]
    set left [noise_fill_run $inst left]
    set room 0
    set used_right {}
    foreach fill $right {
        if {$room >= $grow} {
            break
        }
        set room [expr {$room + [[$fill getMaster] getWidth]}]
        lappend used_right $fill
    }
    set shift 0
    set used_left {}
    foreach fill $left {
        if {$room + $shift >= $grow} {
            break
        }
        set shift [expr {$shift + [[$fill getMaster] getWidth]}]
        lappend used_left $fill
    }
    if {$room + $shift < $grow} {
        return ""
    }
    # The left run gives only what the right one lacks; its rest is filled again
    set shift_needed [expr {max(0, $grow - $room)}]
    set fill_orient $orient
    foreach fill [concat $used_right $used_left] {
        set fill_orient [$fill getOrient]
        lappend gone [$fill getName]
        odb::dbInst_destroy $fill
    }
    set x_left [expr {$x - $shift}]
    set x_new [expr {$x - $shift_needed}]
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setLocation $x_new $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    noise_fill_gap $x_left [$box xMin] [$box yMin] $fill_orient
    noise_fill_gap [$box xMax] [expr {$x + [$master getWidth] - $grow + $room}] [$box yMin] $fill_orient
    return [expr {$shift_needed > 0 ? "left" : "right"}]
}

# Move a cell that has no fill beside it to the nearest run of fill that
# holds its larger size, and fill the room that it leaves
proc noise_relocate {inst master_name removed} {
    upvar $removed gone
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [$box yMin]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    # Runs of abutting fill in each row
    set rows {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] eq "CORE_SPACER"} {
            set b [$other getBBox]
            dict lappend rows [$b yMin] [list [$b xMin] [$b xMax] $other]
        }
    }
    set best ""
    set best_distance inf
    dict for {y cells} $rows {
        set run {}
        set start ""
        set end ""
        foreach cell [concat [lsort -integer -index 0 $cells] [list {inf inf {}}]] {
            lassign $cell x0 x1 fill
            if {$end ne "" && $x0 == $end} {
                lappend run $fill
                set end $x1
                continue
            }
            if {$end ne "" && $end - $start >= $width} {
                # Place the cell in the run as near its old place as the run allows
                set x [expr {min(max($cx - $width / 2, $start), $end - $width)}]
                set x [expr {$start + (($x - $start) / $site) * $site}]
                set distance [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $y $start $end $x $run]
                }
            }
            set run [list $fill]
            set start $x0
            set end $x1
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best y start end x run
    set orient [[lindex $run 0] getOrient]
    foreach fill $run {
        lappend gone [$fill getName]
        odb::dbInst_destroy $fill
    }
    # Fill the room that the cell leaves, in its old row
    set old_orient [$inst getOrient]
    lassign [list [$box xMin] [$box xMax] [$box yMin]] ox0 ox1 oy
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    noise_fill_gap $ox0 $ox1 $oy $old_orient
    noise_fill_gap $start $x $y $orient
    noise_fill_gap [expr {$x + $width}] $end $y $orient
    return [format "a move of %.1f um" [expr {$best_distance / 1000.0}]]
}

# Larger drivers for the nets that metal did not clear
# Each round takes the nets over the threshold less the guard, since every
# reroute moves the wires of neighbours a little: one that the rounds before
# have pushed up and that has no wider spacing yet gets it, the others a
# larger driver. The nets of the changed cells are routed again.
set cell_level [expr {$::noise_threshold - $::noise_guard}]
set figures [noise_figures metal_guard $cell_level]
set resized {}
set moved {}
set removed_fill {}
for {set round 1} {$round <= 6 && [dict size $figures]} {incr round} {
    set touched {}
    dict for {name row} $figures {
        lassign $row figure inst_name cell larger sizes
        if {$name ni $spaced} {
            assign_ndr -ndr noise_space -net $name
            lappend spaced $name
            lappend touched $name
            puts "noise: $name ($figure) gets twice the spacing"
            continue
        }
        # Sizes that reach the aim first, then those that reach the threshold
        set choices {}
        if {$sizes ne "-"} {
            set family [regsub {_\d+$} $cell {}]
            foreach limit [list $::noise_aim $::noise_threshold] {
                foreach item [split $sizes ,] {
                    lassign [split $item :] size value
                    if {$value <= $limit && "${family}_$size" ni $choices} {
                        lappend choices ${family}_$size
                    }
                }
            }
        }
        if {![llength $choices]} {
            puts "noise: $name ($figure) has no larger driver of its kind that reaches $::noise_threshold"
            continue
        }
        set inst [$layout findInst $inst_name]
        set how ""
        foreach choice $choices {
            set side [noise_resize $inst $choice removed_fill]
            if {$side ne ""} {
                set how "in the fill on its $side"
                break
            }
        }
        if {$how eq ""} {
            foreach choice $choices {
                set how [noise_relocate $inst $choice removed_fill]
                if {$how ne ""} {
                    set side moved
                    break
                }
            }
        }
        if {$how eq ""} {
            puts "noise: no room for a larger $inst_name"
            continue
        }
        puts "noise: $inst_name $cell -> $choice ($name, $figure), $how"
        if {$inst_name ni $resized} {
            lappend resized $inst_name
        }
        if {$side ne "right" && $inst_name ni $moved} {
            lappend moved $inst_name
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
                lappend touched [$net getName]
            }
        }
    }
    if {![llength $touched]} {
        break
    }
    flow_global_connect
    check_placement -verbose
    noise_reroute $touched
    set after [noise_figures cells_$round $cell_level]
    noise_table "cell round $round" [lsort -unique [concat [dict keys $figures] [dict keys $after]]] $figures $after
    set figures $after
}
puts "noise: [llength $resized] cells resized ([join $resized {, }]), [llength $moved] of them moved ([join $moved {, }])"
puts "noise: fill taken out: [join $removed_fill {, }]"
puts "noise: fill put in: $::noise_fills cells noise_fill_*"
set router_after [tool_router_noise_flags $::noise_rules]
puts "noise: router's estimate at the end: [expr {[llength $router_after] ? $router_after : {nothing flagged}}]"

check_placement -verbose
flow_save 7_final

# The nets that the ECO treated, for the report of the paths through them
set channel [open $::noise_dir/treated.txt w]
puts $channel [join [lsort $spaced] \n]
close $channel

# The figures of the saved database, whose extraction the sign-off's noise check reads too
set final [noise_figures 7_final]
puts "noise: [dict size $final] nets over $::noise_threshold at the end"

# Extract the wires and report each corner, as the final stage does
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::results/7_final.spef
read_spef $::results/7_final.spef
flow_report_corners "final"
flow_report_cells
