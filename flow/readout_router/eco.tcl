# Readout router routed repair

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 11_detail_route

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
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    return [list $setup $hold]
}

# Time the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/12_eco.spef
read_corner_parasitics $build/12_eco.spef
lassign [routed_slack] setup_slack hold_slack
set slew_faults [sta::max_slew_violation_count]
set load_faults [sta::max_capacitance_violation_count]
set fanout_faults [sta::max_fanout_violation_count]
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns, %d slew, %d capacitance and %d fanout faults" \
    $setup_slack $hold_slack $slew_faults $load_faults $fanout_faults]

# Repair what the routed wires broke, and route the changed nets again
#
# The hold slack here still carries the extra margin at the SRAM pins, so a path into an SRAM is
# repaired once it has less than 0.05 ns over the constraints. The history's key compare, the
# block's latest path, can come out of routing several tenths of a nanosecond late, and one round
# of repair does not always win it back, so the repair is repeated while setup still fails. Hold
# that routing has worn below its margin is repaired as well, so the first round also starts
# for a hold slack under the hold margin.
set round 0
while {$round < $eco_rounds && ($setup_slack < ($round ? 0.0 : $setup_margin) || $hold_slack < ($round ? 0.0 : $hold_margin)
        || $slew_faults + $load_faults + $fanout_faults > 0)} {
    incr round
    global_route -start_incremental
    repair_design
    repair_setup_by_mode
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    set violations [route_in_detail $build/reports/eco_drc.rpt]
    set antennas [check_antennas -report_file $build/reports/antennas_eco.txt]
    if {$antennas} {
        repair_antennas_everywhere
        detailed_placement
        set violations [route_in_detail $build/reports/eco_drc.rpt]
        set antennas [check_antennas -report_file $build/reports/antennas_eco.txt]
    }
    puts "eco: $violations violations, $antennas antenna violations after routing round $round"
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/12_eco.spef
    read_corner_parasitics $build/12_eco.spef
    lassign [routed_slack] setup_slack hold_slack
    set slew_faults [sta::max_slew_violation_count]
    set load_faults [sta::max_capacitance_violation_count]
    set fanout_faults [sta::max_fanout_violation_count]
    puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns, %d slew, %d capacitance and %d fanout faults after round %d" \
        $setup_slack $hold_slack $slew_faults $load_faults $fanout_faults $round]
}
if {!$round} {
    puts "eco: nothing to repair"
}

save_stage 12_eco
