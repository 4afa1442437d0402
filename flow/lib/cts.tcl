# Clock tree stage

source flow/lib/common.tcl
source flow/$::block/clock.tcl
flow_load_corners 3_2_place_dp
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
estimate_parasitics -placement

# Put a buffer beside each clock gate that stands far from its flops
# The gate's own cell drives with about 7 kOhm, and the tree builder stands
# the root of a gated branch at the middle of its sinks, where a long net from
# the gate is open to coupling noise. Most gates stand among their flops, and
# a buffer there would only add clock power, so only a gate whose sinks'
# middle lies farther than ::clock_gate_buffer_distance gets one.
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
set gates 0
set near 0
foreach inst [$layout getInsts] {
    if {![regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set sinks 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set sum_x [expr {$sum_x + $sink_x}]
            set sum_y [expr {$sum_y + $sink_y}]
            incr sinks
        }
    }
    set distance 0.0
    if {$sinks > 0} {
        set distance [expr {(abs($sum_x / $sinks - $x) + abs($sum_y / $sinks - $y)) / double($dbu)}]
    }
    if {$distance <= $::clock_gate_buffer_distance} {
        incr near
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell $::clock_gate_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_buffer -net_name clock_gate_net
    incr gates
}
puts "cts: $gates clock gates buffered, $near within $::clock_gate_buffer_distance um of their sinks' middle"

# Build the level's own trunk, where it has one
# The trunk script places the buffers from the clock pin to a tap, and names
# the nets that the tree builder takes from there.
if {[file exists flow/$::block/clock_trunk.tcl]} {
    source flow/$::block/clock_trunk.tcl
}

# Build the tree
# Liberty limits every output to a fanout of 8, clock cells too, so no leaf
# cluster may hold more, and the root's way from the pin gets buffers.
set tree_options [list \
    -sink_clustering_size $::clock_cluster_size \
    -sink_clustering_max_diameter $::clock_cluster_diameter \
    -distance_between_buffers $::clock_buffer_distance \
    -root_buf $::clock_root_buffer \
    -buf_list $::clock_buffers \
    {*}[tool_clock_tree_options $::clock_max_skew]]
if {[info exists ::clock_leaf_buffer]} {
    lappend tree_options -sink_clustering_buffer $::clock_leaf_buffer
}
if {[info exists ::clock_tap_nets]} {
    # Below a trunk the builder trees only the nets that it is given, and
    # balances a tap against the trees that already stand behind its gates,
    # so those come first.
    clock_tree_synthesis -clk_nets $::clock_gated_nets {*}$tree_options

    # Hold the trees behind the gates while the tap's tree is built
    # The builder otherwise resizes their cells to buf_8 and buf_16 for the
    # tap's balance, which the gates' low rates do not need.
    set held {}
    set pending [lmap name $::clock_gated_nets {[ord::get_db_block] findNet $name}]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend held [$inst getName]
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    set_dont_touch [get_cells $held]
    clock_tree_synthesis -clk_nets $::clock_tap_nets {*}$tree_options
    unset_dont_touch [get_cells $held]
    puts "cts: held [llength $held] cells behind the gates while the tap's tree was built"
} else {
    clock_tree_synthesis {*}$tree_options
}

# Give each clock gate that drives its flops directly a buffer
# The tree builder leaves a gated clock of a few sinks unbuffered, and such a
# branch counts as a clock without a tree at sign-off. The new nets take plain
# names, since a name made from a gate's instance name kept an escaped
# bracket that sign-off's extraction wrote into a SPEF it could not read.
foreach inst [$layout getInsts] {
    if {![regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $::clock_leaf_buffer \
            -buffer_name clock_gate_leaf_buffer -net_name clock_gate_leaf_net
        puts "cts: buffered [$net getName]"
    }
}

# Time the ports from the tree
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
flow_report_corners "cts: tree"

# Balance the level's hardened blocks against its own sinks, where it has them
if {[file exists flow/$::block/clock_balance.tcl]} {
    source flow/$::block/clock_balance.tcl
    flow_report_corners "cts: balanced"
}

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $::setup_margin
repair_timing -hold -setup_margin $::setup_margin -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_report_corners "cts: repaired"

# Check the buffer trees of the scan enable and the reset
# The functional mode holds scan_en, so only the flow's own constraints let
# repair buffer it, and a net of more loads than the fanout limit stops shift.
# The reset's trees are held from detailed placement on, and are checked the
# same way, from the reset port and from each output of the synchronizer.
proc fanout_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
set trees [list $::scan_enable [list [[$layout findBTerm $::scan_enable] getNet]]]
if {[info exists ::core_reset_port]} {
    lappend trees $::core_reset_port [list [[$layout findBTerm $::core_reset_port] getNet]]
    set outputs {}
    foreach inst [$layout getInsts] {
        if {[string match "$::core_reset_sync.*" [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs [$iterm getNet]
                }
            }
        }
    }
    lappend trees $::core_reset_sync $outputs
}
set wide 0
foreach {name pending} $trees {
    set buffers 0
    set widest 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set widest [expr {max($widest, [fanout_of $net])}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    puts "cts: $name tree of $buffers buffers, widest fanout $widest"
    if {$widest > 8} {
        puts "cts: $name drives more than 8 loads from one net"
        set wide 1
    }
}
if {$wide} {
    exit 1
}

flow_report_cells
flow_report_timing $::results/4_cts.timing.rpt
flow_save 4_cts
