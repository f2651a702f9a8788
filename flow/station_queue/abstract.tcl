# Station queue abstract for the top

source [file join [file dirname [info script]] .. common stage.tcl]
read_db $build/final.odb

# Keep the top's wires off the signal layers over the whole partition
#
# The partition's own wires fill Metal1 to Metal5. On TopMetal1 the abstract keeps only the straps,
# which are the supply pins.
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [split $routing_layers -] bottom_layer highest_layer
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_layer] getRoutingLevel]
set blocked 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        incr blocked
    }
}
puts "abstract: $blocked signal layers blocked over the partition"

write_abstract_lef $build/$design.lef
puts "abstract: wrote $build/$design.lef"
