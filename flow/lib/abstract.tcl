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
# are written and read back before the model is written. Sign-off times the
# slow corner with maximum and the fast corner with minimum RC, 1.12 and 0.88
# times the nominal capacitance, so the routed view of each corner takes the
# same scale in the SPEF's unit.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef $::results/abstract_$corner.spef
    write_spef $spef
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        puts "abstract: $spef has no C_UNIT of 1 PF"
        exit 1
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef $spef
    puts "abstract: $corner corner from the extraction times $scale in capacitance"
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${::design}_$corner -cell_name $::design $::results/${::design}_$corner.lib
puts "abstract: wrote $::results/${::design}_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::results/$::design.lef
    puts "abstract: wrote $::results/$::design.lef"
}
