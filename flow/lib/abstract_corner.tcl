# Abstract and timing view of an ECO'd level, one corner, from that corner's extraction
#
# Sign-off times the slow corner with maximum and the fast corner with minimum
# RC, as the nominal extraction with 1.12 and 0.88 times its capacitance. The
# view of each corner is written from the same scaling of the flow's
# extraction, in a session with that corner alone.

source flow/lib/common.tcl
set corner $::env(CORNER)
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set out $::results/eco

# The hardened blocks inside come with their own ECO'd views
flow_read_lef
read_liberty $::platform/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib
foreach master $::macro_masters {
    read_liberty $::platform/lib/${master}_[dict get $::macro_corner_names $corner].lib
}
foreach name $::abstracts {
    read_liberty build/$name/eco/${name}_$corner.lib
}
read_db $::results/7_final.odb

# Read the constraints without the port drivers
# The timing model would count the clock port's driver into every arc and
# give the level above too good a hold view, so the drivers are left out.
set ::clock_tree_built 1
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::sdc_file
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract, and scale the capacitance to the corner in the SPEF's unit
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
set nominal $out/abstract_$corner.nominal.spef
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    puts "abstract: $nominal has no C_UNIT of 1 PF"
    exit 1
}
set spef $out/abstract_$corner.spef
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
file delete $nominal
read_spef $spef
puts "abstract: $corner corner from the extraction times $scale in capacitance"

write_timing_model -library_name ${::design}_$corner -cell_name $::design $out/${::design}_$corner.lib
puts "abstract: wrote $out/${::design}_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::design.lef
    puts "abstract: wrote $out/$::design.lef"
}
