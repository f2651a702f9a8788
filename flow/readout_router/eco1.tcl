# Readout router chamber mask ECO

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Open the routed 1.0 database
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
set_thread_count $::env(THREADS)
open_stage_corners [file rootname [file join .. [file tail [file dirname $start]] [file tail $start]]]
set block [ord::get_db_block]
set tech_db [ord::get_db]

# Note every cell of the start with its place
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [$inst getLocation]
    }
}

# Take the fillers out, so that new cells find room
remove_fillers
global_route -start_incremental

# Apply the patch
#
# The patch is written in the project's own small commands: nets and cells to create, pins to
# move to another net, cells to remove.
set new_cells {}
set new_registers {}
set touched_nets {}
proc patch_net {reference} {
    global block
    lassign $reference kind name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: the patch names the missing net $name ($kind)"
    }
    return $net
}
proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}
proc eco_cell {kind name master_name pins} {
    global block tech_db new_cells new_registers touched_nets cut_cells
    set master [$tech_db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    foreach {pin reference} $pins {
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        lappend touched_nets [$net getName]
    }
    lappend new_cells $inst
    if {$kind eq "register"} {
        lappend new_registers $inst
    } elseif {$kind eq "cut"} {
        lappend cut_cells $inst
    }
}
set cut_cells {}
proc eco_rewire {name pin reference} {
    global block touched_nets
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the patch names the missing cell $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [patch_net $reference]
    $iterm connect $net
    lappend touched_nets [$old getName] [$net getName]
}
proc eco_remove {name} {
    global block removed_cells touched_nets
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the patch removes the missing cell $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched_nets [$net getName]
        }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
}
set removed_cells {}
source $patch
puts "eco: [llength $new_cells] cells added, of them [llength $new_registers] registers, [llength $removed_cells] removed"

# Remove the nets that the patch left without pins
set dropped 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "eco: $dropped nets without pins removed"
global_connect

# Find the leaves of the register gate's clock tree
#
# A leaf net drives register clock pins. The new flops are hung on leaves that have room below
# the kit's fanout limit, nearest first, so that the trunk, the gates and the tree above the
# leaves stay as they are.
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
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
            incr registers
        } elseif {[[$iterm getMTerm] getName] eq "A" && [llength [$master getMTerms]] <= 4} {
            set out [[$iterm getInst] findITerm Y]
            if {$out eq "NULL"} {
                set out [[$iterm getInst] findITerm X]
            }
            lappend pending [$out getNet]
        }
    }
    if {$registers} {
        lappend leaves $net
    }
}
puts "eco: [llength $leaves] leaf nets below $::env(ECO_CLOCK_GATE)"

# Place a cell at the centre of the placed cells that it connects
#
# Nets of more than 16 pins, such as resets and scan enable, do not pull, and neither do the
# cells of the list given.
proc connected_centre {inst {ignored {}}} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 16} {
            continue
        }
        foreach other $pins {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced] || [lsearch -exact $ignored $cell] >= 0} {
                continue
            }
            set location [$cell getLocation]
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
#
# A cut cell goes beside the register whose output it takes, so that the old wiring keeps its
# shape. The mask registers stay with the register file logic that writes and reads them, and
# their long outputs to the cut cells are buffered by the repair below.
foreach inst $cut_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] isPlaced]} {
                $inst setLocation {*}[[$other getInst] getLocation]
                $inst setPlacementStatus PLACED
            }
        }
    }
}
for {set pass 1} {$pass <= 12} {incr pass} {
    foreach inst $new_cells {
        if {[lsearch -exact $cut_cells $inst] >= 0} {
            continue
        }
        if {[lsearch -exact $new_registers $inst] >= 0} {
            set centre [connected_centre $inst $cut_cells]
        } else {
            set centre [connected_centre $inst]
        }
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] connects no placed cell"
    }
}

