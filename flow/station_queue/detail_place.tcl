# Station queue detailed placement

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage 6_scan_stitch
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout
#
# The kit's fanout limit of 8 binds the scan enable and the resets, which reach every flop.
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_detail_place
