# rml_vote ECO edits

# Buffer every port that meets logic
# The last flop of a scan chain also feeds functional logic, and rst_n and
# test_mode go straight into the reset synchronizer's bypass mux.
flow_buffer_ports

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

# Repair setup on the extracted wires
repair_timing -setup -setup_margin 0.1

# Pad the hold misses left on extracted wires
repair_timing -hold -setup_margin 0 -hold_margin 0.05

# Closing rounds on the routed wires
# The ECO stage judges noise, setup, hold and the limits on the routed wires
# after these edits, and repairs what misses. Setup is repaired there where
# it falls under 0.05 ns, half the margin of the edits above, so that a round
# that only repairs noise does not rebuild paths that met on extracted wires.
set ::eco_closing_rounds 4
set ::eco_routed_setup_margin 0.05
set ::eco_routed_hold_margin 0.05
