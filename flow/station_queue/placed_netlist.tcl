# Station queue placed netlist

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage 7_detail_place

# Write the scan-stitched netlist for the equivalence check
write_verilog $build/7_detail_place.v
puts "placed netlist: wrote $build/7_detail_place.v"
