# Readout router clock trunks

source [file join [file dirname [info script]] stage.tcl]
open_top_stage 7_detail_place

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the lanes of the trunks
#
# The core_clk trunk runs up the spine halfway between the map SRAMs and the partition column, and
# the rd_clk trunk up the middle of the east channel.
set column_west [$core xMax]
set column_east [$core xMin]
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_east [expr {max($column_east, [$box xMax])}]
}
set sram_east [$core xMin]
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
    }
}
set spine_lane [expr {([microns $sram_east] + [microns $column_west]) / 2}]
set east_lane [expr {([microns $column_east] + $macro_halo + [microns [$core xMax]]) / 2}]
set spine_edge [expr {[microns $column_west] - $macro_halo - $trunk_edge_clearance}]
set east_edge [expr {[microns $column_east] + $macro_halo + $trunk_edge_clearance}]
puts [format "clock trunk: spine lane at x %.1f um, east lane at x %.1f um" $spine_lane $east_lane]

# Find the channel between partitions nearest a height
proc nearest_channel {y} {
    global block partitions
    set best ""
    foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
        set centre [microns [expr {([[[$block findInst $upper] getBBox] yMin] + [[[$block findInst $lower] getBBox] yMax]) / 2}]]
        if {$best eq "" || abs($centre - $y) < abs($best - $y)} {
            set best $centre
        }
    }
    return $best
}

