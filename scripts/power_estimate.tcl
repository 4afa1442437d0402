# Power estimate of a saved stage

source flow/lib/common.tcl

# Check the inputs
foreach name {STAGE ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power: $name is not set"
        exit 1
    }
}
set stage $::env(STAGE)
set activity_file $::env(ACTIVITY)
if {[info exists ::env(RESULTS)] && $::env(RESULTS) ne ""} {
    set ::results $::env(RESULTS)
}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$::results/$stage.power.rpt"}]
set parasitics_by_stage {3_2_place_dp placement 4_cts placement 5_1_grt global_routing 6_final spef}
if {![dict exists $parasitics_by_stage $stage]} {
    puts "power: stage $stage is not one of [dict keys $parasitics_by_stage]"
    exit 1
}
if {![file readable $::results/$stage.odb]} {
    puts "power: no database $::results/$stage.odb"
    exit 1
}
if {![file readable $activity_file]} {
    puts "power: no activity file $activity_file"
    exit 1
}

# Read the switching activity of the sign-off run
# Each line sets one pin or port to its toggles per second and its static
# probability. Names use dots between instance and pin, with Tcl escapes.
puts "power: reading $activity_file"
set activity [dict create]
set channel [open $activity_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
}
close $channel
if {![dict size $activity]} {
    puts "power: $activity_file holds no pin activity"
    exit 1
}
puts "power: [dict size $activity] pins and ports in the file"

# Copy the typical cell library with sign-off's counting of internal power
# Sign-off's timer charges an internal-power table without a condition in
# every state, on top of the conditional tables of the same pin, and the
# layout tool charges it only where no condition holds. The flops have both
# kinds, so the copy gives each such table a condition that always holds.
set library_source $::platform/lib/sg13g2_stdcell_[dict get $::corner_names typ].lib
set library_copy $::results/power/sg13g2_stdcell_typ.lib
file mkdir [file dirname $library_copy]
set channel [open $library_source r]
set lines [split [read $channel] \n]
close $channel
set output {}
set pin_lines {}
set changed 0
foreach line $lines {
    if {![llength $pin_lines] && ![regexp {^    pin \(} $line]} {
        lappend output $line
        continue
    }
    lappend pin_lines $line
    if {$line ne "    \}"} {
        continue
    }
    set groups {}
    set start -1
    foreach index [lsearch -all -regexp $pin_lines {^      (internal_power \(\) \{|\})$}] {
        if {[string match *internal_power* [lindex $pin_lines $index]]} {
            set start $index
        } elseif {$start >= 0} {
            set body [join [lrange $pin_lines $start $index] \n]
            set related [expr {[regexp {related_pin : "(\w+)"} $body -> pin] ? $pin : ""}]
            lappend groups [list $start $related [string match {*when :*} $body]]
            set start -1
        }
    }
    set conditional {}
    foreach group $groups {
        if {[lindex $group 2]} {
            dict set conditional [lindex $group 1] 1
        }
    }
    foreach group [lreverse $groups] {
        lassign $group start related has_condition
        if {!$has_condition && [dict exists $conditional $related]} {
            set pin_lines [linsert $pin_lines [expr {$start + 1}] {        when : "1";}]
            incr changed
        }
    }
    lappend output {*}$pin_lines
    set pin_lines {}
}
if {!$changed} {
    puts "power: no internal-power table of $library_source needed a condition, so the library is not as expected"
    exit 1
}
set channel [open $library_copy w]
puts -nonewline $channel [join $output \n]
close $channel
puts "power: $changed internal-power tables of the cell library counted in every state"

# Load the stage at the typical corner
flow_read_lef
read_liberty $library_copy
foreach master $::macro_masters {
    read_liberty $::platform/lib/${master}_[dict get $::macro_corner_names typ].lib
}
foreach name $::abstracts {
    read_liberty build/$name/${name}_typ.lib
}
read_db $::results/$stage.odb
set ::clock_tree_built 1
flow_read_sdc
set layout [ord::get_db_block]

# Estimate the wires
# The final stage has its extracted SPEF, global routing has its routes, and
# earlier stages are estimated from the placement.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : [dict get $parasitics_by_stage $stage]}]
puts "power: wires of $stage from $parasitics"
if {$parasitics eq "spef"} {
    read_spef $::results/$stage.spef
} else {
    estimate_parasitics -$parasitics
}

# Names of the synthesized cells
# Only these keep their nets from one layout to the next. Clock and repair
# buffers of the sign-off layout may share a name with other cells here.
set synthesized [dict create]
set channel [open $::results/1_synth.v r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(?:sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(} $line -> name]} {
        dict set synthesized $name 1
    }
}
close $channel

