# Noise repair on the routed database

# The noise check's limit, in parts of the supply
set ::noise_limit 0.30

# Nets that the closing rounds' repair mended, and those that it gave layers
# of their own
set ::noise_repaired {}
set ::noise_layered {}

# Judge the routed wires with the noise check's script
# Returns the nets over ::noise_repair_threshold, worst first, as a list of
# {net figure driver-cell}. The script's own exit status 1 only means that
# nets are over; any other failure stops the stage.
proc noise_repair_find {{def ""}} {
    if {$def eq ""} {
        set def $::results/5_route.def
    }
    set spef $::results/5_eco.pairs.spef
    tool_extract_all_layers $::platform/rcx_patterns.rules $spef
    set csv $::results/5_eco.noise.csv
    set command [list python3 scripts/net_noise.py --level $::block --def $def \
        --threshold $::noise_repair_threshold \
        --corner $spef [join [flow_liberty_files slow] ,] 1.12 \
        --corner $spef [join [flow_liberty_files fast] ,] 0.88 \
        {*}$::noise_block_pins --csv $csv]
    if {[catch {exec {*}$command 2>@1} output options]} {
        set status [lindex [dict get $options -errorcode] end]
        if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $status != 1} {
            puts $output
            puts "noise: the noise script could not judge the routed wires"
            exit 1
        }
    }
    puts [join [lrange [split $output \n] 0 8] \n]
    set channel [open $csv]
    gets $channel header
    if {[lrange [split $header ,] 0 2] ne {net class figure}} {
        puts "noise: $csv has an unknown header: $header"
        exit 1
    }
    set found {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        lassign $fields net class figure
        if {![string is double -strict $figure]} {
            puts "noise: cannot read $csv: $line"
            exit 1
        }
        if {$figure <= $::noise_repair_threshold} {
            continue
        }
        # the worst neighbour, where it alone gives half of the figure
        set neighbour ""
        if {[regexp {^"?(\S+) ([0-9.]+) fF ([0-9.]+)} [lindex $fields end] -> name coupling share]
            && $share >= $figure / 2.0} {
            set neighbour $name
        }
        lappend found [list $net $figure $neighbour]
    }
    close $channel
    return $found
}

# Give each net over the threshold a larger driver and the double spacing
# This is the repair before and after the level's edits. A buffer or
# inverter takes the next size up where the kit has one. Every such net
# routes with the quiet rule, which on a clock net takes the place of the
# tree builder's rule, wider on Metal1 to Metal5, and its wires are taken
# off so that the ECO's incremental route lays them again. A neighbour that
# alone gives half of the net's figure is spaced and routed again too, since
# the two can run side by side on neighbouring layers, where spacing does
# not part them.
proc noise_repair {nets} {
    set layout [ord::get_db_block]
    set db [ord::get_db]
    if {[$layout findNonDefaultRule quiet_space] eq "NULL"} {
        create_ndr -name quiet_space -spacing $::quiet_spacing
    }
    set resized 0
    foreach entry $nets {
        lassign $entry name figure neighbour
        set net [$layout findNet $name]
        if {$net eq "NULL"} {
            puts "noise: net $name of the noise script is not in the database"
            exit 1
        }
        set change "driver kept"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size]} {
                set larger ${family}_[expr {$size * 2}]
                if {[$db findMaster $larger] ne "NULL"} {
                    set touch [$inst isDoNotTouch]
                    $inst setDoNotTouch 0
                    replace_cell [$inst getName] $larger
                    $inst setDoNotTouch $touch
                    incr resized
                    set change "[$inst getName] to $larger"
                }
            }
        }
        assign_ndr -ndr quiet_space -net $name
        lappend ::eco_rewire $name
        if {$neighbour ne "" && [$layout findNet $neighbour] ne "NULL"} {
            assign_ndr -ndr quiet_space -net $neighbour
            lappend ::eco_rewire $neighbour
            append change ", neighbour $neighbour spaced too"
        }
        puts [format "noise: %s at %.3f, %s" $name $figure $change]
    }
    puts "noise: [llength $nets] nets over $::noise_repair_threshold, $resized drivers resized"
    return [llength $nets]
}

# Repair each net over the threshold in a closing round, and hold its driver
# A buffer or inverter takes the next size up where the kit has one, and the
# driver is then held, so that later repairs do not shrink it. Where the
# level names layers for these nets, their long runs go there, with a rule
# that spaces Metal1 to Metal5 at least as wide as the tree builder's: the
# long nets over the threshold at the top were driven by the largest buffer
# and held over 1,000 ohms of Metal4 and Metal5 wire, which the thick top
# metals cut to about 200 (run Z1). Elsewhere a net keeps the rule that it
# has, since the tree builder's rule spaces Metal1 to Metal5 wider than the
# quiet rule, and a net without one takes the quiet rule. The net's wires
# are taken off so that the ECO's incremental route lays them again. A
# neighbour that alone gives half of the net's figure is spaced and routed
# again too, since the two can run side by side on neighbouring layers,
# where spacing does not part them.
proc noise_repair_closing {nets} {
    set layout [ord::get_db_block]
    set db [ord::get_db]
    if {[$layout findNonDefaultRule quiet_space] eq "NULL"} {
        create_ndr -name quiet_space -spacing $::quiet_spacing
    }
    set resized 0
    foreach entry $nets {
        lassign $entry name figure neighbour
        set net [$layout findNet $name]
        if {$net eq "NULL"} {
            puts "noise: net $name of the noise script is not in the database"
            exit 1
        }
        set change "driver kept"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal]} {
                continue
            }
            if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size]} {
                set larger ${family}_[expr {$size * 2}]
                if {[$db findMaster $larger] ne "NULL"} {
                    $inst setDoNotTouch 0
                    replace_cell [$inst getName] $larger
                    incr resized
                    set change "[$inst getName] to $larger"
                }
            }
            $inst setDoNotTouch 1
        }
        if {[info exists ::noise_repair_layers]} {
            if {[$layout findNonDefaultRule quiet_layers] eq "NULL"} {
                create_ndr -name quiet_layers -spacing $::noise_repair_spacing
            }
            assign_ndr -ndr quiet_layers -net $name
            tool_net_layers $name $::noise_repair_layers
            lappend ::noise_layered $name
            append change ", on $::noise_repair_layers"
        } else {
            noise_repair_rule $net
        }
        lappend ::eco_rewire $name
        lappend ::noise_repaired $name
        if {$neighbour ne "" && [$layout findNet $neighbour] ne "NULL"} {
            noise_repair_rule [$layout findNet $neighbour]
            lappend ::eco_rewire $neighbour
            append change ", neighbour $neighbour spaced too"
        }
        puts [format "noise: %s at %.3f, %s" $name $figure $change]
    }
    puts "noise: [llength $nets] nets over $::noise_repair_threshold, $resized drivers resized"
    return [llength $nets]
}

# Give a net the quiet rule unless it has a rule already
proc noise_repair_rule {net} {
    if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr quiet_space -net [$net getName]
    }
}
