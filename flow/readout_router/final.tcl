# Readout router final database

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_stage_corners 13_fill 1 report

# Extract the routed wires
#
# The partitions' wires are not in this database. Flat timing reads their own parasitics.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_corner_parasitics $build/final.spef

# Time every clock at both corners
set clocks {core_clk rd_clk nbrw_clk nbre_clk cfg_clk}
set summary [open $build/reports/final.txt w]
puts $summary "final timing, mode func, 5% OCV, propagated clocks, partitions by their views,"
puts $summary "extracted wires at 1.12 (slow) and 0.88 (fast) times their capacitance"
foreach corner {slow fast} {
    foreach clock $clocks {
        set setup [find_timing_paths -path_group $clock -path_delay max -corner $corner]
        set hold [find_timing_paths -path_group $clock -path_delay min -corner $corner]
        set failing [find_timing_paths -path_group $clock -path_delay max -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $summary [format "%-5s %-8s setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns" \
            $corner $clock [get_property $setup slack] $total [get_property $hold slack]]
    }
}
report_clock_trees $summary

# Count the cells and the utilization
#
# Utilization is the area of the standard cells, fillers aside, over the area of the rows, which
# the floorplan cut around the macros and their halos.
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fillers
    } else {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts $summary [format "cells %d, fillers %d, cell area %.0f um2, rows %.0f um2, utilization %.1f%%" \
    $cells $fillers $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# Check antennas and limits
set antenna_nets [check_antennas -report_file $build/reports/antennas_final.txt]
puts $summary "antenna violations $antenna_nets"
puts $summary [format "slew faults %d, capacitance faults %d, fanout faults %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/final_hold.txt

# Write the netlist without fillers, for the flat timing and the sign-off
write_verilog -remove_cells $fill_masters $build/final.v

save_stage final
puts [exec cat $build/reports/final.txt]
