# Reset and scan enable trees

# Pins that end the trees
# The clears and sets of flops, the scan enables of flops and clock gates, and
# the pins of hardened blocks that the level names.
proc quiet_sink {iterm} {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESET_B SET_B SCE}} {
        return 1
    }
    return [expr {[[[$iterm getInst] getMaster] getName] in $::abstracts && $pin in $::quiet_block_pins}]
}

# Cells that pass a tree on, and the ones whose size the flow sets
proc quiet_passes {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc quiet_sized {inst} {
    regexp {^sg13g2_(buf|inv|mux2)_\d+$} [[$inst getMaster] getName]
}

# Find the nets of the trees, from their sinks back through buffers and inverters
# Returns a dict of each net and the cell that drives it, or NULL for a port.
# Nets that a tie holds never switch and are left out.
proc quiet_nets {} {
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [quiet_sink $iterm]} {
                lappend pending [$iterm getNet]
            }
        }
    }
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $found $net] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
            continue
        }
        dict set found $net $driver
        if {$driver ne "NULL" && [quiet_passes $driver]} {
            lappend pending [[$driver findITerm A] getNet]
        }
    }
    return $found
}

# Span of a net's pins, half the perimeter of their box in microns
proc quiet_span {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Size the drivers of the trees and hold them
# Each driver takes at least the size that the span of its net asks for in
# ::quiet_sizes, or the largest of its kind. Repair would shrink or rebuffer
# them for timing, which is what left nets of these trees weakly held, so the
# nets and their buffers are held from here on. A reset bypass mux is sized
# and not held, because port buffering later rewires its inputs.
proc quiet_size_drivers {} {
    set db [ord::get_db]
    set resized 0
    set held 0
    dict for {net driver} [quiet_nets] {
        if {$driver eq "NULL" || ![quiet_sized $driver]} {
            continue
        }
        if {![$driver isDoNotTouch]} {
            regexp {^(.*)_(\d+)$} [[$driver getMaster] getName] -> family size
            set span [quiet_span $net]
            set least 1
            foreach {from wanted} $::quiet_sizes {
                if {$span >= $from} {
                    set least $wanted
                }
            }
            set choice ""
            foreach candidate {1 2 4 8 16} {
                if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
                    set choice ${family}_$candidate
                    if {$candidate >= $least} {
                        break
                    }
                }
            }
            if {$size < $least && $choice ne ""} {
                replace_cell [$driver getName] $choice
                incr resized
            }
            if {[quiet_passes $driver]} {
                $driver setDoNotTouch 1
            }
        }
        $net setDoNotTouch 1
        incr held
    }
    puts "quiet: $resized drivers of the reset and scan enable trees resized, $held nets held"
}

# Give the long nets of the trees and the clock ports' nets more space
# Nets of the trees whose pins span ::quiet_rule_span or more, and the net
# from each clock port to its first buffer, route with the rule's spacing.
# Couplings to the same layer's neighbours shrink, and the crossings stay.
proc quiet_routing_rule {} {
    create_ndr -name quiet_space -spacing $::quiet_spacing
    set names {}
    dict for {net driver} [quiet_nets] {
        if {[quiet_span $net] >= $::quiet_rule_span} {
            lappend names [$net getName]
        }
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [[ord::get_db_block] findBTerm [get_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend names [[$port getNet] getName]
            }
        }
    }
    foreach name [lsort -unique $names] {
        assign_ndr -ndr quiet_space -net $name
    }
    puts "quiet: [llength [lsort -unique $names]] nets route with the spacing $::quiet_spacing"
}
