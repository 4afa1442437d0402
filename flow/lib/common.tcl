# Flow library shared steps

set ::block $::env(BLOCK)
set ::platform $::env(PLATFORM_DIR)
set ::results build/$::block
set ::corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set ::macro_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

source flow/$::block/setup.tcl

# Constrain the routed stages at the routing period
foreach name {FLOW_STAGE STAGE} {
    if {[info exists ::env($name)] && [regexp {^[56]_} $::env($name)]} {
        set ::env(CORE_PERIOD) $::routing_period
    }
}
set_thread_count $::env(THREADS)

# Read the technology, cells, macros and hardened blocks
proc flow_read_lef {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters {
        read_lef $::platform/lef/$master.lef
    }
    foreach name $::abstracts {
        read_lef build/$name/$name.lef
    }
}

# Liberty files of one corner, cells first
proc flow_liberty_files {corner} {
    set files [list $::platform/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib]
    foreach master $::macro_masters {
        lappend files $::platform/lib/${master}_[dict get $::macro_corner_names $corner].lib
    }
    foreach name $::abstracts {
        lappend files build/$name/${name}_$corner.lib
    }
    return $files
}

# Read the Liberty of one corner
proc flow_read_liberty {corner} {
    foreach file [flow_liberty_files $corner] {
        read_liberty $file
    }
}

# Bar the cells that layout must not add
# lgcp_1 has no test enable, and the platform bars dfrbp_2 and sighold. Plain
# flops are barred too, so that repair never turns a scan flop back.
proc flow_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1}
}

# Read the level's constraints and stop on any name that matches nothing
# The flow's own constraints time the functional mode with the scan enable
# free. A session with scenes of scan shift reads the shift constraints into
# a mode of their own, and the functional mode stays the mode of commands.
proc flow_read_sdc {} {
    flow_read_mode func $::sdc_file
    if {[llength [flow_shift_scenes]]} {
        flow_read_mode shift $::shift_sdc_file
        set_mode func
    }
    source $::platform/setRC.tcl
    flow_via_resistance
}

# Give each cut layer the kit's resistance again
# The platform's wire settings give every via a tenth of the resistance in
# the kit's technology LEF, which sign-off's extraction takes, and they are
# kept in the database. The flow's estimates and extraction then read a
# net's vias at a tenth, which left sign-off's routed nets with a median of
# 5.9 times the flow's resistance on the partition (run X1).
proc flow_via_resistance {} {
    set channel [open $::platform/lef/sg13g2_tech.lef]
    set text [regsub -all -line {#.*$} [read $channel] {}]
    close $channel
    set count 0
    foreach {match layer body} [regexp -all -inline {LAYER\s+(\S+)\s(.*?)END\s+\1\M} $text] {
        if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            incr count
        }
    }
    if {$count == 0} {
        puts "flow: no cut layer resistance found in the technology LEF"
        exit 1
    }
}

# Extract the routed wires as sign-off does
# The router's own extraction read 2 to 4% more wire capacitance than
# sign-off's extractor on the same rules and put the top's worst setup path
# 0.10 ns behind sign-off (run G12), so OpenROAD extracts the saved DEF with
# the kit's rules and the technology LEF's via resistance, as sign-off does.
proc flow_extract_nominal {name} {
    set def $::results/$name.extract.def
    write_def $def
    set lefs [list $::platform/lef/sg13g2_stdcell.lef]
    foreach master $::macro_masters {
        lappend lefs $::platform/lef/$master.lef
    }
    foreach block $::abstracts {
        lappend lefs build/$block/$block.lef
    }
    set ::env(EXTRACT_TECH_LEF) $::platform/lef/sg13g2_tech.lef
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) $::platform/rcx_patterns.rules
    set ::env(EXTRACT_SPEF) $::results/$name.spef
    set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    if {[catch {exec $extractor -no_splash -no_init -threads $::env(THREADS) -exit flow/lib/extract.tcl \
            > $::results/$name.extract.log 2>@1} message] || ![file exists $::results/$name.spef]} {
        puts "flow: the extraction of $name stopped, see $::results/$name.extract.log"
        exit 1
    }
    file delete $def
}

# Extract the routed wires and read them into every scene
# Sign-off times the slow corner with 1.12 and the fast corner with 0.88
# times the nominal capacitance of the kit's rules, so each corner reads a
# copy of the nominal SPEF with that scale in its unit.
proc flow_extract {name} {
    flow_extract_nominal $name
    set written {}
    foreach scene [flow_scenes] {
        set corner [lindex [split $scene _] end]
        if {![dict exists $written $corner]} {
            dict set written $corner [flow_corner_spef $name $corner]
        }
        read_spef -corner $scene [dict get $written $corner]
    }
}

# Copy of a nominal SPEF scaled to one corner's capacitance
proc flow_corner_spef {name corner} {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set spef $::results/$name.$corner.spef
    set channel [open $::results/$name.spef]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        puts "flow: $::results/$name.spef has no C_UNIT of 1 PF"
        exit 1
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    return $spef
}

proc flow_read_mode {mode file} {
    tee -variable messages [list read_sdc -mode $mode $file]
    # A timing update during the read may note pins of a block's model that
    # are tied or switch together (STA-3792, STA-3793), a mode that has no
    # scene yet (STA-3373) or one with several (STA-1556), which are no
    # faults of the constraints.
    set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-(?!(?:379[23]|3373|1556)\])\d+\].*$} $messages]
    if {[llength $faults]} {
        puts "flow: $file does not read cleanly:"
        puts [join $faults \n]
        exit 1
    }
}

