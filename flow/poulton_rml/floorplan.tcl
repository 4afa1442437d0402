# poulton_rml floorplan

set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]

# Find the partitions and store macros by master
set partitions {}
set stores {}
foreach inst [$layout getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::partition_master} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {$master eq $::store_master} {
    lappend stores [list [$inst getName] $inst]
  }
}
if {[llength $partitions] != 4 || [llength $stores] != 4} {
  error "floorplan: expected 4 $::partition_master and 4 $::store_master, found [llength $partitions] and [llength $stores]"
}
set partitions [lmap item [lsort -dictionary -index 0 $partitions] { lindex $item 1 }]
set stores [lmap item [lsort -dictionary -index 0 $stores] { lindex $item 1 }]
puts "floorplan: partitions [lmap inst $partitions { $inst getName }]"
puts "floorplan: store macros [lmap inst $stores { $inst getName }]"

# Read the outlines
set partition_cell [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_cell getWidth] / double($dbu)}]
set partition_height [expr {[$partition_cell getHeight] / double($dbu)}]
set store_cell [[lindex $stores 0] getMaster]
set store_width [expr {[$store_cell getWidth] / double($dbu)}]
set store_height [expr {[$store_cell getHeight] / double($dbu)}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::place_site]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} { expr {round($value / $step) * $step} }

# Derive the die from the partition outline and the aspect ratio
# The side margins are rounded up to whole sites, so that the channel between
# the columns stays within its limit.
set band_height [expr {2 * $::port_gap + 2 * $store_height + $::store_channel}]
set die_height [expr {ceil((2 * $partition_height + 2 * $::edge_space + $band_height) / $row_height - 1e-6) * $row_height}]
set die_width [snap [expr {$die_height / $::die_aspect}] $site_width]
set side_margin [expr {ceil(($die_width - 2 * $partition_width - $::column_channel) / 2.0 / $site_width - 1e-6) * $site_width}]
set channel [expr {$die_width - 2 * $side_margin - 2 * $partition_width}]
puts [format "floorplan: die %.2f x %.2f um (%.4f:1), side margins %.2f, column channel %.2f, band %.2f" \
  $die_width $die_height [expr {$die_height / $die_width}] $side_margin $channel $band_height]

# Keep rows out of the strips along the north and south edges
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $::edge_space $die_width [expr {$die_height - $::edge_space}]] -site [$site getName]

# Place the partitions, north pair R0 and south pair MX, ports facing the band
set west_x $side_margin
set east_x [expr {$side_margin + $partition_width + $channel}]
set south_y $::edge_space
set north_y [expr {$die_height - $south_y - $partition_height}]
set slots [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach inst $partitions slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Place the store macros in two facing rows, flush with the column channel
set band_bottom [expr {$south_y + $partition_height}]
set band_top $north_y
set south_row_y [snap [expr {$band_bottom + $::port_gap}] $row_height]
set north_row_y [expr {$band_top - $::port_gap - $store_height}]
set store_west_x [expr {floor(($west_x + $partition_width - $store_width) / $site_width) * $site_width}]
set store_east_x $east_x
set slots [list \
  [list $store_west_x $north_row_y R0] [list $store_east_x $north_row_y R0] \
  [list $store_west_x $south_row_y MX] [list $store_east_x $south_row_y MX]]
foreach inst $stores slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Fix the macros and give them keep-outs
lassign $::macro_halo halo_x halo_y
foreach inst [concat $partitions $stores] {
  $inst setPlacementStatus FIRM
  $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Cut the rows under the macros and their keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place the store's read registers under their macro pins
# The macro's clock to output takes 6.5 ns of the period at the slow corner, and
# each output may drive only 64 fF, so its register stands in the first two rows
# outside the keep-out, beside the pin. Neighbouring bits alternate between the
# two rows, which leaves room for the scan twin of every register.
set core_y [expr {[[$layout getCoreArea] yMin] / double($dbu)}]
foreach inst $stores {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {floor(([$box yMin] / double($dbu) - $halo_y - $core_y) / $row_height + 1e-6)}]
    set register_rows [list [expr {$edge - 1}] [expr {$edge - 2}]]
  } else {
    set edge [expr {ceil(([$box yMax] / double($dbu) + $halo_y - $core_y) / $row_height - 1e-6)}]
    set register_rows [list $edge [expr {$edge + 1}]]
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [list [expr {[[$iterm getBBox] xCenter] / double($dbu)}] $iterm]
    }
  }
  set count 0
  foreach entry [lsort -real -index 0 $outputs] {
    lassign $entry pin_x iterm
    set register ""
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "D"} { set register [$sink getInst] }
    }
    if {$register eq ""} {
      puts "floorplan: [$inst getName]/[[$iterm getMTerm] getName] drives no register directly"
      continue
    }
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set x [expr {floor(($pin_x - $width / 2.0) / $site_width) * $site_width}]
    set y [expr {$core_y + [lindex $register_rows [expr {$count % 2}]] * $row_height}]
    set row_orient N
    foreach row [$layout getRows] {
      if {abs([lindex [$row getOrigin] 1] / double($dbu) - $y) < 1e-3} { set row_orient [$row getOrient] }
    }
    place_inst -name [$register getName] -location [list $x $y] -orientation $row_orient -status FIRM
    incr count
  }
  puts "floorplan: $count read registers placed beside [$inst getName]"
}

