# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::scan_enable]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    puts "scan: the design has no $::scan_enable port"
    exit 1
}
set scan_enable [$enable_port getNet]

# Plain flops and their scan twins
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Put the twin in place of each flop, on the same nets and at the same place
# The twin has two more pins, so the master can't be swapped in place: the
# flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
        continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set orientation [$inst getOrient]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
        $flop setOrient $orientation
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# Hold every clock gate's test enable on the scan enable
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr moved
    }
}
puts "scan: $gates clock gates, $moved test enables moved onto [$scan_enable getName]"