# Hang each new flop on the nearest leaf with room
set fanout_limit 8
proc leaf_room {net} {
    global fanout_limit
    return [expr {$fanout_limit - [llength [$net getITerms]] + 1}]
}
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
set clocked {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        if {[leaf_room $leaf] <= 0} {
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
    [$inst findITerm CLK] connect $best
    lappend touched_nets [$best getName]
    lappend clocked [list [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
foreach entry $clocked {
    puts [format "eco: clock of %s on %s, %.0f um away" {*}$entry]
}

# Stitch the new flops into the scan chain of their clock
#
# The chain is cut after the nearest flop on the same tree, and the new flops follow it in order
# of their place. They take the scan enable of the flop after the cut.
set leaf_flops {}
foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [lsearch -exact $new_registers $inst] < 0} {
            lappend leaf_flops $inst
        }
    }
}
lassign [[lindex $new_registers 0] getLocation] x y
set anchor ""
set anchor_distance Inf
foreach inst $leaf_flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    set scan_out [[$inst findITerm Q] getNet]
    set follower ""
    foreach iterm [$scan_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set follower [$iterm getInst]
        }
    }
    if {$follower ne "" && $distance < $anchor_distance} {
        set anchor $inst
        set anchor_distance $distance
    }
}
if {$anchor eq ""} {
    error "eco: no scan flop on the register gate's tree to stitch after"
}
set chain_net [[$anchor findITerm Q] getNet]
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set follower_pin $iterm
    }
}
set scan_enable [[[$follower_pin getInst] findITerm SCE] getNet]
set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay == $by ? $ax - $bx : $ay - $by}
}}} $new_registers]
set previous $chain_net
foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    lappend touched_nets [$previous getName]
    set previous [[$inst findITerm Q] getNet]
}
$follower_pin disconnect
$follower_pin connect $previous
lappend touched_nets [$previous getName] [$scan_enable getName]
puts "eco: [llength $ordered] flops stitched after [$anchor getName], before [[$follower_pin getInst] getName]"

# Spread the new flops' reset and scan enable over their buffer trees
#
# Each pin moves to the nearest net of its signal's buffer tree that has room under the fanout
# limit, so that no start net goes over it.
proc buffer_tree {net} {
    set root $net
    while 1 {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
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
            if {[$iterm isInputSignal] && [string match "*buf*" [[$inst getMaster] getName]]
                    && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $tree
}
foreach pin {RESET_B SCE} {
    set tree [buffer_tree [[[lindex $new_registers 0] findITerm $pin] getNet]]
    foreach inst $new_registers {
        set iterm [$inst findITerm $pin]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance Inf
        set nearest ""
        set nearest_distance Inf
        foreach net $tree {
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {[$net getName] eq [[$iterm getNet] getName]} {
                incr loads -1
            }
            lassign [net_centre $net] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
            if {$loads < $fanout_limit && $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "eco: no net of the $pin tree has room for [$inst getName], the repair buffers it"
            set best $nearest
        }
        lappend touched_nets [[$iterm getNet] getName] [$best getName]
        $iterm disconnect
        $iterm connect $best
    }
}

# Repair slew, capacitance and fanout on the new nets
#
# Start cells are held against resizing, so that the repair only adds buffers and sizes new cells.
set eco_placed_margin 0.3
set freed {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend freed $inst
    }
}
estimate_parasitics -placement
repair_design

# Repair setup on the new cells before routing, with margin, so that few paths are left late
# once the wires are drawn
#
# Only the cells of failing paths change: sized all together, the new cells would shrink where
# the estimate gives them slack that the drawn wires take back.
set scan_enable [get_ports scan_en]
set test_mode [get_ports test_mode]
set_case_analysis 0 $scan_enable
foreach value {0 1} {
    set_case_analysis $value $test_mode
    repair_timing -setup -setup_margin $eco_placed_margin -few_cells
}
unset_case_analysis $test_mode
unset_case_analysis $scan_enable
foreach inst $freed {
    $inst setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched_nets [$net getName]
            }
        }
    }
}
puts "eco: [llength $new_cells] cells new after repair"

# Legalize the new cells with every start cell held
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the start cells that moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $moved start cells moved"

