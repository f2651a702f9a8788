# Station queue views for the top

source [file join [file dirname [info script]] .. common stage.tcl]

# Time the placed partition in mode func, from the constraints without port drivers
open_stage 7_detail_place 0
estimate_parasitics -placement

# Keep the top's wires off the signal layers over the whole partition
#
# The placed partition has few wires yet, and its own routing will fill Metal1 to Metal5. On
# TopMetal1 the abstract keeps only the straps, which are the supply pins.
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [split $routing_layers -] bottom_layer highest_layer
set tech [[ord::get_db] getTech]
set blocked 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $bottom_layer] getRoutingLevel] && $level <= [[$tech findLayer $highest_layer] getRoutingLevel]} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        incr blocked
    }
}
puts "views: $blocked signal layers blocked over the partition"

# Write the abstract and the slow timing model
#
# These come from the placed database with ideal clocks, so they stand in for the routed views
# until those exist, and the model leaves out the partition's own clock tree.
write_abstract_lef $build/$design.lef
write_timing_model -library_name ${design}_slow $build/${design}_slow.lib
puts "views: wrote $build/$design.lef and $build/${design}_slow.lib"
