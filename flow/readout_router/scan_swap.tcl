# Readout router scan flop swap

source [file join [file dirname [info script]] stage.tcl]
open_top_stage 2_clock_gates

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# Swap every flop for its scan twin of the same drive, under the same name
#
# The twin has two more pins, which odb's swapMaster refuses, so each flop is made anew and its
# nets are joined again by pin name. The register names stay those of the netlist, which the
# equivalence and RTL checks pair by. Scan data inputs stay open until the stitch.
set swapped 0
foreach {flop_name scan_name} $flop_masters {
    set scan [$db findMaster $scan_name]
    foreach inst [instances_of $flop_name] {
        set name [$inst getName]
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend links [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan $name]
        foreach {pin net} $links {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr swapped
    }
}
puts "scan swap: $swapped flops swapped for their scan twins"

save_stage 3_scan_swap
