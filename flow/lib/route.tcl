# Routing stage

source flow/lib/common.tcl
source flow/lib/quiet_nets.tcl
source flow/$::block/clock.tcl
set ::clock_tree_built 1
flow_load_corners 4_cts
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set layout [ord::get_db_block]
set diode sg13g2_antennanp

# Protect the inputs at the boundary
# The level above sees this block through an abstract without antenna
# values, so its wires can charge the gates behind an input unseen. A diode
# goes beside each input pin and beside each gate that an input drives.
if {$::boundary_antennas} {
    set master [[ord::get_db] findMaster $diode]
    set count 0
    foreach port [$layout getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes [list [$port getBBox]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend boxes [[$iterm getInst] getBBox]
            }
        }
        foreach box $boxes {
            set inst [odb::dbInst_create $layout $master boundary_diode_$count]
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            incr count
        }
    }
    puts "route: $count boundary diodes"
    flow_global_connect
    detailed_placement
}

# Give the long nets of the reset and scan enable trees, and the clock ports, more space
quiet_routing_rule

# Share out routing capacity by layer, as the level's settings say
foreach {layers share} $::global_route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# Route globally, and stop where the nets do not fit
# Edges over the adjusted capacity that still have free tracks are only
# counted, since detailed routing can use the tracks that the adjustment holds back.
set congestion $::results/5_1_grt.congestion.rpt
file delete $congestion
set routing_log ""
if {[catch {tee -variable routing_log [list global_route -congestion_report_file $congestion -verbose]} message]} {
    puts "route: global routing left overflow ($message), see $congestion"
    flow_save 5_1_grt
    exit 1
}
set short [tool_global_route_short $routing_log]
if {$short < 0} {
    puts "route: the global route's overflow summary could not be read"
    flow_save 5_1_grt
    exit 1
}
set short_limit [expr {[info exists ::global_route_short_limit] ? $::global_route_short_limit : 0}]
if {$short > $short_limit} {
    puts "route: $short gcell edges have more wires than free tracks, see $congestion"
    flow_save 5_1_grt
    exit 1
}
set crowded 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    set crowded [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
puts "route: $crowded gcell edges over the adjusted capacity, $short with more wires than free tracks"
estimate_parasitics -global_routing
flow_report_corners "route: global"

# Repair on the global routes
# The slew margin covers the difference between these estimates and the
# extraction that sign-off makes of the routed wires. The second pass catches
# the nets that the timing repairs have made or moved. The incremental route
# of the repaired nets can send one of them round a crowded place, so the
# repair runs once more when setup is missed after it.
for {set round 1} {$round <= 2} {incr round} {
    repair_design -slew_margin $::slew_margin
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -setup_margin $::setup_margin -hold_margin $::hold_margin
    repair_design -slew_margin $::slew_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
    flow_report_corners "route: repaired"
    if {[worst_slack -max -scene slow] >= 0} {
        break
    }
}
flow_report_timing $::results/5_1_grt.timing.rpt

# Repair antennas on the global routes
set antenna_margin 10
repair_antennas $diode -ratio_margin $antenna_margin
check_placement -verbose
flow_save 5_1_grt

# Judge the global route before detailed routing
# Detailed routing takes most of the run, so a layout that misses setup by
# more than 0.1 ns here goes back to the tree or placement instead.
set worst [worst_slack -max -corner slow]
if {$worst < -0.1} {
    puts [format "route: setup misses by %.3f ns at global route" [expr {-$worst}]]
    exit 1
}

# Fill the rows
# Fill goes in before detailed routing, so that the router sees it. Decap
# cells are left out because their Metal1 breaks the kit's M1.b rule.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fill_cells
flow_global_connect
check_placement -verbose

# Route in detail
set violations $::results/5_route.drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer -verbose 1

# Repair the antennas that routing left, then route again
set antennas [check_antennas -report_file $::results/5_route.antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    puts "route: $antennas antenna violations, round $round"
    remove_fillers
    repair_antennas $diode -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $fill_cells
    flow_global_connect
    detailed_route -output_drc $violations -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1
    set antennas [check_antennas -report_file $::results/5_route.antenna.rpt]
}
puts "route: $antennas antenna violations"
flow_save 5_route
