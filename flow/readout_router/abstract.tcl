# Readout router abstract for the chip

source [file join [file dirname [info script]] .. common stage.tcl]
read_db $build/final.odb

# Find the layer of the supply pins
set block [ord::get_db_block]
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {[llength $supply_layers] != 1} {
    error "abstract: expected the supply pins on one layer, found '$supply_layers'"
}
set tech [[ord::get_db] getTech]
set supply_level [[$tech findLayer $supply_layers] getRoutingLevel]

# Keep the chip's wires off every layer below the supply pins
#
# Signals fill Metal1 to Metal5, and TopMetal1 holds the core straps of the spine and the east
# channel beside the partitions' own straps, so each of these is closed over the whole block.
# TopMetal2 holds only the supply straps, which are the pins, and stays open between them.
set die [$block getDieArea]
set blocked {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} {
        continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    lappend blocked [$layer getName]
}
puts "abstract: blocked $blocked over the block, supply pins on $supply_layers"

# Write the abstract without growing the shapes
#
# The writer grows every shape before it merges them. At the default growth the TopMetal2 straps,
# 5 um apart within a pair and 60.6 um between pairs, merged into one obstruction over nearly the
# whole block and its supply pins. Without growth the obstructions there are the straps as drawn,
# and the layers below are closed whole anyway.
write_abstract_lef -bloat_factor 0 $build/$design.lef
puts "abstract: wrote $build/$design.lef"
