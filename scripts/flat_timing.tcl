# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists label]} {
    set label flat_timing
}
set this_script [file normalize [info script]]

# Inputs, each overridable from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set partition [setting PARTITION rml_vote]
set top [setting TOP poulton_rml]
set partition_netlist [setting PARTITION_NETLIST $root/build/signoff/$partition/layout/final.v]
set top_netlist [setting TOP_NETLIST $root/build/signoff/$top/layout/final.v]
set partition_spef [setting PARTITION_SPEF $root/build/signoff/$partition/parasitics/CORNER.spef]
set top_spef [setting TOP_SPEF $root/build/signoff/$top/parasitics/CORNER.spef]
set sdc_pattern [setting SDC $root/constraints/${top}_MODE.sdc]
set platform [setting PLATFORM_DIR $root/build/platform]
set expected_instances [setting PARTITION_COUNT 4]
set ideal_clocks [setting IDEAL_CLOCKS 0]

# Corners: cell and macro Liberty names, and the extraction corner's file name
set corner_views {
    slow {cells slow_1p08V_125C macros slow_1p08V_125C spef slow_1p08V_125C}
    typ {cells typ_1p20V_25C macros typ_1p20V_25C spef typ_1p20V_25C}
    fast {cells fast_1p32V_m40C macros fast_1p32V_m55C spef fast_1p32V_m40C}
}

proc fail {message} {
    puts "$::label: FAIL cannot run: $message"
    exit 2
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "no file $path"
    }
    return $path
}

# Kit macros that a netlist instantiates
proc macros_in {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]]
}

# Read both netlists, link the top, annotate every level and apply the mode's SDC
proc flat_load {mode corner} {
    global partition top partition_netlist top_netlist partition_spef top_spef sdc_pattern platform corner_views ideal_clocks
    if {![dict exists $corner_views $corner]} {
        fail "unknown corner $corner, known: [dict keys $corner_views]"
    }
    set views [dict get $corner_views $corner]

    # Liberty of the cells and of the macros in either netlist
    catch {suppress_message STA 1212}
    read_liberty [need_file $platform/lib/sg13g2_stdcell_[dict get $views cells].lib]
    set macros [lsort -unique [concat [macros_in [need_file $partition_netlist]] [macros_in [need_file $top_netlist]]]]
    foreach macro $macros {
        read_liberty [need_file $platform/lib/${macro}_[dict get $views macros].lib]
    }
    puts "$::label: $mode $corner: Liberty of the cells and [llength $macros] macros read"

    # Netlists, with the partition linked as a module
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design $top
    set instances [lsort [lmap cell [get_cells *] {
        if {[get_property $cell ref_name] ne $partition} continue
        get_full_name $cell
    }]]
    if {[llength $instances] != $::expected_instances} {
        fail "$top holds [llength $instances] instances of $partition ($instances), not $::expected_instances"
    }
    puts "$::label: $mode $corner: $top linked with $instances"

    # Parasitics of the top, then of each copy of the partition
    set spef_name [dict get $views spef]
    read_parasitics [need_file [string map [list CORNER $spef_name] $top_spef]] ""
    set block_spef [need_file [string map [list CORNER $spef_name] $partition_spef]]
    foreach instance $instances {
        read_parasitics $block_spef $instance
    }
    set ::instances $instances
    set ::aliased_drivers [port_alias_drivers $block_spef]
    puts "$::label: $mode $corner: parasitics of $top and of [llength $instances] copies read"

    # Constraints of the mode, with the tree built
    set ::clock_tree_built [expr {!$ideal_clocks}]
    set sdc [need_file [string map [list MODE $mode] $sdc_pattern]]
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        fail "$sdc: $message"
    }
    if {!$ideal_clocks} {
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }
    }
    check_annotation "$mode $corner"
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    puts "$::label: $mode $corner: [file tail $sdc] applied, clocks [expr {$ideal_clocks ? {ideal} : {propagated}}]"
}

# Whether a driver pin has a load in the flat graph
proc loaded {pin} {
    set found 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                set found 1
            }
        }
        $edges finish
    }
    return $found
}

