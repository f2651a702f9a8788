# Station queue placed timing

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage 7_detail_place 0
estimate_parasitics -placement

# Find the worst slack, total negative slack and failing ends of one path group
proc group_slack {group} {
    set worst [get_property [find_timing_paths -path_group $group -path_delay max] slack]
    set total 0.0
    set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    return [list $worst $total [llength $ends]]
}

# Report the worst paths of each clock
set summary [open $build/reports/placed_timing.txt w]
file delete $build/reports/placed_paths.txt
puts $summary "placed timing, mode func, slow corner (1.08 V, 125 C), 5% OCV, ideal clocks, estimated wires"
foreach clock {core_clk rd_clk} {
    lassign [group_slack $clock] worst total count
    set line [format "%-8s WNS %7.3f ns  TNS %9.3f ns  failing endpoints %d" $clock $worst $total $count]
    puts $summary $line
    puts "placed timing: $line"
    report_checks -path_group $clock -path_delay max -group_path_count 5 -fields {fanout slew cap} \
        -digits 3 >> $build/reports/placed_paths.txt
}
set worst [format %.3f [sta::worst_slack -max]]
set total [format %.3f [sta::total_negative_slack -max]]
puts $summary "all path groups: WNS $worst ns  TNS $total ns"

# Report the area and utilization
set block [ord::get_db_block]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set keepout_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $micron / $micron}]
    if {[[$inst getMaster] isBlock]} {
        set width [expr {double([$box getDX]) / $micron + 2 * $macro_halo}]
        set height [expr {double([$box getDY]) / $micron + $macro_halo}]
        set keepout_area [expr {$keepout_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]
puts $summary [format "cells %d, cell area %.0f um2, core %.0f um2, utilization %.1f%%" $cells $cell_area $core_area $utilization]
close $summary
puts [format "placed timing: %d cells, utilization %.1f%%" $cells $utilization]

# Report the hold side and the rest for reference
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/placed_electrical.txt
