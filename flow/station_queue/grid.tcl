# Station queue power grid

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage 3_scan_swap

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
#
# Metal1 rails feed the rows, and TopMetal1 straps, which become the partition's supply pins, feed
# the rails through stacked vias. The top joins these pins from its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Build the SRAM grid
#
# The SRAMs bring VDD!, VDDARRAY! and VSS! as upright Metal4 shapes that the core grid never
# reaches. Metal5 straps run across them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