# Add a trunk buffer at a point, driven from a net, and return its output net
#
# Every trunk cell is named trunk_CLOCK_PLACE, which the tree stage finds them by, and its net
# trunk_net_CLOCK_PLACE. A net named as a cell loses its parasitics in the sign-off timer, which
# reads the net's inner nodes as pins of that cell.
set trunk_cells {}
proc add_buffer {master_name name x y input} {
    global block db trunk_cells
    set inst [odb::dbInst_create $block [$db findMaster $master_name] trunk_$name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block trunk_net_$name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    lassign [nearest_site $x $y [$inst getMaster]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    return $output
}

# Drive a far point through evenly spaced repeaters
proc add_wire {name from_x from_y to_x to_y repeaters input} {
    global trunk_buffer_master
    set net $input
    for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set x [expr {$from_x + $share * ($to_x - $from_x)}]
        set y [expr {$from_y + $share * ($to_y - $from_y)}]
        set net [add_buffer $trunk_buffer_master ${name}_repeater$index $x $y $net]
    }
    return $net
}

# Find the centre of an instance, in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Build balanced branches from a point on the lane to a set of gates
#
# The gates are halved by height until a half holds two at most, and a buffer on the lane at the
# middle of each half drives it. Both halves of a split get the same number of repeaters, set by
# the longer, so that every gate stands behind the same number of cells. Returns the taps, each
# a list of x, y and the net that reaches there.
proc build_branches {name lane_x from_y gates input} {
    global trunk_buffer_master trunk_repeater_distance
    if {[llength $gates] <= 2} {
        foreach gate $gates {
            [[lindex $gate 0] findITerm CLK] connect $input
        }
        return [list [list $lane_x $from_y $input]]
    }
    set ordered [lsort -real -index 2 $gates]
    set half [expr {[llength $ordered] / 2}]
    set halves [list south [lrange $ordered 0 [expr {$half - 1}]] north [lrange $ordered $half end]]
    set longest 0.0
    foreach {side members} $halves {
        set centre [expr {([lindex $members 0 2] + [lindex $members end 2]) / 2}]
        dict set centres $side $centre
        set longest [expr {max($longest, abs($centre - $from_y))}]
    }
    set repeaters [expr {max(0, int(ceil($longest / $trunk_repeater_distance)) - 1)}]
    set taps {}
    foreach {side members} $halves {
        set centre [dict get $centres $side]
        set net [add_wire ${name}_$side $lane_x $from_y $lane_x $centre $repeaters $input]
        set net [add_buffer $trunk_buffer_master ${name}_$side $lane_x $centre $net]
        lappend taps {*}[build_branches ${name}_$side $lane_x $centre $members $net]
    }
    return $taps
}

# Hang the sinks that no gate serves on taps beside the nearest trunk taps
#
# Sinks across the partition column go to a tap of their own on that side, fed through the channel
# nearest the root, which the root drives.
proc add_sink_taps {clock lane_x far_x root_y root_net taps sinks} {
    global column_west trunk_buffer_master crossing_buffer_master
    set near_side [expr {$lane_x < [microns $column_west]}]
    set groups [dict create]
    foreach iterm $sinks {
        lassign [inst_centre [$iterm getInst]] x y
        if {($x < [microns $column_west]) != $near_side} {
            dict lappend groups far $iterm
            continue
        }
        set best 0
        set best_distance Inf
        set index 0
        foreach tap $taps {
            set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        dict lappend groups $best $iterm
    }
    foreach key [lsort [dict keys $groups]] {
        set iterms [dict get $groups $key]
        if {$key eq "far"} {
            set channel [nearest_channel $root_y]
            set net [add_buffer $crossing_buffer_master ${clock}_crossing $lane_x $channel $root_net]
            set net [add_buffer $trunk_buffer_master ${clock}_tap_far $far_x $channel $net]
        } else {
            lassign [lindex $taps $key] x y tap_net
            set net [add_buffer $trunk_buffer_master ${clock}_tap$key $x $y $tap_net]
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
        puts [format "clock trunk: %s tap %s drives %d sinks" $clock $key [llength $iterms]]
    }
}

# Build the trunk of a clock from its pin
#
# A buffer inside the pin drives the root buffer on the clock's lane, level with the pin. The root
# feeds the gates within reach straight and the others through the balanced branches.
proc build_trunk {clock lane_x far_x} {
    global block gate_master trunk_buffer_master trunk_root_reach trunk_edge_clearance
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set gates {}
    set others {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[[$inst getMaster] getName] eq $gate_master} {
            lassign [pin_centre $inst CLK] x y
            lappend gates [list $inst $x $y]
        } else {
            lappend others $iterm
        }
    }
    set box [$port getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set core [$block getCoreArea]
    set inside_x [expr {$pin_x < $lane_x ? [microns [$core xMin]] + $trunk_edge_clearance \
        : [microns [$core xMax]] - $trunk_edge_clearance}]
    set root_net [add_buffer $trunk_buffer_master ${clock}_port $inside_x $pin_y $port_net]
    set root_net [add_buffer $trunk_buffer_master ${clock}_root $lane_x $pin_y $root_net]
    set near {}
    set far {}
    foreach gate $gates {
        if {abs([lindex $gate 2] - $pin_y) <= $trunk_root_reach} {
            lappend near $gate
        } else {
            lappend far $gate
        }
    }
    foreach gate $near {
        [[lindex $gate 0] findITerm CLK] connect $root_net
    }
    set taps [list [list $lane_x $pin_y $root_net]]
    if {[llength $far]} {
        lappend taps {*}[build_branches $clock $lane_x $pin_y $far $root_net]
    }
    add_sink_taps $clock $lane_x $far_x $pin_y $root_net $taps $others
    puts [format "clock trunk: %s from (%.1f, %.1f), %d gates at the root, %d behind the branches" \
        $clock $pin_x $pin_y [llength $near] [llength $far]]
}

# Build the trunks of the two main clocks
build_trunk core_clk $spine_lane $east_edge
build_trunk rd_clk $east_lane $spine_edge

# Build the roots of the local clocks
#
# The neighbor clocks and cfg_clk serve a few hundred sinks beside their pins, so the trunk stops
# at the root and the tree stage builds the rest.
foreach clock $local_clocks {
    build_trunk $clock $spine_lane $east_edge
}

# Legalize the trunk and hold it in place
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
puts "clock trunk: [llength $trunk_cells] trunk cells"

save_stage 8_clock_trunk
