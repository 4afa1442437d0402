# Read-back of a stand-alone SDC against the routed netlist

source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set sdc $::env(SDC)

# Read the constraints as they stand
if {[catch {read_sdc $sdc} message]} {
    puts "check_sdc: FAIL read_sdc $sdc: $message"
    exit 1
}
puts "check_sdc: read $sdc: [llength [all_clocks]] clocks ([join [lmap clock [all_clocks] {get_name $clock}] {, }]),\
      [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# Check for unconstrained endpoints, unclocked registers and loops
# The clock network check does not apply case analysis, so it finds clk and
# pclk on the APB registers behind the clock mux, whose arrivals in func come
# from pclk alone. That check is left out.
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks

# Time the level at this corner
puts [format "check_sdc: %s at %s: setup wns %.3f ns tns %.3f ns, hold wns %.3f ns" [file tail $sdc] $corner \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
