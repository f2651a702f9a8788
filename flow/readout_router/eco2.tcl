# Readout router lane disable ECO, metal only

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Open the routed 2.0 database
set start $::env(ECO_START)
set changes $::env(ECO_CHANGES)
open_stage_corners [file rootname [file join .. [file tail [file dirname $start]] [file tail $start]]]
set block [ord::get_db_block]
set tech_db [ord::get_db]

# Note every cell of the start with its master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Apply the changes
#
# A change names a spare cell and the net of each of its pins, or moves one pin of a 2.0 cell to
# another net. A spare's input leaves its tie net, and a net that does not exist yet is made.
set touched_nets {}
set used_spares {}
set new_registers {}
set new_nets {}
proc eco_net {name} {
    global block new_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend new_nets $name
    }
    return $net
}
proc connect_pin {inst pin name} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend touched_nets [$old getName]
    }
    $iterm connect [eco_net $name]
    lappend touched_nets $name
}
proc spare_gate {name pins} {
    global block used_spares
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "eco: $name is not a spare cell"
    }
    if {[lsearch -exact $used_spares $inst] >= 0} {
        error "eco: spare $name is used twice"
    }
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        connect_pin $inst $pin $net
    }
    lappend used_spares $inst
    return $inst
}
proc spare_flop {name pins} {
    global new_registers
    lappend new_registers [spare_gate $name $pins]
}
proc move_pin {name pin net} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match spare_* $name]} {
        error "eco: $name is not a cell of the 2.0 netlist"
    }
    connect_pin $inst $pin $net
}
source $changes
puts "eco: [llength $used_spares] spares used, [llength $new_registers] of them flops, [llength $new_nets] new nets"

# Find the leaves of the register gate's clock tree
#
# A leaf net drives register clock pins. The tree below the gate is made of buffers, inverters
# and balancing delay cells, each with the one input A. The new flops hang on leaves with room
# below the kit's fanout limit, nearest first, so that the trunk, the gates and the tree above
# the leaves stay.
set fanout_limit 8
set gate [$block findInst $::env(ECO_CLOCK_GATE)]
if {$gate eq "NULL"} {
    error "eco: no clock gate $::env(ECO_CLOCK_GATE)"
}
set leaves {}
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
            incr registers
        } elseif {[[$iterm getMTerm] getName] eq "A"} {
            foreach output {X Y} {
                set out [[$iterm getInst] findITerm $output]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    if {$registers} {
        lappend leaves $net
    }
}
puts "eco: [llength $leaves] leaf nets below $::env(ECO_CLOCK_GATE)"

proc net_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set location [[$iterm getInst] getLocation]
        set x [expr {$x + [lindex $location 0]}]
        set y [expr {$y + [lindex $location 1]}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# Hang each new flop on the nearest leaf with room
set clocked {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        if {[loads_of $leaf] >= $fanout_limit} {
            continue
        }
        lassign [net_centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf below the register gate has room for [$inst getName]"
    }
    connect_pin $inst CLK [$best getName]
    lappend clocked [list [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
foreach entry $clocked {
    puts [format "eco: clock of %s on %s, %.0f um from its centre" {*}$entry]
}

# Stitch the new flops into a scan chain of their clock
#
# The chain is cut after the flop on the register gate's leaves nearest the first new flop, and
# the new flops follow it in order of their place.
set leaf_flops {}
foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [lsearch -exact $new_registers $inst] < 0} {
            lappend leaf_flops $inst
        }
    }
}
set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay == $by ? $ax - $bx : $ay - $by}
}}} $new_registers]
lassign [[lindex $ordered 0] getLocation] x y
set anchor ""
set anchor_distance Inf
foreach inst $leaf_flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    set follower ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] isSequential]} {
            set follower $iterm
        }
    }
    if {$follower ne "" && $distance < $anchor_distance} {
        set anchor $inst
        set anchor_distance $distance
        set follower_pin $follower
    }
}
if {$anchor eq ""} {
    error "eco: no scan flop on the register gate's tree to stitch after"
}
set follower [$follower_pin getInst]
set scan_enable [[$follower findITerm SCE] getNet]
set previous [[$anchor findITerm Q] getNet]
foreach inst $ordered {
    connect_pin $inst SCD [$previous getName]
    set previous [[$inst findITerm Q] getNet]
}
connect_pin $follower SCD [$previous getName]
puts "eco: [llength $ordered] flops stitched after [$anchor getName], before [$follower getName]"

