# Read-back of a stand-alone SDC against the routed netlist

if {![info exists ::env(CLK_PERIOD)]} {
    puts "check_sdc: FAIL cannot run: CLK_PERIOD gives no period for clk"
    exit 1
}
set clock_period $::env(CLK_PERIOD)
source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set sdc $::env(SDC)

# Read the constraints as they stand
if {[catch {read_sdc $sdc} message]} {
    puts "check_sdc: FAIL read_sdc $sdc: $message"
    exit 1
}
puts "check_sdc: read $sdc: [llength [all_clocks]] clocks ([join [lmap clock [all_clocks] {get_name $clock}] {, }]),\
      [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# Hold clk to the period of the file's grade
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    puts "check_sdc: FAIL $sdc creates no clock clk"
    exit 1
}
set period [get_property $clock period]
if {abs($period - $clock_period) > 0.0005} {
    puts [format "check_sdc: FAIL %s gives clk a period of %.3f ns, not %.3f ns" $sdc $period $clock_period]
    exit 1
}
puts [format "check_sdc: clk period %.3f ns" $period]

# Check for unconstrained endpoints, unclocked registers and loops
# The clock network check does not apply case analysis, so it finds clk and
# pclk on the APB registers behind the clock mux, whose arrivals in func come
# from pclk alone. That check is left out.
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks

# Time the level at this corner
puts [format "check_sdc: %s at %s: setup wns %.3f ns tns %.3f ns, hold wns %.3f ns" [file tail $sdc] $corner \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts [format "check_sdc: RESULT %s %s %.3f %.3f %.3f" [file tail $sdc] $corner \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
