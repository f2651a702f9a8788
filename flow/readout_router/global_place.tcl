# Readout router global placement

source [file join [file dirname [info script]] stage.tcl]
open_top_stage 4_grid

# Spread the cells, with the timing of the functional clocks
#
# The netlist is left alone during placement. Buffers that the placer adds on its way are put
# midway along nets that cross a partition, and the cells around them follow them to the far side
# of the partition, away from both ends of their paths. Repairs come after legalization instead.
global_placement -timing_driven -density $placement_density -overflow $placement_overflow \
    -keep_resize_below_overflow 0

# Lift the density limit of the middle of the spine
#
# The detailed placer takes a partial blockage for a full one and would empty the middle of the
# spine, so the limit is removed once the cells are spread under it.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

save_stage 5_global_place
