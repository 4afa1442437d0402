# Routed netlists and parasitics

set level $::env(LEVEL)
set out $::env(VIEWS_LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/setup.tcl

# Read the routed layout as DEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach name $::abstracts {
    read_lef build/$name/$name.lef
}
read_def build/$level/6_final.def
set block [ord::get_db_block]
puts "views: read build/$level/6_final.def, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# List the masters without signal pins
# Fill and decap cells carry supplies only, so neither netlist holds them, as
# in the netlists that sign-off compares with the layout.
set used {}
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $used {
    set signals 0
    foreach pin [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
    }
}
set left_out [tcl::mathop::+ 0 {*}[lmap name $physical {dict get $used $name}]]
puts "views: $left_out instances of [join [lsort $physical] {, }] left out of the netlists"

# Write both netlists
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
puts "views: wrote $level.v and $level.pg.v"

# Extract the wires with the kit's rules and the LEF's cut resistances
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.nominal.spef
puts "views: wrote $level.nominal.spef"
