# Station queue global placement

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage 4_grid

# Spread the cells, with the timing of the functional clocks
global_placement -timing_driven -density $placement_density

save_stage 5_global_place
