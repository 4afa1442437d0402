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

# Estimate the wires of a placed stage, extract those of a routed one
# The timer takes the extracted wires only from a SPEF, so the parasitics
# are written and read back before the model is written.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/abstract_$corner.spef
    read_spef $::results/abstract_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${::design}_$corner -cell_name $::design $::results/${::design}_$corner.lib
puts "abstract: wrote $::results/${::design}_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::results/$::design.lef
    puts "abstract: wrote $::results/$::design.lef"
}
