# Timer session on a level's views

set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/setup.tcl

# Drop the flow's speed grade
# The level's set-up gives CORE_PERIOD for layout. A view must carry its own
# period, so a view that still reads the variable fails here.
unset -nocomplain ::env(CORE_PERIOD)

set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Stop on a view that the timer reads with a fault
proc views_read {command args} {
    if {[catch {$command {*}$args} message]} {
        puts "views: FAIL $command [lindex $args end]: $message"
        exit 1
    }
}

# Read the layout views where the timer links against them
if {[info commands read_lef] ne ""} {
    views_read read_lef $platform/lef/sg13g2_tech.lef
    views_read read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters {
        views_read read_lef $platform/lef/$master.lef
    }
    foreach name $::abstracts {
        views_read read_lef $views/$name/$name.lef
    }
}

# Read the cells, the macros and the partition's own views at one corner
views_read read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master $::macro_masters {
    views_read read_liberty $platform/lib/${master}_[dict get $macro_corners $corner].lib
}
foreach name $::abstracts {
    views_read read_liberty $views/$name/${name}_$corner.lib
    puts "views: read $views/$name/${name}_$corner.lib"
}

# Link the routed netlist and its parasitics
views_read read_verilog $views/$level/$level.v
views_read link_design $level
views_read read_spef $views/$level/${level}_$corner.spef
puts "views: linked $views/$level/$level.v with [llength [get_cells *]] instances and read ${level}_$corner.spef"