# Keep logic near the band
# Outside the band, logic may stand in the side margins and the column channel
# only within a short reach of it. Farther out, these strips carry the clock
# trunk, the reset and the APB and test wires, and a cell there would pull its
# wires across or around a partition. Soft blockages still take the repeaters
# that those wires need.
set channel_x0 [expr {$west_x + $partition_width}]
set channel_x1 $east_x
set strips [list [list 0 $west_x] [list $channel_x0 $channel_x1] \
  [list [expr {$east_x + $partition_width}] $die_width]]
foreach strip $strips {
  lassign $strip x0 x1
  create_blockage -soft -region [list $x0 $south_y $x1 [expr {$band_bottom - $::band_reach}]]
  create_blockage -soft -region [list $x0 [expr {$band_top + $::band_reach}] $x1 [expr {$north_y + $partition_height}]]
}

# Make the routing tracks on the cells' grid
source $::platform/make_tracks.tcl

# Place the pins by interface
set band_low [expr {$south_row_y}]
set band_high [expr {$north_row_y + $store_height}]
set_io_pin_constraint -pin_names [get_ports {edge_*}] -region left:${band_low}-${band_high}
set_io_pin_constraint -pin_names [get_ports {mark_*}] -region right:${band_low}-${band_high}
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
  -region top:${channel_x0}-${channel_x1}
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}] \
  -region bottom:${channel_x0}-${channel_x1}
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:0-$::clock_corner_span
place_pins -hor_layers $::pin_layers_horizontal -ver_layers $::pin_layers_vertical -corner_avoidance 2

# Connect the supplies
flow_global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid, fed from TopMetal2
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $::core_strap_width -pitch $::core_strap_pitch \
  -offset [expr {$::core_strap_pitch / 4.0}]
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $::top_strap_width -pitch $::top_strap_pitch \
  -offset [expr {$::top_strap_pitch / 4.0}]
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partition_grid -macro -cells $::partition_master -halo $::partition_grid_halo
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# Strap the store macros' Metal4 supply pins on Metal5
define_pdn_grid -name store_grid -macro -cells $::store_master -halo $::store_grid_halo
add_pdn_stripe -grid store_grid -layer Metal5 -width $::store_strap_width -pitch $::store_strap_pitch \
  -offset [expr {$::store_strap_pitch / 4.0}]
add_pdn_connect -grid store_grid -layers {Metal4 Metal5}
add_pdn_connect -grid store_grid -layers {Metal5 TopMetal1}

pdngen