# Walk the clock network from the clock ports
# Buffers and inverters pass the activity on. A clock gate pulses only in the
# cycles that its enable is high, so its output gets the clock's toggle rate
# times the static probability of its GATE pin, and half of that as duty.
# A clock mux takes its output from the file.
set clock_class [dict create]
set clock_activity [dict create]
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set port [$layout findBTerm $name]
        if {$port eq "NULL" || ![dict exists $activity $name]} {
            puts "power: clock source $name has no port or no activity"
            exit 1
        }
        lappend pending [list [$port getNet] [dict get $activity $name]]
    }
}
set registers {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net rate
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_activity [$net getName]]} {
        continue
    }
    dict set clock_activity [$net getName] $rate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            if {![dict exists $activity $name.GATE]} {
                puts "power: clock gate $name has no activity on its GATE pin"
                exit 1
            }
            set enable [lindex [dict get $activity $name.GATE] 1]
            set output_rate [list [expr {[lindex $rate 0] * $enable}] [expr {0.5 * $enable}]]
            dict set clock_class $name gate
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set output_rate $rate
            dict set clock_class $name tree
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set output_rate [list [lindex $rate 0] [expr {1.0 - [lindex $rate 1]}]]
            dict set clock_class $name tree
        } elseif {[regexp {^sg13g2_mux} $master]} {
            set output_rate ""
            dict set clock_class $name tree
        } else {
            if {![[$inst getMaster] isBlock] && [llength [lsearch -all -inline -exact \
                    [lmap other [$inst getITerms] {$other isOutputSignal}] 1]]} {
                lappend registers [$inst getName]
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set key $name.[[$output getMTerm] getName]
            if {$output_rate eq "" && ![dict exists $activity $key]} {
                puts "power: clock cell $name has no activity on its output"
                exit 1
            }
            lappend pending [list [$output getNet] [expr {$output_rate eq "" ? [dict get $activity $key] : $output_rate}]]
        }
    }
}
puts "power: clock network of [dict size $clock_activity] nets, [llength $registers] registers"

# Check that the file belongs to this netlist
# A file of other RTL misses registers, and the estimate would fall back on
# guessed activity for them without a word.
set missing 0
foreach name $registers {
    set found 0
    foreach iterm [[$layout findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $activity [string map {\\ {}} $name].[[$iterm getMTerm] getName]]} {
            set found 1
        }
    }
    if {!$found} {
        incr missing
    }
}
puts "power: $missing of [llength $registers] registers without activity in the file"
if {![llength $registers] || $missing > 0.02 * [llength $registers]} {
    puts "power: $activity_file does not match the registers of $::block"
    exit 1
}

# Annotate the pins
# Every pin of a clock net takes the walk's figure. Elsewhere the outputs of
# synthesized cells and the input ports take the file's figures, and the
# timer carries them through the nets and the new buffers.
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [dict exists $clock_activity [$net getName]]} {
        lassign [dict get $clock_activity [$net getName]] density duty
    } elseif {[get_property $pin direction] eq "output"} {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![dict exists $activity $name]
            || ![dict exists $synthesized [string map {\\ {}} [get_full_name [$pin instance]]]]} {
            continue
        }
        lassign [dict get $activity $name] density duty
    } else {
        continue
    }
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
puts "power: $annotated pins and ports annotated"

# Sum the power by class
set labels {tree "clock tree cells" gate "clock gates" flop flops macro macros other other}
set sums [dict create]
foreach class [dict keys $labels] {
    dict set sums $class {0 0.0 0.0 0.0 0.0}
}
set register_names [dict create]
foreach name $registers {
    dict set register_names [string map {\\ {}} $name] 1
}
set tree_masters [dict create]
set instance_table ""
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
    set instance_table [open $::env(INSTANCES) w]
    puts $instance_table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}
foreach inst [get_cells *] {
    set db_inst [$layout findInst [get_full_name $inst]]
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [[$db_inst getMaster] getName]
    if {[dict exists $clock_class $name]} {
        set class [dict get $clock_class $name]
    } elseif {[[$db_inst getMaster] isBlock]} {
        set class macro
    } elseif {[dict exists $register_names $name]} {
        set class flop
    } else {
        set class other
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    dict set sums $class [lmap sum [dict get $sums $class] value [list 1 {*}$power] {expr {$sum + $value}}]
    if {$class eq "tree"} {
        dict set tree_masters $master [lmap sum [expr {[dict exists $tree_masters $master] ? [dict get $tree_masters $master] : {0 0.0}}] \
            value [list 1 [lindex $power 3]] {expr {$sum + $value}}]
    }
    if {$instance_table ne ""} {
        puts $instance_table [join [list $name $master $class {*}$power] \t]
    }
}
if {$instance_table ne ""} {
    close $instance_table
}

# Write the report
set lines [list "power estimate of $::block at $stage, typical corner, wires from $parasitics" "activity from $activity_file"]
lappend lines [format "%-18s %7s %10s %10s %10s %10s" class cells "internal" switching leakage "total mW"]
set all {0 0.0 0.0 0.0 0.0}
dict for {class label} $labels {
    lassign [dict get $sums $class] count internal switching leakage total
    lappend lines [format "%-18s %7d %10.3f %10.3f %10.3f %10.3f" $label $count [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    set all [lmap sum $all value [dict get $sums $class] {expr {$sum + $value}}]
}
lassign $all count internal switching leakage total
lappend lines [format "%-18s %7d %10.3f %10.3f %10.3f %10.3f" total $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
lappend lines "clock tree cells by size"
foreach master [lsort -dictionary [dict keys $tree_masters]] {
    lassign [dict get $tree_masters $master] count total
    lappend lines [format "  %-16s %7d %43.3f" $master $count [expr {$total * 1e3}]]
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "power: wrote $report_file"
