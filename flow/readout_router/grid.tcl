# Readout router power grid

source [file join [file dirname [info script]] stage.tcl]
open_top_stage 3_scan_swap

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put a TopMetal1 strap pair on the middle of the east channel
#
# The east channel is narrower than the strap pitch, so the straps are offset from the core edge
# to land one VDD and VSS pair on its rows. The same pitch gives the spine five pairs, two of which
# cross the SRAMs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition_east 0
foreach inst [instances_of $partition_master] {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
}
set channel_centre [expr {([microns $partition_east] + [microns [$core xMax]]) / 2 - [microns [$core xMin]]}]
set strap_offset [expr {fmod($channel_centre - $strap_width - $strap_spacing / 2, $strap_pitch)}]

# Build the core grid
#
# Metal1 rails feed the rows and TopMetal1 straps feed the rails through stacked vias. TopMetal2
# straps cross the whole block and are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Join the map SRAMs' Metal4 rails from the TopMetal1 straps
#
# Turned a quarter, the SRAMs' VDD!, VDDARRAY! and VSS! rails run east to west, across the upright
# TopMetal1 straps, and each crossing gets a stacked via through Metal5.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# Keep the core grid's TopMetal1 straps off the partitions
#
# The partitions keep their own TopMetal1 straps, and the abstract leaves the gaps between them
# open, so the core straps would otherwise cross the partitions wherever they clear those straps.
# A TopMetal1 obstruction over each partition holds the core straps to the spine and the east
# channel while the grid is built.
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set keepouts {}
foreach inst [instances_of $partition_master] {
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
