# rml_vote ECO edits

# Put a buffer of its own between a port and the logic on its net
# An input keeps the boundary diode nearest its pin, which now guards the
# buffer's gate, and hands the other loads to the buffer.
proc buffer_port {port} {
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
        $port disconnect
        $port connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    puts "eco: buffered [$port getName]"
}

# Buffer every port that meets logic
# Sign-off wants a buffer between each switching port and the logic. The last
# flop of a scan chain also feeds functional logic, and rst_n goes straight
# into the reset synchronizer's bypass mux.
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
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
        buffer_port $port
    }
}

# Delay rst_n into the reset synchronizer
# In shift mode test_mode bypasses the synchronizer, and rst_n reaches its
# two flops from the port with a removal check that the flow's functional
# constraints do not time.
# Repair may have split the reset net, so each pin gets a cell of its own.
set reset_pins [get_pins -of_objects [get_cells u_reset_sync.*] -filter "lib_pin_name == RESET_B"]
foreach pin $reset_pins {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
        -buffer_name reset_sync_delay -net_name reset_sync_delayed
}
puts "eco: delayed [llength $reset_pins] reset pins of the synchronizer"

# Pad the hold misses left on extracted wires
repair_timing -hold -setup_margin 0 -hold_margin 0.05
