# ECO stage on the routed database

source flow/lib/common.tcl
source flow/$::block/clock.tcl
set ::clock_tree_built 1
flow_load_corners 5_route
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set layout [ord::get_db_block]

# Find the nets that the noise check would put over its threshold
# They are repaired with the level's edits, once the wires have been timed,
# since a larger cell leaves its old wires short of its pins.
set ::eco_rewire {}
set noisy {}
if {[info exists ::noise_repair_threshold]} {
    source flow/lib/noise_repair.tcl
    set noisy [noise_repair_find]
}

# Time the routed wires
# Sign-off's own parasitics are read where a run has left them, since the
# flow's extraction reads each net a little differently.
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
    foreach scene [flow_scenes] {
        set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} [lindex [split $scene _] end]]
        read_spef -corner $scene $::env(SIGNOFF_PARASITICS)/$name.spef
    }
} else {
    flow_extract 5_eco.before
}
flow_report_corners "eco: before"

# Take the fill out of the rows
remove_fillers

# Note each net's pins and their places
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    return [lsort $pins]
}
set before {}
foreach net [$layout getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}

# Hold every cell in place but those that the edits add or resize
set held {}
foreach inst [$layout getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Apply the level's edits
global_route -start_incremental
if {[llength $noisy]} {
    noise_repair $noisy
    repair_timing -setup -setup_margin 0
}
source flow/$::block/eco.tcl
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set rewired 0
foreach net [$layout getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] || $name in $::eco_rewire} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rewired
    }
}
puts "eco: $rewired nets to route again"
global_route -end_incremental

# Route again, with the antenna repairs that long new wires need
# Fill goes back in before each detailed route, as in the routing stage.
proc eco_route {} {
    set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    set violations $::results/5_eco.drc.rpt
    set antennas 1
    for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp
        detailed_placement
        filler_placement $fill_cells
        flow_global_connect
        detailed_route -output_drc $violations -bottom_routing_layer $::min_routing_layer \
            -top_routing_layer $::max_routing_layer -verbose 1
        set antennas [check_antennas -report_file $::results/5_eco.antenna.rpt]
    }
    puts "eco: $antennas antenna violations"
    check_placement -verbose
}
eco_route

# Judge the new routes once more where the level asks for it
# The top's setup repair adds a few hundred buffers after the first noise
# repair, and their wires can run beside a clock leaf. The nets now over the
# threshold get the same repair and are routed again.
if {[info exists ::noise_repair_again] && $::noise_repair_again} {
    write_def $::results/5_eco.routed.def
    set noisy [noise_repair_find $::results/5_eco.routed.def]
    if {[llength $noisy]} {
        set before {}
        foreach net [$layout getNets] {
            if {![$net isSpecial]} {
                dict set before [$net getName] [net_pins $net]
            }
        }
        set ::eco_rewire {}
        remove_fillers
        global_route -start_incremental
        noise_repair $noisy
        detailed_placement
        set rewired 0
        foreach net [$layout getNets] {
            set name [$net getName]
            if {[$net isSpecial]} {
                continue
            }
            if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] || $name in $::eco_rewire} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                incr rewired
            }
        }
        puts "eco: $rewired nets to route again after the second noise repair"
        global_route -end_incremental
        eco_route
    }
}

# Repair setup again on the routed wires where the level asks for it
# Detailed routing can make a net far longer than its global route, and
# the edits' own buffers are timed on estimated wires, so the routed wires
# are extracted and judged for up to the level's rounds. No cell is held
# here, since the repair leaves a held cell at its size, and only the nets
# whose pins changed or moved are routed again.
if {[info exists ::eco_routed_setup_rounds]} {
    for {set round 1} {$round <= $::eco_routed_setup_rounds} {incr round} {
        flow_extract 5_eco.setup_$round
        set worst [tcl::mathfunc::min {*}[lmap scene [flow_scenes] {worst_slack -max -scene $scene}]]
        puts [format "eco: routed setup round %d: worst %.3f ns against a margin of %.3f ns" $round $worst $::eco_routed_setup_margin]
        if {$worst >= $::eco_routed_setup_margin} {
            break
        }
        set before {}
        foreach net [$layout getNets] {
            if {![$net isSpecial]} {
                dict set before [$net getName] [net_pins $net]
            }
        }
        remove_fillers
        global_route -start_incremental
        repair_timing -setup -setup_margin $::eco_routed_setup_margin
        repair_timing -hold -setup_margin 0 -hold_margin $::eco_routed_hold_margin
        detailed_placement
        set rewired 0
        foreach net [$layout getNets] {
            set name [$net getName]
            if {[$net isSpecial]} {
                continue
            }
            if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                incr rewired
            }
        }
        puts "eco: $rewired nets to route again after routed setup round $round"
        global_route -end_incremental
        eco_route
    }
}

# Mend the load and slew limits that the new routes broke
# A buffer from the slew repair came out 0.6 fF over its load limit of 300 fF
# in sign-off on the routed wires of run S35, although the repair had kept
# the level's margin on the estimated ones, so the routed wires are
# extracted and judged once more.
flow_extract 5_eco.limits
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
if {[regexp {max[ _](slew|capacitance)} $limits]} {
    puts "eco: limits broken on the routed wires, repaired"
    set before {}
    foreach net [$layout getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_pins $net]
        }
    }
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    detailed_placement
    set rewired 0
    foreach net [$layout getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rewired
        }
    }
    puts "eco: $rewired nets to route again after the limit repair"
    global_route -end_incremental
    eco_route
} else {
    puts "eco: no limit broken on the routed wires"
}
flow_save 5_eco

# Report on the new wires
flow_extract 5_eco
flow_report_corners "eco: after"
