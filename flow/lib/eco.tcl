# ECO stage on the routed database

source flow/lib/common.tcl
source flow/$::block/clock.tcl
source flow/lib/noise_repair.tcl
set ::clock_tree_built 1
flow_load_corners 5_route
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set layout [ord::get_db_block]

# Each net's pins and their places
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    return [lsort $pins]
}

# Note every net's pins before an edit, and clear the nets that a repair named
proc eco_note_pins {} {
    set ::eco_pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set ::eco_pins [$net getName] [net_pins $net]
        }
    }
    set ::eco_rewire {}
}

# Take the wires off every net whose pins changed or moved since the note,
# and off the nets that a repair named since then
proc eco_take_wires {when} {
    set rewired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [net_pins $net]
            || $name in $::eco_rewire} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rewired
        }
    }
    puts "eco: $rewired nets to route again $when"
}

# Repair antennas
# A held net can take no diode, so the repair routes it on other layers
# instead, and nets that the noise repair gave layers of their own left them
# (run Z3). Those nets are free during the repair.
proc eco_antenna_repair {} {
    set layout [ord::get_db_block]
    set freed {}
    foreach name [lsort -unique $::noise_layered] {
        set net [$layout findNet $name]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend freed $net
        }
    }
    repair_antennas sg13g2_antennanp
    foreach net $freed {
        $net setDoNotTouch 1
    }
}

