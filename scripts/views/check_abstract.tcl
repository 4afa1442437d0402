# Read-back of a level's LEF and Liberty

set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set work $::env(WORK_DIR)
if {![info exists ::env(CORE_PERIOD)]} {
    puts "check_abstract: FAIL cannot run: CORE_PERIOD gives no period for clk"
    exit 1
}
set core_period $::env(CORE_PERIOD)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc fail {message} {
    puts "check_abstract: FAIL $message"
    exit 1
}

# Read the kit and the views, stopping at the first fault
foreach {command file} [list read_lef $platform/lef/sg13g2_tech.lef read_lef $platform/lef/sg13g2_stdcell.lef \
                            read_lef $views/$level/$level.lef \
                            read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib \
                            read_liberty $views/$level/${level}_$corner.lib] {
    if {[catch {$command $file} message]} {
        fail "$command $file: $message"
    }
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "$level.lef holds no macro $level"
}
set library [get_libs -quiet ${level}_$corner]
if {$library eq "" || [get_lib_cells -quiet ${level}_$corner/$level] eq ""} {
    fail "${level}_$corner.lib holds no cell $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "check_abstract: %s.lef: macro %s, %.2f x %.2f um, class %s, %d pins" $level $level $width $height \
          [$master getType] [llength [$master getMTerms]]]

# Sort the pins by side and layer
set sides {}
set buses {}
set directions {}
foreach term [$master getMTerms] {
    set name [$term getName]
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set gaps [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
            set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            if {[$term getSigType] in {POWER GROUND}} {
                set side "supply"
            }
            dict lappend sides "$side $layer [$term getSigType]" [list $name $x $y]
            break
        }
        break
    }
    if {[$term getSigType] ni {POWER GROUND}} {
        set io [string tolower [$term getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict set directions $bus $io
            dict lappend buses $bus $bit
        } else {
            dict set directions $name $io
            dict set buses $name {}
        }
    }
}
dict for {key pins} $sides {
    lassign $key side layer use
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    puts [format "check_abstract: %-6s %-9s %-6s %4d pins, x %.2f to %.2f, y %.2f to %.2f" $side $layer $use [llength $pins] \
              [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Write a wrapper that places the level as a block
set ports {}
set declarations {}
set connections {}
foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set range ""
    if {[llength $bits]} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports $bus
    lappend declarations "  [dict get $directions $bus] $range$bus;"
    lappend connections "    .$bus\($bus\)"
}
set wrapper $work/${level}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${level}_wrapper ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
if {[catch {read_verilog $wrapper; link_design ${level}_wrapper} message]} {
    fail "linking a wrapper of $level: $message"
}
puts "check_abstract: linked ${level}_wrapper around $level with [llength $ports] ports"

# Place the block in a floorplan of its own
# The margins are whole sites (0.48 um) and rows (3.78 um).
set margin_x 20.16
set margin_y 22.68
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]] -site CoreSite
set instance [[ord::get_db_block] findInst u_block]
$instance setOrigin [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
puts [format "check_abstract: placed u_block at (%.2f, %.2f) to (%.2f, %.2f)" [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

# Time the block's clock-to-output arcs with no load
# An ideal clock leaves out the clock tree path that the view carries inside
# the block, so the arcs are taken with the clock propagated and the tree path
# is the difference.
create_clock -name clk -period $core_period [get_ports clk]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

proc output_arrivals {} {
    sta::worst_slack_cmd max
    set found {}
    foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
        set pin [sta::get_port_pin_error port [get_ports $port]]
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $late eq "" || $early eq "NULL" || $early eq ""} {
            continue
        }
        dict set found $port [list [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]]
    }
    return $found
}

set ideal [output_arrivals]
set_propagated_clock [all_clocks]
set propagated [output_arrivals]
if {![dict size $propagated]} {
    fail "${level}_$corner.lib gives no output an arc from clk"
}
set port [lindex [dict keys $propagated] 0]
lassign [dict get $propagated $port] early late
lassign [dict get $ideal $port] ideal_early ideal_late
puts [format "check_abstract: %s at %s ns: %d outputs timed from clk, clk to %s rise %.3f ns late, %.3f ns early" \
          $corner $core_period [dict size $propagated] $port $late $early]
puts [format "check_abstract: %s: clock tree path inside the view %.3f to %.3f ns" $corner \
          [expr {$early - $ideal_early}] [expr {$late - $ideal_late}]]
puts [format "check_abstract: RESULT %s %s %.4f" $corner $port $late]
