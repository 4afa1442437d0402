# Scan chain stitching

set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $::scan_chains} {
    puts "stitch: only $count scan flops for $::scan_chains chains"
    exit 1
}

# Net of a port bit or of a flop's output, made if missing
proc scan_net {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

proc port_bit {name index} {
    set port [[ord::get_db_block] findBTerm [format {%s[%d]} $name $index]]
    if {$port eq "NULL"} {
        puts "stitch: no port [format {%s[%d]} $name $index]"
        exit 1
    }
    return $port
}

# Cut the flops into balanced stripes from west to east
# Each chain climbs the west half of its stripe and comes back down the east
# half, so that both of its ends lie near the south edge, where the scan pins are.
set by_x [lsort -integer -index 1 $flops]
set lengths {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order [lmap entry [concat $west $east] {lindex $entry 0}]

    # Keep the chain from ending on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $::sync_first_stages [[lindex $order $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    # Thread the chain from its scan input to its scan output
    set previous [scan_net [port_bit $::scan_in_port $chain] "$::scan_in_port\[$chain\]"]
    foreach flop $order {
        set shift_in [$flop findITerm SCD]
        if {[$shift_in getNet] ne "NULL"} {
            $shift_in disconnect
        }
        $shift_in connect $previous
        set previous [scan_net [$flop findITerm Q] "[$flop getName]_scan_q"]
    }

    # Give a scan output port a buffer of its own where the last flop also feeds logic or a port
    if {![info exists ::scan_chain_end] && ([llength [$previous getITerms]] > 1 || [llength [$previous getBTerms]] > 0)} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_buffered_$chain"]
        [$buffer findITerm X] connect $previous
    }

    # Hand the last output to the chain's end, and drop what drove that
    # A level whose chains go on through its hardened blocks names the first
    # block in ::scan_chain_end, and its chains end at that block's scan input.
    if {[info exists ::scan_chain_end]} {
        set end_term [[$block findInst $::scan_chain_end] findITerm [format {%s[%d]} $::scan_in_port $chain]]
    } else {
        set end_term [port_bit $::scan_out_port $chain]
    }
    set old [$end_term getNet]
    if {$old ne "NULL"} {
        $end_term disconnect
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $end_term connect $previous
    lappend lengths [llength $order]
}
puts "stitch: $::scan_chains chains over $count flops, lengths $lengths"
