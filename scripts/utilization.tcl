# Utilization of a placed or final database

set final_target 52.0
set final_tolerance 2.0
set channel_limit 30.0

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "utilization: pass  $name: $detail"
    } else {
        puts "utilization: FAIL  $name: $detail"
        incr failures
    }
}

proc stop {message} {
    puts "utilization: $message"
    puts "UTILIZATION FAIL"
    exit 1
}

# Area of the union of rectangles, in square database units
proc union_area {boxes} {
    set edges {}
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set covered 0.0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$top eq "" || $y1 > $top} {
                set covered [expr {$covered + $y2 - $y1}]
                set top $y2
            } elseif {$y2 > $top} {
                set covered [expr {$covered + $y2 - $top}]
                set top $y2
            }
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

# Overlap of a rectangle with a region
proc overlap {box region} {
    lassign $box x1 y1 x2 y2
    lassign $region rx1 ry1 rx2 ry2
    set dx [expr {min($x2, $rx2) - max($x1, $rx1)}]
    set dy [expr {min($y2, $ry2) - max($y1, $ry1)}]
    if {$dx <= 0 || $dy <= 0} {
        return {}
    }
    return [list [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}] [expr {min($x2, $rx2)}] [expr {min($y2, $ry2)}]]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read the inputs
foreach name {UTIL_DEF UTIL_SETTINGS UTIL_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set stage $::env(UTIL_STAGE)
if {$stage ni {placed final}} {
    stop "stage '$stage' is neither placed nor final"
}
foreach path [list $::env(UTIL_DEF) $::env(UTIL_SETTINGS)] {
    if {![file isfile $path]} {
        stop "missing input $path"
    }
}
if {[catch {source $::env(UTIL_SETTINGS)} message]} {
    stop "cannot read the settings $::env(UTIL_SETTINGS): $message"
}
foreach name {design macro_masters macro_halo} {
    if {![info exists $name]} {
        stop "the settings set no $name"
    }
}
set is_top [info exists partition_master]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro $macro_masters {
    lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}
if {$is_top} {
    lappend lefs $partition_lef
}
foreach lef $lefs {
    if {![file isfile $lef]} {
        stop "missing LEF $lef"
    }
    read_lef $lef
}
if {[catch {read_def $::env(UTIL_DEF)} message]} {
    stop "cannot read $::env(UTIL_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    stop "$::env(UTIL_DEF) holds no block $design"
}
set micron [$block getDbUnitsPerMicron]
set square [expr {double($micron) * $micron}]
set halo [expr {round($macro_halo * $micron)}]
puts "utilization: $design, $stage database $::env(UTIL_DEF), halo $macro_halo um"

# Sort the instances
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    stop "the database has no rows, so no core area"
}
set macros {}
set keepouts {}
set cells {}
set unplaced 0
set left_aside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
        lassign [box_of $inst] x1 y1 x2 y2
        set keepout [overlap [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] $core_box]
        if {$keepout ne ""} {
            lappend keepouts $keepout
        }
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {_(fill|decap|tap)} [$master getName]]} {
        incr left_aside
    } elseif {[string match CORE* [$master getType]]} {
        lappend cells $inst
    } else {
        stop "[$inst getName] is a [$master getType] cell ([$master getName]), which the count does not place"
    }
}
if {$unplaced} {
    stop "$unplaced instances are not placed"
}
if {[llength $cells] == 0} {
    stop "no standard cell in the database"
}

# Standard-cell area over the core less macros and halos
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set keepout_area [union_area $keepouts]
set free_area [expr {$core_area - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: core %.0f um2, %d macros with halos %.0f um2, %.0f um2 left for cells" \
    [expr {$core_area / $square}] [llength $macros] [expr {$keepout_area / $square}] [expr {$free_area / $square}]]
puts [format "utilization: %d standard cells, %.0f um2, %d fill, decap and tap cells aside" \
    [llength $cells] [expr {$cell_area / $square}] $left_aside]
set summary [format "%.1f%% of the core less macros and halos" $utilization]
if {$is_top} {
    puts "utilization: $summary (reported only at the top)"
} elseif {$stage eq "final"} {
    verdict "final database" [expr {abs($utilization - $final_target) <= $final_tolerance}] \
        [format "%s, target %.0f%% within %.0f points" $summary $final_target $final_tolerance]
} else {
    puts [format "utilization: %s at placement, reported only, the final target being %.0f%% within %.0f points" \
        $summary $final_target $final_tolerance]
}

# Channels between the partitions
if {$is_top} {
    set column {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend column $inst
        }
    }
    if {[llength $column] != [llength $partitions]} {
        stop "[llength $column] instances of $partition_master, the settings list [llength $partitions]"
    }
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
        set channel [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($micron)}]
        verdict "channel between [$upper getName] and [$lower getName]" [expr {$channel > 0 && $channel <= $channel_limit}] \
            [format "%.2f um, at most %.0f um" $channel $channel_limit]
    }

    # Middle of the spine between the lane 0 and lane 1 map SRAMs
    foreach lane {0 1} {
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] in $macro_masters && [string match "*lane$lane.*" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            stop "[llength $found] map SRAMs of lane $lane"
        }
        set lane_sram($lane) [lindex $found 0]
    }
    set spine_east [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] xMin}]]
    set middle [list [$core xMin] [expr {[[$lane_sram(1) getBBox] yMax] + $halo}] \
        [expr {$spine_east - $halo}] [expr {[[$lane_sram(0) getBBox] yMin] - $halo}]]
    lassign $middle mx1 my1 mx2 my2
    if {$mx2 <= $mx1 || $my2 <= $my1} {
        stop "the middle of the spine is empty between [$lane_sram(1) getName] and [$lane_sram(0) getName]"
    }
    set middle_keepouts {}
    foreach keepout $keepouts {
        set part [overlap $keepout $middle]
        if {$part ne ""} {
            lappend middle_keepouts $part
        }
    }
    set middle_free [expr {double($mx2 - $mx1) * ($my2 - $my1) - [union_area $middle_keepouts]}]
    set middle_cells 0.0
    foreach inst $cells {
        set part [overlap [box_of $inst] $middle]
        if {$part ne ""} {
            lassign $part x1 y1 x2 y2
            set middle_cells [expr {$middle_cells + double($x2 - $x1) * ($y2 - $y1)}]
        }
    }
    set middle_utilization [expr {100.0 * $middle_cells / $middle_free}]
    verdict "middle of the spine" [expr {$middle_utilization <= $middle_density_limit}] \
        [format "%.1f%% of %.0f x %.0f um between %s and %s, at most %d%%" $middle_utilization \
            [expr {($mx2 - $mx1) / double($micron)}] [expr {($my2 - $my1) / double($micron)}] \
            [$lane_sram(1) getName] [$lane_sram(0) getName] $middle_density_limit]
}

if {$failures} {
    puts "utilization: $failures checks failed"
    puts "UTILIZATION FAIL"
    exit 1
}
puts "UTILIZATION PASS"
exit 0
