# poulton_rml partition clock balance

set layout [ord::get_db_block]

# Read the partition's own clock latency from its slow view
# The view gives the earliest and latest way from its clock pin to its
# registers and macros. Their middle is aimed at the middle of the top's sinks.
set channel [open build/$::partition_master/${::partition_master}_slow.lib]
set view [read $channel]
close $channel
set latency {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $view -> value]} {
        puts "balance: the slow view of $::partition_master has no $kind"
        exit 1
    }
    lappend latency $value
}
set inside [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
puts [format "balance: %s clock latency %.3f to %.3f ns, aimed at %.3f" $::partition_master {*}$latency $inside]

# Find the partitions' clock pins and the top's own sinks
# The APB registers take pclk through the clock mux in the functional mode
# and are left out.
set partition_pins {}
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
        lappend partition_pins [get_pins [$inst getName]/$::clock_port]
    }
}
set apb_pins [all_registers -clock pclk -clock_pins]
set own_pins {}
foreach pin [all_registers -clock $::clock_port -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne $::partition_master && [lsearch -exact $apb_pins $pin] < 0} {
        lappend own_pins $pin
    }
}

# Delay each partition's clock pin until its registers meet the top's
# The tree builder aims the latest register of a partition at the top's
# sinks, so a partition pin comes a little early. Buffers before the pin
# take up the difference, up to the tolerance.
set arrivals [lsort -real [lmap pin $own_pins { get_property $pin arrival_max_rise }]]
set own_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "balance: %d own sinks, arrival %.3f to %.3f ns, mean %.3f" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $own_mean]
foreach pin $partition_pins {
    set name [get_full_name $pin]
    for {set step 0} {$step < $::clock_balance_steps} {incr step} {
        set early [expr {$own_mean - [get_property $pin arrival_max_rise] - $inside}]
        if {$early <= $::clock_balance_tolerance} {
            break
        }
        insert_buffer -load_pins $name -buffer_cell $::clock_balance_buffer \
            -buffer_name clock_balance -net_name clock_balance
        estimate_parasitics -placement
    }
    puts [format "balance: %s arrives at %.3f ns, its registers %.3f ns from the top's mean, %d buffers" $name \
        [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $inside - $own_mean}] $step]
}

# Hold each store macro's clock no later than its read registers'
# The macro's clock to output takes up to 6.78 ns at the slow corner with the
# late derate, so at the 133 MHz period its read meets setup only while the
# registers beside it are clocked no earlier than the macro, the lead that
# the clock check reports. Where the tree leaves the macro late, a buffer
# before the registers' clock pins on each leaf net delays them, since no
# sizing shortens the macro's own delay.
foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] ne $::store_master} {
        continue
    }
    set macro_pin [get_pins [$inst getName]/$::store_clock_pin]
    set registers {}
    foreach pin [get_fanout -from [get_pins [$inst getName]/$::store_data_pins] -endpoints_only -flat] {
        set cell [$pin instance]
        if {[regexp {^sg13g2_s?dfr} [get_property $cell ref_name]]} {
            lappend registers [get_pins [get_full_name $cell]/CLK]
        }
    }
    if {![llength $registers]} {
        puts "balance: [$inst getName] reaches no read register"
        exit 1
    }
    for {set step 0} {$step < $::clock_balance_steps} {incr step} {
        set earliest [lindex [lsort -real [lmap pin $registers { get_property $pin arrival_max_rise }]] 0]
        set lead [expr {$earliest - [get_property $macro_pin arrival_max_rise]}]
        if {$lead >= $::store_clock_lead} {
            break
        }
        set by_net {}
        foreach pin $registers {
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
        }
        dict for {net pins} $by_net {
            insert_buffer -load_pins $pins -buffer_cell $::clock_balance_buffer \
                -buffer_name store_clock_delay -net_name store_clock_delay
        }
        estimate_parasitics -placement
    }
    set earliest [lindex [lsort -real [lmap pin $registers { get_property $pin arrival_max_rise }]] 0]
    set lead [expr {$earliest - [get_property $macro_pin arrival_max_rise]}]
    puts [format "balance: %s clock %.3f ns, %d read registers, lead %.3f ns after %d steps" [$inst getName] \
        [get_property $macro_pin arrival_max_rise] [llength $registers] $lead $step]
}
