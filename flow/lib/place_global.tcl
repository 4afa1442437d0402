# Global placement stage

source flow/lib/common.tcl
flow_load 2_2_scan

# Give every tie load its own cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Place the cells around the fixed macros
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
global_placement -timing_driven -density $::place_density

# Stitch the chains by location
source flow/lib/scan_stitch.tcl
flow_global_connect

set faults {}

# Check the constraints: no unconstrained endpoint, no unclocked register
tee -variable setup_report {check_setup -verbose}
foreach line [regexp -all -inline -line {^Warning: .*$} $setup_report] {
    lappend faults "check_setup: $line"
}
report_checks -unconstrained -format end -group_path_count 20

# Check that each macro is fixed, inside the core, on the grid and apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [flow_macros]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {[string compare [$inst getName] [$other getName]] < 0
                && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Check that every supply pin is on its net and that the grids hold together
# Cells are not yet on their rows, so the grid is checked as at the floorplan.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "check_power_grid $net: $message"
    }
}

flow_save 3_1_place_gp

if {[llength $faults]} {
    puts "place: [llength $faults] checks failed"
    puts [join [lrange $faults 0 49] \n]
    exit 1
}
puts "place: constraints, macros and supplies checked"
