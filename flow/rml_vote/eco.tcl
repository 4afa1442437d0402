# rml_vote ECO edits

set layout [ord::get_db_block]
set library [ord::get_db]

# Give each output port that shares its net with logic a buffer of its own
# The last flop of a scan chain also feeds functional logic, and sign-off
# wants a buffer between such a port and the logic.
foreach port [$layout getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set shared 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set shared 1
        }
    }
    if {!$shared} {
        continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    set outside [odb::dbNet_create $layout ${name}_port]
    $port disconnect
    $port connect $outside
    set buffer [odb::dbInst_create $layout [$library findMaster sg13g2_buf_2] ${name}_port_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outside
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    puts "eco: buffered [$port getName]"
}

# Delay rst_n into the reset synchronizer
# In shift mode test_mode bypasses the synchronizer, and rst_n reaches its
# two flops straight from the port with a removal check that the flow's
# functional constraints do not time.
set reset_pins [get_pins -of_objects [get_cells u_reset_sync.*] -filter "lib_pin_name == RESET_B"]
insert_buffer -load_pins $reset_pins -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name reset_sync_delay -net_name reset_sync_delayed
puts "eco: delayed [llength $reset_pins] reset pins of the synchronizer"

# Pad the hold misses left on extracted wires
repair_timing -hold -setup_margin 0 -hold_margin 0.05
