# Keep every signal pin at a given place
#
# keep_pin_places takes the dict of a level's pin_places.tcl (layer and rectangle in database
# units of each signal pin) and redraws each pin's one shape there. A signal pin that the dict
# lacks, a name that the block lacks, or an unknown layer stops the stage.

proc keep_pin_places {places} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set moved 0
    set kept 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $places $name]} {
            error "keep_pin_places: pin $name has no place"
        }
        lassign [dict get $places $name] layer_name x_low y_low x_high y_high
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "keep_pin_places: pin $name is on an unknown layer $layer_name"
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            error "keep_pin_places: pin $name has [llength $bpins] shapes"
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        if {[$box xMin] == $x_low && [$box yMin] == $y_low && [$box xMax] == $x_high && [$box yMax] == $y_high
                && [[$box getTechLayer] getName] eq $layer_name} {
            incr kept
            continue
        }
        odb::dbBPin_destroy [lindex $bpins 0]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
        $bpin setPlacementStatus PLACED
        incr moved
    }
    foreach name [dict keys $places] {
        if {[$block findBTerm $name] eq "NULL" || [$block findBTerm $name] eq ""} {
            error "keep_pin_places: the block has no pin $name"
        }
    }
    puts "keep_pin_places: $moved pins moved to their places, $kept already there"
}
