# Readout router global route

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 9_clock_tree

set db [ord::get_db]
set block [ord::get_db_block]

# Put an antenna diode on a net beside a point
proc add_diode {net x y name} {
    global db block diode_master
    set diode [$db findMaster $diode_master]
    set inst [odb::dbInst_create $block $diode $name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation {*}[nearest_site $x $y $diode]
    $inst setPlacementStatus PLACED
}

# Put antenna diodes at the partitions' edges
#
# The partition's abstract has no antenna values, so the router can't tell that a wire to one of
# its inputs ends on a gate, nor that a wire from one of its outputs starts at a driver. A diode
# beside each partition input, and beside each cell input that a partition output drives, keeps
# those wires within the rule wherever they run.
set diodes 0
foreach inst [instances_of $partition_master] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [pin_centre $inst [[$iterm getMTerm] getName]] x y
            add_diode $net $x $y "partition_diode_$diodes"
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
                    continue
                }
                lassign [pin_centre $cell [[$load getMTerm] getName]] x y
                add_diode $net $x $y "partition_diode_$diodes"
                incr diodes
            }
        }
    }
}
puts "global route: $diodes diodes at the partition edges"
detailed_placement
check_placement -verbose

# Cut the capacity of the lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: setup WNS %.3f ns, hold WNS %.3f ns before repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on the routed wires, setup by mode and hold with the scan controls free
global_route -start_incremental
repair_design
repair_setup_by_mode
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

# Repair antennas
#
# The neighbor lanes' wires cross the map SRAMs on Metal5 and need a diode at their port buffers.
repair_antennas_everywhere
check_antennas -report_file $build/reports/antennas_global.txt
check_placement -verbose

estimate_parasitics -global_routing
puts [format "global route: hold WNS %.3f ns with the scan controls free" [sta::worst_slack -min]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "global route: setup WNS %.3f ns, hold WNS %.3f ns in mode func" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_design_area
report_wire_length -summary -global_route

write_guides $build/10_global_route.guide
save_stage 10_global_route
