# Picture of the ECO'd region
#
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_DEF is the ECO'd layout, PICTURE_LEFS
# its views, PICTURE_CELLS a file with the names of the new cells, PICTURE_AREA the region in um
# (x0 y0 x1 y1), PICTURE_PNG the picture and PICTURE_WIDTH its width in pixels.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out every wire and the supply pins, so that the cells show
set block [ord::get_db_block]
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
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Keep the new cells alone among the standard cells
#
# Highlights do not reach a picture saved in batch, so the other standard cells and the fillers
# are taken out of the database that was read, and the macros stay for orientation.
set file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
        puts "picture: no cell $name in the layout"
        puts "PICTURE FAIL"
        exit 1
    }
}
set kept [dict create]
foreach name $names {
    dict set kept $name 1
}
set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "picture: [llength $names] new cells drawn, $removed other cells left out"

save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
