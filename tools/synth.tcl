# Synthesis of one level

set block $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
source flow/$block/setup.tcl
set design $::design
file mkdir $out
puts "synth: $design into $out"

set_thread_count $::env(THREADS)

# Read the slow corner, cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::macro_masters {
    read_liberty $platform/lib/${master}_slow_1p08V_125C.lib
}
foreach name $::abstracts {
    read_liberty build/$name/${name}_slow.lib
}

# Read LEF so that wires are estimated from the metal stack
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach name $::abstracts {
    read_lef build/$name/$name.lef
}

# Bar cells that synthesis must leave to later steps
# Scan flops come from the scan swap, and delay cells from hold repair. lgcp_1
# has no test enable, and dfrbp_2 and sighold are barred by the platform.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with hardened partitions as black boxes
foreach name $::abstracts {
    read_rtl -blackbox $name
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design

# Keep the instantiated clock gates and clock muxes as they stand
# A gate whose enable is constant would otherwise be swept away with its
# test enable, and the scan flow needs every one.
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1"]
puts "synth: [llength $clock_cells] clock gates and clock muxes kept"
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# Read the constraints of the main mode
read_sdc -read_dir /opt/signoff $::sdc_file

# Build the netlist, keeping the inner stages for equivalence
source tools/synth_options.tcl
synthesize {*}$::synth_options -stages $out/stages

report_results
report_cell_usage -flat
report_checks -path_count 10 -group_path_count 10 -format end
report_checks -path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_netlist $out/$design.v
puts "synth: wrote $out/$design.v"
