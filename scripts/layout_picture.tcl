# Layout picture
#
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_DEF is the layout, PICTURE_LEFS the
# views it needs (a hardened block's without its supply pins), PICTURE_PNG the picture and PICTURE_WIDTH its width in pixels. With
# PICTURE_SIGNAL_WIRES set to off, only cells, macros and pins are drawn.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Take the supply straps and rings off the picture
#
# The display controls do not reach a picture saved in batch, and the TopMetal2 straps would
# hide the placement, so the special wires are deleted from the database that was read.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
        incr removed
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
            incr removed
        }
    }
}
puts "picture: $removed supply wires and pins left out"

# Leave out the signal wires too where asked
if {[info exists ::env(PICTURE_SIGNAL_WIRES)] && $::env(PICTURE_SIGNAL_WIRES) eq "off"} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "picture: signal wires left out"
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
