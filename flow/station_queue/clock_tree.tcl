# Station queue clock tree

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(ROUTER_OPTIONS)
open_stage_corners 7_detail_place 0
estimate_parasitics -placement

# Build the core_clk and rd_clk trees from their ports
#
# The SRAM clock pins are sinks of the trees like the flops, so A_CLK is balanced with the core_clk
# flops and B_CLK with the rd_clk flops.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$router_cts_options
report_cts -out_file $build/reports/clock_tree_cells.txt

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints
add_sram_hold_margin
estimate_parasitics -placement

set report [open $build/reports/clock_tree.txt w]
report_clock_trees $report
close $report

# Keep the port buffers
#
# Timing repair may hang a register straight on an input port's net, which leaves that port
# without the buffer that the views and the top's timing assume. The nets between the ports and
# their buffers are held as they are from here on.
set held 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk rd_clk}} {
        continue
    }
    $net setDoNotTouch 1
    incr held
}
puts "clock tree: $held port nets held"

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "clock tree: setup WNS %.3f ns, hold WNS %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_design_area

save_stage 8_clock_tree
