# Station queue routed repair

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 10_detail_route

# Time the extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slew_faults [sta::max_slew_violation_count]
set load_faults [sta::max_capacitance_violation_count]
set fanout_faults [sta::max_fanout_violation_count]
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns, %d slew, %d capacitance and %d fanout faults" \
    $setup_slack $hold_slack $slew_faults $load_faults $fanout_faults]

# Repair what the routed wires broke, and route the changed nets again
#
# The hold slack here still carries the extra margin at the SRAM pins, so a path into an SRAM is
# repaired once it has less than 0.05 ns over the constraints.
if {$setup_slack < $setup_margin || $hold_slack < 0.0 || $slew_faults + $load_faults + $fanout_faults > 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    check_antennas -report_file $build/reports/antennas_eco.txt
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
    puts "eco: nothing to repair"
}

save_stage 11_eco
