# Area breakdown of one level: synthesis with the level's units kept apart
#
# The units named by ::area_units in flow/BLOCK/setup.tcl keep their own
# modules, so that the cell report gives each unit's cells and area. The rest
# of the script follows tools/synth.tcl, so the totals stay within a fraction
# of a percent of the flow's flat netlist. The word-level design is written
# too, for the count of adders, comparators and multiplexers by unit.

set block $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
set out $::env(AREA_DIR)
source flow/$block/setup.tcl
set design $::design
file mkdir $out

set_thread_count $::env(THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::macro_masters {
    read_liberty $platform/lib/${master}_slow_1p08V_125C.lib
}
foreach name $::abstracts {
    read_liberty build/$name/${name}_slow.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach name $::abstracts {
    read_lef build/$name/$name.lef
}

set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy {*}$::area_units

foreach name $::abstracts {
    read_rtl -blackbox $name
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design

set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1"]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}
read_sdc -read_dir /opt/signoff $::sdc_file

source tools/synth_options.tcl
synthesize {*}$::synth_options -words $out/words.v

report_results
puts "area: cell usage by module"
report_cell_usage
write_netlist $out/$design.v
puts "area: wrote $out/$design.v"