# Drivers of the partition's nets that reach two ports or more, as SPEF lists them
# Such a net (a chain's last flop that also drives a functional output) is
# stored under one name, and the timer cannot join it at the other port.
proc port_alias_drivers {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set names {}
    set map_start [string first "\n*NAME_MAP" $text]
    if {$map_start >= 0} {
        set map_end [string first "\n*PORTS" $text $map_start]
        if {$map_end < 0} {
            set map_end [string first "\n*D_NET" $text $map_start]
        }
        foreach {-> index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)} [string range $text $map_start $map_end]] {
            dict set names $index $name
        }
    }
    set drivers {}
    foreach net [lrange [split [string map [list "\n*D_NET " \x01] $text] \x01] 1 end] {
        set connections [string range $net 0 [string first "\n*CAP" $net]]
        if {[llength [regexp -all -inline -line {^\*P\s} $connections]] < 2} {
            continue
        }
        foreach {-> instance pin} [regexp -all -inline -line {^\*I\s+(\S+):(\S+)\s+O\y} $connections] {
            if {[regexp {^\*(\d+)$} $instance -> index] && [dict exists $names $index]} {
                set instance [dict get $names $index]
            }
            lappend drivers "[regsub -all {\\([^/])} $instance {\1}]/$pin"
        }
    }
    return $drivers
}

# Fail on a loaded net without parasitics, and on a net whose levels were not joined
proc check_annotation {label} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    set partial {}
    set aliased {}
    set part ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set part whole
        } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
            set part partial
        } elseif {[regexp {^ (\S.*)$} $line -> name]} {
            if {$part eq "whole"} {
                set pin [get_pins -quiet $name]
                if {$pin ne "" && [loaded $pin]} {
                    lappend missing $name
                }
            } elseif {$part eq "partial"} {
                set inner [join [lrange [split $name /] 1 end] /]
                if {[lindex [split $name /] 0] in $::instances && $inner in $::aliased_drivers} {
                    lappend aliased $name
                } else {
                    lappend partial $name
                }
            }
        }
    }
    if {[llength $missing] || [llength $partial]} {
        fail "[llength $missing] loaded drivers without parasitics ([lrange $missing 0 4]),\
              [llength $partial] only partly annotated ([lrange $partial 0 4])"
    }
    if {[llength $aliased]} {
        puts "$::label: $label: note: [llength $aliased] drivers of nets that reach two partition ports are\
              annotated inside the partition only ([lrange $aliased 0 3])"
    }
    puts "$::label: $label: every loaded driver annotated"
}

# Read a SPEF onto the top or onto one copy of the partition
# Sign-off writes a flat layout's SPEF with another divider where names hold
# a slash. The Verilog reader keeps such a slash escaped, so a copy of the
# file with escaped slashes and the usual divider is read instead.
proc read_parasitics {path instance} {
    set stream [open $path]
    set head [read $stream 4000]
    close $stream
    set divider /
    regexp -line {^\*DIVIDER\s+(\S)} $head -> divider
    set read_path $path
    if {$divider ne "/"} {
        set stream [open $path]
        set text [read $stream]
        close $stream
        set body [string first "\n*NAME_MAP" $text]
        if {$body < 0} {
            set body [string first "\n*D_NET" $text]
        }
        set header [regsub -line {^\*DIVIDER\s+\S} [string range $text 0 $body-1] {*DIVIDER /}]
        set names [string map [list "\\/" "\\/" / "\\/" $divider /] [string range $text $body end]]
        set stream [file tempfile read_path flat_timing.spef]
        puts -nonewline $stream $header$names
        close $stream
    }
    if {$instance eq ""} {
        set status [catch {read_spef $read_path} message]
    } else {
        set status [catch {read_spef -path $instance $read_path} message]
    }
    if {$read_path ne $path} {
        file delete $read_path
    }
    if {$status} {
        fail "$path: $message"
    }
}

# Run a session of this or another script in the timer, printing its lines as they come
# The sessions run in sta, whose hierarchical network joins the parasitics of
# the levels at the partition's pins, which a flat openroad database cannot do.
proc run_session {script settings} {
    foreach {name value} $settings {
        set ::env($name) $value
    }
    set timer [setting TIMER sta]
    set pipe [open |[list $timer -no_init -no_splash -exit $script 2>@1] r]
    set text ""
    while {[gets $pipe line] >= 0} {
        puts $line
        flush stdout
        append text $line "\n"
    }
    set status [catch {close $pipe}]
    return [list $status $text]
}