# Scenes of scan shift, where the session times that mode too
proc flow_shift_scenes {} {
    if {[info exists ::flow_shift] && $::flow_shift} {
        return {shift_slow shift_fast}
    }
    return {}
}

# Every scene of the session: the functional mode's corners, then shift's
proc flow_scenes {} {
    concat {slow fast} [flow_shift_scenes]
}

# Open a saved stage at the slow corner with its constraints
proc flow_load {stage} {
    flow_read_lef
    flow_read_liberty slow
    read_db $::results/$stage.odb
    flow_read_sdc
    flow_dont_use
}

# Open a saved stage with the slow and fast corners
# A level with scan shift constraints of its own is timed in that mode too,
# at both corners, so that hold repair sees the shift paths. At the top these
# include the scan hops into the APB registers, which the clock mux clocks
# from clk in shift and which the functional mode does not time against clk.
proc flow_load_corners {stage} {
    define_corners slow fast
    flow_read_lef
    foreach corner {slow fast} {
        foreach file [flow_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_db $::results/$stage.odb
    set ::flow_shift [info exists ::shift_sdc_file]
    flow_read_sdc
    foreach scene [flow_shift_scenes] {
        define_scene $scene -mode shift -liberty [flow_liberty_files [lindex [split $scene _] end]]
    }
    set_mode func
    flow_dont_use
}

# Save a stage as a database and as DEF
proc flow_save {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    write_verilog $::results/$stage.v
    puts "flow: saved $::results/$stage.odb, .def and .v"
}

# Connect every supply pin to its net
proc flow_global_connect {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Instances of the block's macros, found by master name
proc flow_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::macro_masters || [[$inst getMaster] getName] in $::abstracts} {
            lappend found $inst
        }
    }
    return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

# Count cells, with and without buffers and ties
proc flow_report_cells {} {
    set counts {all 0 buffers 0 ties 0 flops 0 macros 0 diodes 0}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict incr counts all
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[regexp {^sg13g2_antenna} $name]} {
            dict incr counts diodes
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
            dict incr counts buffers
        } elseif {[regexp {^sg13g2_tie} $name]} {
            dict incr counts ties
        } elseif {[regexp {^sg13g2_s?dfr} $name]} {
            dict incr counts flops
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]
        - [dict get $counts macros] - [dict get $counts diodes]}]
    puts "cells: [dict get $counts all] in all without fill, $logic without buffers, ties, diodes and macros\
        ([dict get $counts buffers] buffers, [dict get $counts ties] ties, [dict get $counts diodes] diodes,\
        [dict get $counts flops] flops, [dict get $counts macros] macros), area [format %.0f [expr {$area / $dbu / $dbu}]] um2"
}

# List the worst setup paths by start and end point
proc flow_report_worst_paths {count} {
    puts "worst setup paths:"
    puts [format "%8s  %-60s %s" slack startpoint endpoint]
    set rows {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        puts [format "%8.3f  %-60s %s" {*}$row]
    }
}

# Print setup and hold of every scene, one line each
proc flow_report_corners {step} {
    foreach scene [flow_scenes] {
        puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $step $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Report timing at the slow corner
proc flow_report_timing {file} {
    with_output_to_variable text {
        flow_report_cells
        report_checks -path_delay max -group_path_count 10 -format end
        flow_report_worst_paths 10
        report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout}
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_design_area
    }
    puts $text
    set channel [open $file w]
    puts $channel $text
    close $channel
}

# Put a buffer of its own between a port and the logic on its net
# An input keeps the boundary diode nearest its pin, which now guards the
# buffer's gate, and hands the other loads to the buffer. The port keeps the
# net of its own name in both directions, because a net that takes a port's
# name without its pin reads as the port in sign-off's netlist.
proc flow_buffer_port {port} {
    set layout [ord::get_db_block]
    set net [$port getNet]
    set name [string map {[ _ ] {}} [$port getName]]
    set inner [odb::dbNet_create $layout ${name}_inner]
    set buffer [odb::dbInst_create $layout [[ord::get_db] findMaster sg13g2_buf_2] ${name}_port_buffer]
    set box [$port getBBox]
    if {[$port getIoType] eq "INPUT"} {
        set guard ""
        set nearest inf
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lassign [[$iterm getInst] getLocation] x y
                set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set guard $iterm
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {$iterm ne $guard} {
                $iterm disconnect
                $iterm connect $inner
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    puts "flow: buffered [$port getName]"
}

# Buffer every port whose net meets logic
# Sign-off wants a buffer between each switching port and the logic behind
# it. Repairs can take such a buffer out again, so the ECO looks once more.
proc flow_buffer_ports {} {
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$port getIoType] eq "OUTPUT" && [$iterm isInputSignal]} {
                set logic 1
            }
            if {[$port getIoType] eq "INPUT" && ![regexp {^sg13g2_(buf|inv|dlygate|antennanp)} $master]} {
                set logic 1
            }
        }
        if {$logic} {
            flow_buffer_port $port
        }
    }
}

# Commands of the layout tool that OpenROAD lacks
source tools/layout_hooks.tcl
