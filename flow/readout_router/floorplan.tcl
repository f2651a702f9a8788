# Readout router floorplan

source [file join [file dirname [info script]] stage.tcl]

# Read the netlist
read_physical
read_lef $partition_lef
read_slow_corner
read_liberty $partition_lib
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Size the die from the partition column
#
# The core holds the spine, the partition column with its channels, and the east channel. Widths
# are whole sites and the height whole rows, so that every macro edge lands on the row grid.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_site [$lib findSite $site]
    }
}
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]
set column_height [expr {4 * $partition_height + 3 * $partition_channel}]
set core_height [expr {$row_height * ceil($column_height / $row_height)}]
set core_width [expr {$site_width * ceil(($spine_width + $partition_width + $east_channel) / $site_width)}]
set core_left [expr {$site_width * ceil($core_margin / $site_width)}]
set core_bottom [expr {$row_height * ceil($core_margin / $row_height)}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "floorplan: core %.2f x %.2f um, partitions %.2f x %.2f um" \
    $core_width $core_height $partition_width $partition_height]

# Make the tracks
source [file join [file dirname [info script]] .. common tracks.tcl]

# Place the partitions in a column east of the spine, station 0 at the north
set partition_x [expr {$core_left + $spine_width}]
set partition_tops {}
foreach name $partitions {
    set index [lsearch $partitions $name]
    set top [expr {$core_top - $index * ($partition_height + $partition_channel)}]
    set y [expr {$top - $partition_height}]
    place_macro -macro_name $name -location [list $partition_x $y] -orientation $partition_orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend partition_tops $top
}

# Place the map SRAMs against the west core edge
#
# Turned a quarter, each SRAM is 191 um wide and 784 um tall, with its pins on the east edge, where
# its lane's logic sits. Lanes 2 and 0 stand at the north end and lanes 1 and 3 at the south end,
# which leaves the middle of the spine, at the level of the core_clk pin, to the filter, the lane
# FIFOs, the register port and the trunk root.
set sram [$db findMaster [lindex $macro_masters 0]]
set sram_width [microns [$sram getHeight]]
set sram_height [microns [$sram getWidth]]
set sram_y [dict create \
    2 [expr {$core_top - $sram_height}] \
    0 [expr {$core_top - 2 * $sram_height - $sram_gap}] \
    1 [expr {$core_bottom + $sram_height + $sram_gap}] \
    3 $core_bottom]
foreach lane $sram_lanes {
    set inst [find_instance [$sram getName] "*lane$lane.*"]
    set y [expr {$row_height * floor(([dict get $sram_y $lane] - $core_bottom) / $row_height) + $core_bottom}]
    dict set sram_y $lane $y
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $sram_orientation -exact
    $inst setPlacementStatus FIRM
}
set middle_bottom [expr {[dict get $sram_y 1] + $sram_height}]
set middle_top [dict get $sram_y 0]
set middle_centre [expr {($middle_bottom + $middle_top) / 2}]
puts [format "floorplan: middle of the spine from %.1f to %.1f um, %.0f um tall" \
    $middle_bottom $middle_top [expr {$middle_top - $middle_bottom}]]

# Cut the rows inside the macro halos
#
# The kit's cells tie their own wells, so no tap cells are placed. The halo keeps cells off the
# SRAM pin edges and the partition ports, and it empties the 20 um channels between partitions,
# which are left to the wires that cross from the spine to the east channel.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold the middle of the spine to its density limit
#
# The filter, lane FIFOs and register port draw to the middle from all four lanes and the core_clk
# pin. A partial blockage keeps the placer from packing them beyond the limit, which leaves room
# for the trunk root and the buffers that come with the tree.
create_blockage -region [list $core_left [expr {$middle_bottom + $macro_halo}] $partition_x [expr {$middle_top - $macro_halo}]] \
    -max_density $middle_density_limit

# Put the clock pins at the trunk roots
#
# core_clk enters at the middle of the west edge, level with the middle of the spine, where its
# trunk splits north and south. rd_clk enters at the middle of the east edge, between stations 1
# and 2, where its trunk splits along the east channel.
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list 0 $middle_centre] -force_to_die_boundary
place_pin -pin_name rd_clk -layer $clock_pin_layer -force_to_die_boundary \
    -location [list [expr {$core_right + $core_left}] [expr {$core_bottom + $core_height / 2}]]

# Place the other pins by edge
#
# West: the neighbor lanes beside the SRAMs of lanes 2 and 3, which take them, and the track-finder
# lanes, the register port and the resets in the middle, tf0 toward lane 0 and tf1 toward lane 1.
# East: rd_rst_n in the middle, and each station port beside its partition, where its slice sits.
# Scan ports go with their chains.
proc pin_names {patterns} {
    return [lmap port [get_ports $patterns] { get_name $port }]
}
proc pin_span {centre half} {
    return [format "%.2f-%.2f" [expr {$centre - $half}] [expr {$centre + $half}]]
}
set north_centre [expr {[dict get $sram_y 2] + $sram_height / 2}]
set south_centre [expr {[dict get $sram_y 3] + $sram_height / 2}]
set middle_half [expr {($middle_top - $middle_bottom) / 2 - $macro_halo}]
set lane_span [expr {$middle_half / 3}]
set_io_pin_constraint -pin_names [pin_names $west_north_pins] -region left:[pin_span $north_centre $neighbor_pin_half]
set_io_pin_constraint -pin_names [pin_names $west_south_pins] -region left:[pin_span $south_centre $neighbor_pin_half]
set_io_pin_constraint -pin_names [pin_names $west_lane0_pins] \
    -region left:[pin_span [expr {$middle_top - $macro_halo - $lane_span}] $lane_span]
set_io_pin_constraint -pin_names [pin_names $west_lane1_pins] \
    -region left:[pin_span [expr {$middle_bottom + $macro_halo + $lane_span}] $lane_span]
set_io_pin_constraint -pin_names [pin_names $west_middle_pins] -region left:[pin_span $middle_centre $lane_span]
set_io_pin_constraint -pin_names [pin_names $east_middle_pins] -region right:[pin_span [expr {$core_bottom + $core_height / 2}] 10]
foreach name $partitions top $partition_tops {
    set_io_pin_constraint -pin_names [pin_names [dict get $station_pins $name]] \
        -region right:[pin_span [expr {$top - $partition_height / 2}] [expr {$partition_height / 2 - $station_pin_margin}]]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Keep the order of release 1.1 along each edge
#
# The placer's places stand; the pins take them in 1.1's order, so that the pin order at the new
# outline is 1.1's.
source [file join [file dirname [info script]] .. common keep_pin_order.tcl]
source [file join [file dirname [info script]] pin_order.tcl]
keep_pin_order $pin_order

# Keep the pin places of release 2.1
#
# The block replaces release 2.1 in the chip, so every signal pin stays where 2.1 has it, which is
# also 2.0's place and keeps 1.1's order.
source [file join [file dirname [info script]] .. common keep_pin_places.tcl]
source [file join [file dirname [info script]] pin_places.tcl]
keep_pin_places $pin_places

save_stage 1_floorplan