# Library use by clock_tree_check.tcl stops here
if {[info exists ::flat_timing_library]} {
    return
}

# Worst slack of the paths from one input port
proc port_slack {port delay} {
    set ports [get_ports -quiet $port]
    if {![llength $ports]} {
        fail "no port $port"
    }
    set worst ""
    foreach path [find_timing_paths -from $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        fail "no timed path from $port ($delay)"
    }
    return $worst
}

# One mode at one corner, in a session of its own
# The scan enable is timed only in the shift mode, and its own worst slack
# is reported beside the mode's.
set scan_enable_port [setting SCAN_ENABLE_PORT scan_en]
set scan_enable_mode [setting SCAN_ENABLE_MODE shift]
if {[setting FLAT_SESSION ""] ne ""} {
    lassign $::env(FLAT_SESSION) mode corner
    flat_load $mode $corner
    set setup_wns [worst_slack -max]
    set hold_wns [worst_slack -min]
    set setup_tns [total_negative_slack -max]
    set hold_tns [total_negative_slack -min]
    if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
        fail "no constrained path (setup $setup_wns, hold $hold_wns)"
    }
    report_checks -path_delay max -format end -group_path_count 5
    report_checks -path_delay min -format end -group_path_count 5
    if {$setup_wns < 0} {
        report_checks -path_delay max -fields {slew cap fanout} -digits 3
    }
    if {$hold_wns < 0} {
        report_checks -path_delay min -fields {slew cap fanout} -digits 3
    }
    if {$mode eq $scan_enable_mode} {
        set enable_setup [port_slack $scan_enable_port max]
        set enable_hold [port_slack $scan_enable_port min]
        puts [format "flat_timing: ENABLE %s %s %.4f %.4f" $mode $corner $enable_setup $enable_hold]
    }
    puts [format "flat_timing: RESULT %s %s %.4f %.4f %.4f %.4f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    exit 0
}

# Every mode at every corner
# Several corners in one session mix their latencies on generated clocks,
# so each pair runs in a session of its own, as in sign-off.
set modes [setting MODES {func shift}]
set corners [setting CORNERS {slow fast}]
set results {}
set enables {}
set broken 0
foreach mode $modes {
    foreach corner $corners {
        puts "flat_timing: starting $mode $corner"
        lassign [run_session $this_script [list FLAT_SESSION "$mode $corner"]] status output
        if {!$status && [regexp -line {^flat_timing: RESULT (.*)$} $output -> line]} {
            lappend results $line
        } else {
            incr broken
            continue
        }
        if {$mode eq $scan_enable_mode} {
            if {[regexp -line {^flat_timing: ENABLE (.*)$} $output -> line]} {
                lappend enables $line
            } else {
                incr broken
            }
        }
    }
}
if {$broken} {
    puts "flat_timing: FAIL cannot run: $broken of [expr {[llength $modes] * [llength $corners]}] sessions gave no result"
    exit 2
}

# Slack by mode and corner
set misses 0
puts [format "flat_timing: %-6s %-5s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach line $results {
    lassign $line mode corner setup_wns setup_tns hold_wns hold_tns
    set verdict [expr {$setup_wns < 0 || $hold_wns < 0 ? "miss" : "met"}]
    puts [format "flat_timing: %-6s %-5s %10.3f %10.3f %10.3f %10.3f  %s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
    if {$verdict eq "miss"} {
        incr misses
    }
}
foreach line $enables {
    lassign $line mode corner enable_setup enable_hold
    puts [format "flat_timing: %s in %s at %s: setup %.3f ns, hold %.3f ns" $scan_enable_port $mode $corner $enable_setup $enable_hold]
}
set worst_setup [tcl::mathfunc::min {*}[lmap line $results {lindex $line 2}]]
set worst_hold [tcl::mathfunc::min {*}[lmap line $results {lindex $line 4}]]
set summary [format "worst setup %.3f ns, worst hold %.3f ns over %d sessions" $worst_setup $worst_hold [llength $results]]
if {$misses} {
    puts "flat_timing: FAIL $summary, $misses negative"
    exit 1
}
puts "flat_timing: PASS $summary"
exit 0
