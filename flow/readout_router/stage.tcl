# Top stage set-up

source [file join [file dirname [info script]] .. common stage.tcl]

# Open a top stage, with the partition's slow timing view
proc open_top_stage {name} {
    global partition_lib
    read_liberty $partition_lib
    open_stage $name
}

# Convert microns to database units and back
proc dbu {microns} {
    return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}
proc microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Find the instances of a master whose names match a pattern
#
# Synthesis flattens the hierarchy with '.' or '/' between the levels and escapes the brackets of
# bus indices, so the pattern is matched against the name with every '/' read as '.' and without
# the escapes. An empty master takes every master.
proc find_instances {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$master_name ne "" && [[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[string match $pattern [string map {/ . \\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Find the one instance of a master whose name matches a pattern
proc find_instance {master_name pattern} {
    set found [find_instances $master_name $pattern]
    if {[llength $found] != 1} {
        error "found [llength $found] instances of $master_name named $pattern"
    }
    return [lindex $found 0]
}

# Centre of an instance pin, in microns
proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
