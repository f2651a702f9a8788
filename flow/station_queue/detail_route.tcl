# Station queue detailed route

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 9_global_route
read_guides $build/9_global_route.guide

# Route on the tracks
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Check antennas on the drawn wires
check_antennas -report_file $build/reports/antennas_routed.txt
report_wire_length -summary -detailed_route

save_stage 10_detail_route