# Route again, with the antenna repairs that long new wires need
# Fill goes back in before each detailed route, as in the routing stage.
proc eco_route {} {
    set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    set violations $::results/5_eco.drc.rpt
    set antennas 1
    for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
        remove_fillers
        eco_antenna_repair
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

# Find the nets that the noise check would put over its threshold
# They are repaired with the level's edits, once the wires have been timed,
# since a larger cell leaves its old wires short of its pins.
set ::eco_rewire {}
set noisy [noise_repair_find]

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
eco_note_pins

# Hold every cell in place but those that the edits add or resize
set held {}
foreach inst [$layout getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Apply the first noise repair and the level's edits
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
eco_take_wires "after the edits"
global_route -end_incremental
eco_route

# Judge the new routes once more where the level asks for it
# The top's setup repair adds a few hundred buffers after the first noise
# repair, and their wires can run beside a clock leaf. The nets now over the
# threshold get the same repair and are routed again.
if {[info exists ::noise_repair_again] && $::noise_repair_again} {
    write_def $::results/5_eco.routed.def
    set noisy [noise_repair_find $::results/5_eco.routed.def]
    if {[llength $noisy]} {
        eco_note_pins
        remove_fillers
        global_route -start_incremental
        noise_repair $noisy
        detailed_placement
        eco_take_wires "after the second noise repair"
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
        eco_note_pins
        remove_fillers
        global_route -start_incremental
        repair_timing -setup -setup_margin $::eco_routed_setup_margin
        repair_timing -hold -setup_margin 0 -hold_margin $::eco_routed_hold_margin
        detailed_placement
        eco_take_wires "after routed setup round $round"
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
    eco_note_pins
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    detailed_placement
    eco_take_wires "after the limit repair"
    global_route -end_incremental
    eco_route
} else {
    puts "eco: no limit broken on the routed wires"
}

# Judge the routed wires
# The noise script judges them as the noise check does, and the timer judges
# setup, hold and the slew and load limits on their extraction. The result
# names what a closing round must repair, and scores the wires: first the
# count of setup, hold and limit misses, then the worst noise figure, then
# the count of nets over the noise check's limit. A net that a closing round
# has mended is mended again only over the check's limit: routed again,
# such a net under the limit came out as often worse as better, once at
# 0.467 from 0.278 (run Z4).
proc eco_judge {number} {
    set def $::results/5_eco.judgement_$number.def
    write_def $def
    set noisy [noise_repair_find $def]
    flow_extract 5_eco.judgement_$number
    set setup [tcl::mathfunc::min {*}[lmap scene [flow_scenes] {worst_slack -max -scene $scene}]]
    set hold [tcl::mathfunc::min {*}[lmap scene [flow_scenes] {worst_slack -min -scene $scene}]]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    set broken [regexp {max[ _](slew|capacitance)} $limits]
    set worst 0.0
    set over 0
    set repair {}
    foreach entry $noisy {
        lassign $entry net figure
        set worst [expr {max($worst, $figure)}]
        if {$figure > $::noise_limit} {
            incr over
        }
        if {$figure > $::noise_limit || $net ni $::noise_repaired} {
            lappend repair $entry
        }
    }
    set due {}
    if {[llength $repair]} {
        lappend due noise
    }
    if {$broken} {
        lappend due limits
    }
    if {$setup < $::eco_routed_setup_margin} {
        lappend due setup
    }
    if {$hold < $::eco_routed_hold_margin} {
        lappend due hold
    }
    set misses [expr {($setup < 0) + ($hold < 0) + $broken}]
    puts [format "eco: judgement %d of the routed wires: %d nets over %.2f of the supply and %d over %.2f, worst %.3f; setup %.3f ns (margin %.3f), hold %.3f ns (margin %.3f), limits %s" \
        $number [llength $noisy] $::noise_repair_threshold $over $::noise_limit $worst \
        $setup $::eco_routed_setup_margin $hold $::eco_routed_hold_margin [expr {$broken ? "broken" : "kept"}]]
    return [dict create noisy $noisy repair $repair due $due score [list $misses $worst $over]]
}

# Whether one score is no worse than another
proc eco_no_worse {new old} {
    foreach a $new b $old {
        if {$a < $b} {
            return 1
        }
        if {$a > $b} {
            return 0
        }
    }
    return 1
}

# What the timing of the extracted wires asks of a closing round
proc eco_timing_due {} {
    set setup [tcl::mathfunc::min {*}[lmap scene [flow_scenes] {worst_slack -max -scene $scene}]]
    set hold [tcl::mathfunc::min {*}[lmap scene [flow_scenes] {worst_slack -min -scene $scene}]]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    set due {}
    if {[regexp {max[ _](slew|capacitance)} $limits]} {
        lappend due limits
    }
    if {$setup < $::eco_routed_setup_margin} {
        lappend due setup
    }
    if {$hold < $::eco_routed_hold_margin} {
        lappend due hold
    }
    return $due
}

# One closing round
# It repairs the nets that the last judgement put over the noise threshold
# with the closing repair and routes them again; then, on the extraction of
# those wires, it repairs the slew and load limits, setup and hold, which
# keep off the drivers that the noise repair held, and routes again. Setup
# comes after the noise repair's routes, since a clock branch on other
# layers moves the arrivals of its registers.
proc eco_closing_round {round judgement} {
    set due [dict get $judgement due]
    if {"noise" in $due} {
        eco_note_pins
        remove_fillers
        global_route -start_incremental
        noise_repair_closing [dict get $judgement repair]
        detailed_placement
        eco_take_wires "after the noise repair of closing round $round"
        global_route -end_incremental
        eco_route
        flow_extract 5_eco.round_$round
        set due [eco_timing_due]
    }
    if {[llength $due]} {
        eco_note_pins
        remove_fillers
        global_route -start_incremental
        if {"limits" in $due} {
            repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
        }
        repair_timing -setup -setup_margin $::eco_routed_setup_margin
        repair_timing -hold -setup_margin 0 -hold_margin $::eco_routed_hold_margin
        detailed_placement
        eco_take_wires "after the timing repair of closing round $round"
        global_route -end_incremental
        eco_route
    }
}

# Closing rounds on the routed wires
# Every step above that resizes a cell or routes a net again can bring a net
# of the trees beside a switching neighbour, and the top's setup rounds, the
# last of them in release 1.6, left five nets over the noise check's limit
# that no step judged (run S40). So the stage ends in closing rounds: the
# routed wires are judged, and a round repairs what the judgement found and
# is judged in turn. Each round is a trial, and the stage keeps the wires
# that judged best: a round that judges worse stays open, so that the next
# round can repair what it broke, and if no later round judges at least as
# well, every open round is taken back. No cell is locked in these rounds,
# since a repair leaves a locked cell at its size, and only the nets whose
# pins changed or moved, or that the noise repair named, are routed again.
# So the stage always ends on wires that were judged after the last change
# to them.
set best [eco_judge 1]
set judgement $best
set open 0
for {set round 1} {$round <= $::eco_closing_rounds && [llength [dict get $judgement due]]} {incr round} {
    tool_trial_begin
    incr open
    eco_closing_round $round $judgement
    set judgement [eco_judge [expr {$round + 1}]]
    if {[eco_no_worse [dict get $judgement score] [dict get $best score]]} {
        for {} {$open > 0} {incr open -1} {
            tool_trial_end 1
        }
        set best $judgement
        puts "eco: closing round $round kept, judged [dict get $judgement score]"
    } else {
        puts "eco: closing round $round judged [dict get $judgement score] against [dict get $best score] before it"
    }
}
for {} {$open > 0} {incr open -1} {
    tool_trial_end 0
    if {$open == 1} {
        puts "eco: the closing rounds since the last kept one are taken back, to wires judged [dict get $best score]"
    }
}
foreach entry [dict get $best noisy] {
    lassign $entry net figure
    puts [format "eco: left over %.2f: %s at %.3f%s" $::noise_repair_threshold $net $figure \
        [expr {$figure > $::noise_limit ? ", over the check's limit" : ""}]]
}
if {"setup" in [dict get $best due] || "hold" in [dict get $best due] || "limits" in [dict get $best due]} {
    puts "eco: the closing rounds leave [join [dict get $best due] {, }]"
}
flow_save 5_eco

# Report on the new wires
flow_extract 5_eco
flow_report_corners "eco: after"
