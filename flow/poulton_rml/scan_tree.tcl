# poulton_rml scan enable distribution

# The tree is built as the core reset's is, with its procedures and settings,
# so reset_tree.tcl must have run in the same session.
set scan_port [$layout findBTerm $::scan_enable]
set scan_net [$scan_port getNet]
set ::reset_buffers_made {}

# Take the earlier buffers off the scan enable
lassign [reset_strip $scan_net] removed scan_sinks
puts "scan: [$scan_net getName] had $removed buffers, [llength $scan_sinks] loads"

# Sort the loads: partition pins apart, the top's own by side
set pins {}
set regions {west {} east {}}
foreach iterm $scan_sinks {
    set point [reset_pin_point $iterm]
    if {[[$iterm getInst] getMaster] eq [[lindex $partitions 0] getMaster]} {
        lappend pins $iterm
    } else {
        dict lappend regions [expr {[lindex $point 0] < $channel_x ? "west" : "east"}] [list {*}$point $iterm]
    }
}

# Build the top's trees, one for each store channel of each side
# The scan enable reaches every flop and clock gate of the top, and the
# repair's own tree ran nets of up to 1.4 mm over the store rows.
set tops {}
dict for {region items} $regions {
    if {[llength $items]} {
        puts "scan: $region side, [llength $items] loads"
        lappend tops {*}[reset_region_tree $scan_net $items scan_$region]
    }
}

# Run a trunk from the pin up the column channel to the middle of the band
set port_box [$scan_port getBBox]
set waypoints [list \
    [list [expr {[$port_box xCenter] / double($dbu)}] $core_y] \
    [list $channel_x $core_y] \
    [list $channel_x $band_y]]
set trunk [reset_trunk $scan_net $waypoints scan_trunk]
set end_net [lindex $trunk end 2]

# Hang the channels' tops on the trunk's end, and reach the partition pins from the trunk
foreach top $tops {
    set pin [lindex $top 2]
    $pin disconnect
    $pin connect $end_net
}
reset_partition_pins $trunk $pins scan_partitions
set loads 0
foreach iterm [$end_net getITerms] {
    if {[$iterm isInputSignal]} {
        incr loads
    }
}
if {$loads > $::reset_fanout} {
    puts "scan: the trunk's end drives $loads loads, more than $::reset_fanout"
    exit 1
}
puts "scan: trunk of [llength $trunk] buffers from $::scan_enable, $loads loads at its end"

# Hold the buffers and their nets
$scan_net setDoNotTouch 1
foreach inst $::reset_buffers_made {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
puts "scan: [llength $::reset_buffers_made] held buffers"