# Route the nets without wires, with every wired net first
#
# A wired net then gives way last, so the router rarely moves an untouched neighbour to make
# room. A call that can't close the route keeps its wires, and the next starts from them.
proc route_changed_nets {report} {
    global block route_end_iteration route_calls
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            lappend held [$net getName]
        }
    }
    puts "eco: [llength $held] wired nets go first"
    for {set call 1} {$call <= $route_calls} {incr call} {
        detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1 -first_nets $held
        set file [open $report]
        set violations [regexp -all {violation type:} [read $file]]
        close $file
        puts "route: call $call leaves $violations violations"
        if {!$violations} {
            break
        }
    }
    return $violations
}

# Route the changed nets
#
# Their old wires go, so that the global router plans them afresh, and the detailed router then
# reroutes only nets without complete wiring.
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
set violations [route_changed_nets $build/reports/eco1_drc.rpt]
set antennas [check_antennas -report_file $build/reports/antennas_eco1.txt]
puts "eco: $violations routing violations, $antennas antenna violations"

# Find the worst slacks as the repairs see them
#
# Setup is timed in mode func and on the reset bypass of mode shift, and hold with the scan
# controls free.
proc routed_slack {} {
    set hold [sta::worst_slack -min]
    set_case_analysis 0 [get_ports scan_en]
    set setup Inf
    foreach value {0 1} {
        set_case_analysis $value [get_ports test_mode]
        set setup [expr {min($setup, [sta::worst_slack -max])}]
        if {!$value} {
            puts [format "eco: setup TNS %.3f ns in mode func" [sta::total_negative_slack -max]]
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    return [list $setup $hold]
}

# Time the result
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/12_eco.spef
read_corner_parasitics $build/12_eco.spef
set new_names {}
foreach inst $new_cells {
    lappend new_names [$inst getName]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -corner slow -through [get_cells $new_names] -format end -group_path_count 10
report_checks -path_delay min -corner fast -through [get_cells $new_names] -format end -group_path_count 10
report_checks -path_delay max -corner slow -through [get_cells $new_names]
unset_case_analysis [get_ports {scan_en test_mode}]
lassign [routed_slack] setup_slack hold_slack
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns after routing" $setup_slack $hold_slack]

# Repair timing on the paths that the ECO made late
#
# The repair may resize start cells on those paths. Those cells are legalized with the new ones,
# and every other start cell is held in place. Its margin is smaller than the flow's, so that it
# works on the late paths alone, and it runs again, up to three rounds, while setup has less than
# 0.12 ns: sign-off read the paths through the mask logic, whose 1.0 wires have slews of about
# 1 ns, up to 0.1 ns later than this session does. Hold is repaired only where the ECO made it fail: the repair would otherwise pad every
# 1.0 path that meets hold narrowly (about a hundred buffers), which the ECO has no cause to touch.
set eco_setup_margin 0.2
set eco_setup_goal 0.12
set eco_repair_rounds 3
for {set repair_round 1} {$repair_round <= $eco_repair_rounds && ($setup_slack < $eco_setup_goal || $hold_slack < 0.0)} {incr repair_round} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    set setup_margin $eco_setup_margin
    repair_setup_by_mode
    if {$hold_slack < 0.0} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Legalize the cells that the repair added or resized, with every other cell held
    set changed {}
    set held {}
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
            continue
        }
        if {[dict exists $start_places $name]} {
            incr resized
        }
        lappend changed $inst
    }
    puts "eco: [llength $changed] cells added or resized by the repair, $resized of them start cells"
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Take the wires off the nets of those cells and of any cell that legalization moved
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "eco: $moved start cells moved"
    global_route -end_incremental
    set violations [route_changed_nets $build/reports/eco1_drc.rpt]
    set antennas [check_antennas -report_file $build/reports/antennas_eco1.txt]
    puts "eco: $violations routing violations, $antennas antenna violations after repair"
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/12_eco.spef
    read_corner_parasitics $build/12_eco.spef
    lassign [routed_slack] setup_slack hold_slack
    puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns after repair round %d" $setup_slack $hold_slack $repair_round]
}
set new_names {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_names [$inst getName]
    }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -corner slow -through [get_cells $new_names] -group_path_count 3
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: [llength $new_names] cells new at the end"

save_stage 12_eco
