# Abstract of a level, one corner

source flow/lib/common.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_place_dp"}]

set routed [string match 6_* $stage]

flow_read_lef
flow_read_liberty $corner
read_db $::results/$stage.odb

# Read the constraints without the port drivers
# The timing model would count the clock port's driver into every arc and
# give the top too good a hold view, so the drivers are left out here.
set ::clock_tree_built $routed
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::sdc_file
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
source $::platform/setRC.tcl
flow_via_resistance

# Estimate the wires of a placed stage, extract those of a routed one
# The timer takes the extracted wires only from a SPEF, so the parasitics
# are written and read back before the model is written. Sign-off times the
# slow corner with maximum and the fast corner with minimum RC, 1.12 and 0.88
# times the nominal capacitance, so the routed view of each corner takes the
# same scale in the SPEF's unit.
if {$routed} {
    set_propagated_clock [all_clocks]
    flow_extract_nominal abstract
    read_spef [flow_corner_spef abstract $corner]
    puts "abstract: $corner corner from the extraction times [dict get {slow 1.12 typ 1 fast 0.88} $corner] in capacitance"
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${::design}_$corner -cell_name $::design $::results/${::design}_$corner.lib
puts "abstract: wrote $::results/${::design}_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::results/$::design.lef
    puts "abstract: wrote $::results/$::design.lef"
}
