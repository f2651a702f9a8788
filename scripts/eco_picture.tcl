# Picture of the ECO's spares and wiring
#
# Run with QT_QPA_PLATFORM=offscreen. PICTURE_DEF is the ECO'd layout, PICTURE_LEFS its views,
# PICTURE_CELLS a file with the names of the used spares, PICTURE_AREA the region in um
# (x0 y0 x1 y1), PICTURE_PNG the picture and PICTURE_WIDTH its width in pixels.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Read the used spares
set file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {![llength $names]} {
    puts "picture: $::env(PICTURE_CELLS) names no cell"
    puts "PICTURE FAIL"
    exit 1
}
set kept [dict create]
set nets [dict create]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "picture: no cell $name in the layout"
        puts "PICTURE FAIL"
        exit 1
    }
    dict set kept $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![string match spare_*_tie*_net [$net getName]]} {
            dict set nets [$net getName] 1
        }
    }
}

# Keep the spares' own nets and the macros, and leave out every other wire and cell
#
# Highlights do not reach a picture saved in batch, so what is not drawn is taken out of the
# database that was read. The grid and the supply pins go too, so that the wires show.
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $nets [$net getName]]} {
        odb::dbWire_destroy $wire
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "picture: [llength $names] used spares and [dict size $nets] of their nets drawn, $removed other cells left out"

save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
