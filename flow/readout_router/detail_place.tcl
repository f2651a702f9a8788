# Readout router detailed placement

source [file join [file dirname [info script]] stage.tcl]
open_top_stage 6_scan_stitch

# Legalize the global placement
#
# Cells that global placement leaves over a partition are moved out before any repair, so that
# the repairs see the wires that the legal placement gives.
detailed_placement
improve_placement
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout
#
# The kit's fanout limit of 8 binds the scan enable and the resets, which reach every flop.
repair_design

# Repair setup
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_detail_place
