# Station queue global route

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 8_clock_tree

set db [ord::get_db]
set block [ord::get_db_block]

# Put an antenna diode beside each input pin
#
# The top sees this partition through an abstract without antenna values, so its router can't tell
# that a long wire to an input ends on a gate here. A diode on every input that reaches a cell keeps
# such a wire within the rule, wherever the top routes it.
set diode [$db findMaster $diode_master]
set core [$block getCoreArea]
set diodes 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || ![llength [$net getITerms]]} {
        continue
    }
    set pin [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], [$pin yMin]))}]
    set name "port_diode_[regsub -all {[][]} [$port getName] _]"
    set inst [odb::dbInst_create $block $diode $name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
}
puts "global route: $diodes diodes beside the input pins"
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

# Repair on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

# Repair antennas
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
check_antennas -report_file $build/reports/antennas_global.txt
check_placement -verbose

estimate_parasitics -global_routing
puts [format "global route: setup WNS %.3f ns, hold WNS %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_design_area
report_wire_length -summary -global_route

write_guides $build/9_global_route.guide
save_stage 9_global_route