# Reset the new flops with the register file, and enable their scan
#
# Each pin takes the nearest net of the tree that drives the same pin of the RUN flop (reset) or
# of the flop after the cut (scan enable) that has room under the fanout limit.
proc buffer_tree {net} {
    set root $net
    while 1 {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "*buf*" [[$driver getMaster] getName]]} {
            break
        }
        set root [[$driver findITerm A] getNet]
    }
    set tree {}
    set pending [list $root]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match "*buf*" [[$inst getMaster] getName]]
                    && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $tree
}
proc connect_to_tree {inst pin tree} {
    global fanout_limit
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach net $tree {
        if {[loads_of $net] >= $fanout_limit} {
            continue
        }
        lassign [net_centre $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net of the $pin tree has room for [$inst getName]"
    }
    connect_pin $inst $pin [$best getName]
    puts [format "eco: %s of %s from %s, %.0f um from its centre" $pin [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
set run_flop [$block findInst $::env(ECO_RESET_FLOP)]
if {$run_flop eq "NULL"} {
    error "eco: no flop $::env(ECO_RESET_FLOP)"
}
set reset_tree [buffer_tree [[$run_flop findITerm RESET_B] getNet]]
set scan_enable_tree [buffer_tree $scan_enable]
foreach inst $ordered {
    connect_to_tree $inst RESET_B $reset_tree
    connect_to_tree $inst SCE $scan_enable_tree
}

# Check the new nets and the spares' inputs
#
# Every new net has one driver and at least one load, and no input of a used spare is left on a
# tie net.
foreach name $new_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "eco: net $name has $drivers drivers and $loads loads"
    }
}
foreach inst $used_spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}
                && ($net eq "NULL" || [string match spare_*_tie*_net [$net getName]])} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}
global_connect

# Tabulate each used spare: place, nets, and the worst slack through it
#
# Before routing the wires are estimated from the placement, which gives the plan's figures;
# after routing they are extracted.
proc net_length {net} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
}
proc spare_table {file_name title} {
    global used_spares
    set file [open $file_name w]
    puts $file "# $title"
    puts $file "# spare cell, x y (um), output net, its half-perimeter (um), worst setup slack through the cell at the slow corner, worst hold slack at the fast corner (ns, mode func), inputs"
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    foreach inst $used_spares {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set output ""
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend output [$net getName] [format %.0f [net_length $net]]
            } else {
                lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
            }
        }
        set setup [find_timing_paths -through [get_cells $name] -path_delay max -corner slow]
        set hold [find_timing_paths -through [get_cells $name] -path_delay min -corner fast]
        set setup_slack [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}]
        set hold_slack [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]
        puts $file [format "%s %.2f %.2f %s %s %s {%s}" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            [join $output " "] $setup_slack $hold_slack [join $inputs " "]]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    close $file
    puts "eco: wrote $file_name"
}
estimate_parasitics -placement
spare_table $build/reports/eco2_plan.txt "estimated from the placement, before routing"

# Check that no cell was added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
            || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco: $changed cells differ from the start"
}

# Route the changed nets on the lower metals
#
# Their old wires go, so that the global router plans them afresh, and the detailed router then
# routes only the nets without wiring. Keeping the wires of nets that only gained a pin left the
# router thousands of violations to clear. The changed nets are routed on Metal1 to Metal3, which
# are enough for the spine's hops, so that no new wire reaches the upper metals. The old wires of
# the nets that the ECO joins do reach Metal4 and Metal5 in places, and those go.
set touched_nets [lsort -unique $touched_nets]
set eco_routing_layers Metal1-Metal3
set_routing_layers -signal $eco_routing_layers -clock $routing_layers
global_route -start_incremental
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched_nets] nets to route: [join $touched_nets { }]"
global_route -end_incremental

# Route in detail, with every wired net first
#
# A wired net then gives way last and keeps to its guides' layers, so the router rarely moves an
# untouched neighbour to make room. Holding the nets above Metal3 as fixed instead left
# violations at the spares' pins, and letting go of those near each violation made the router
# start afresh over much of the spine (run r29).
set first {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend first [$net getName]
    }
}
puts "eco: [llength $first] wired nets go first"
set violations 0
for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $build/reports/eco2_drc.rpt -droute_end_iter $route_end_iteration -verbose 1 \
        -first_nets $first
    set file [open $build/reports/eco2_drc.rpt]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
    puts "route: call $call leaves $violations violations"
    if {!$violations} {
        break
    }
}
set antennas [check_antennas -report_file $build/reports/antennas_eco2.txt]
puts "eco: $violations routing violations, $antennas antenna violations"

# Time the result
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/13_fill.spef
read_corner_parasitics $build/13_fill.spef
set spare_names {}
foreach inst $used_spares {
    lappend spare_names [$inst getName]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -corner slow -through [get_cells $spare_names] -format end -group_path_count 40
report_checks -path_delay min -corner fast -through [get_cells $spare_names] -format end -group_path_count 40
report_checks -path_delay max -corner slow -through [get_cells $spare_names]
report_checks -path_delay min -corner fast -through [get_cells $spare_names]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
set setup Inf
foreach value {0 1} {
    set_case_analysis $value [get_ports test_mode]
    set setup [expr {min($setup, [sta::worst_slack -max])}]
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns after routing, %d slew, %d capacitance and %d fanout faults" \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

spare_table $build/reports/eco2_routed.txt "extracted from the routed wires"

# Keep the list of used spares for the checks and the picture
set file [open $build/used_spares.txt w]
foreach name [lsort $spare_names] {
    puts $file $name
}
close $file

save_stage 13_fill
