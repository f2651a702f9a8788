# Readout router detailed route

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 10_global_route
read_guides $build/10_global_route.guide

# Route on the tracks
set violations [route_in_detail $build/reports/route_drc.rpt]

# Repair the antennas left on the drawn wires, and route the changed nets again
set antennas [check_antennas -report_file $build/reports/antennas_routed.txt]
if {$antennas} {
    repair_antennas_everywhere
    detailed_placement
    check_placement -verbose
    set violations [route_in_detail $build/reports/route_drc.rpt]
    set antennas [check_antennas -report_file $build/reports/antennas_routed.txt]
}
puts "detail route: $violations violations, $antennas antenna violations"
report_wire_length -summary -detailed_route

save_stage 11_detail_route
