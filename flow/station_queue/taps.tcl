# Station queue rows around the macros

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage 1_floorplan

# Cut the rows inside the SRAM halos
#
# The kit's cells tie their own wells, so no tap cells are placed. Cutting the rows keeps standard
# cells out of the halos, where the SRAM pins need the room for access.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_taps
