# Clock insertion and skew, flat and within the blocks
#
# Run by the router in mode func, one session a corner, with the settings of flat_setup.tcl,
# FLAT_CLOCKS for the clocks to judge and FLAT_REPORT for the report. Leaves are the clock pins of
# the registers and SRAMs, through the blocks. Insertion is the latest arrival at a leaf from the
# clock's block pin, and skew the spread of the leaves' latest arrivals.

set flat_name "clock insertion"
source [file join [file dirname [info script]] flat_setup.tcl]

# Limits of the specification, in ns
set insertion_limits {core_clk 5.1 rd_clk 4.6}
set skew_limit 0.7
set block_insertion_limit 2.7
set block_skew_limit 0.5

# Sort the leaves by clock and by block
set clocks [flat_setting FLAT_CLOCKS]
set block_names [lmap inst $block_instances { get_full_name $inst }]
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        continue
    }
    set name [get_full_name $pin]
    foreach clock [get_property $pin clocks] {
        set clock [get_name $clock]
        dict lappend leaves $clock [list $name $arrival]
        set owner [lindex [split $name /] 0]
        if {$owner in $block_names} {
            dict lappend leaves $clock/$owner [list $name $arrival]
        }
    }
}

# Give the latest and earliest leaf of a list
proc spread {entries} {
    set sorted [lsort -real -index 1 $entries]
    return [list [lindex $sorted end] [lindex $sorted 0]]
}

set report [open [flat_setting FLAT_REPORT] w]
puts $report "clock insertion, mode $mode, corner $corner, latest arrivals with the constraints' derates"
set failures 0

# Judge a figure against its limit, and report it
proc judge {label value limit detail} {
    global report failures flat_name
    set verdict [expr {$limit eq "" || $value <= $limit ? "PASS" : "FAIL"}]
    set bound [expr {$limit eq "" ? "no limit" : [format "limit %.2f ns" $limit]}]
    set line [format "%-4s  %-28s %6.3f ns  %-16s %s" $verdict $label $value $bound $detail]
    puts $report $line
    puts "$flat_name: $line"
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

# Judge each clock across the hierarchy
foreach clock [lsort [dict keys $leaves]] {
    if {[string first / $clock] >= 0} {
        continue
    }
    lassign [spread [dict get $leaves $clock]] latest earliest
    set judged [expr {$clock in $clocks}]
    set limit [expr {$judged && [dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
    puts $report "$clock: [llength [dict get $leaves $clock]] leaves"
    judge "$clock insertion" [lindex $latest 1] $limit "at [lindex $latest 0]"
    judge "$clock skew" [expr {[lindex $latest 1] - [lindex $earliest 1]}] \
        [expr {$judged ? $skew_limit : ""}] "from [lindex $earliest 0]"

    # Judge each block's leaves from its clock pin
    foreach block_name $block_names {
        if {![dict exists $leaves $clock/$block_name]} {
            continue
        }
        lassign [spread [dict get $leaves $clock/$block_name]] latest earliest
        set port_arrival ""
        foreach port [get_pins -of_objects [get_cells $block_name]] {
            if {[get_property $port direction] ne "input"} {
                continue
            }
            foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
                if {[string match $block_name/* [get_full_name $pin]] && [get_property $pin direction] eq "input"
                        && $clock in [lmap name [get_property $pin clocks] { get_name $name }]} {
                    set arrival [get_property $pin arrival_max_rise]
                    if {$port_arrival eq "" || $arrival < $port_arrival} {
                        set port_arrival $arrival
                    }
                }
            }
        }
        if {$port_arrival eq ""} {
            flat_fail "no arrival of $clock at a pin of $block_name"
        }
        judge "  $block_name from its pin" [expr {[lindex $latest 1] - $port_arrival}] \
            [expr {$judged ? $block_insertion_limit : ""}] [format "pin at %.3f ns" $port_arrival]
        judge "  $block_name skew" [expr {[lindex $latest 1] - [lindex $earliest 1]}] \
            [expr {$judged ? $block_skew_limit : ""}] ""
    }
}
# Judge each SRAM clock pin against its domain's register leaves
#
# The trunk is balanced so that the SRAMs are clocked with the registers around them. A pin's
# offset is its arrival less the median of the domain's register leaves, and the spread of the
# pin with those leaves must stay within the skew limit.
puts $report "SRAM clock pins"
foreach clock $clocks {
    if {![dict exists $leaves $clock]} {
        continue
    }
    set registers {}
    set sram_pins {}
    foreach entry [dict get $leaves $clock] {
        if {[regexp {/[AB]_CLK$} [lindex $entry 0]]} {
            lappend sram_pins $entry
        } else {
            lappend registers $entry
        }
    }
    set arrivals [lsort -real [lmap entry $registers { lindex $entry 1 }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    puts $report [format "%s: %d SRAM clock pins, register leaves %.3f to %.3f ns, median %.3f ns" \
        $clock [llength $sram_pins] $earliest $latest $median]
    foreach entry [lsort -index 0 $sram_pins] {
        lassign $entry name arrival
        set spread [expr {max($latest, $arrival) - min($earliest, $arrival)}]
        judge "  $clock SRAM pin spread" $spread $skew_limit \
            [format "%s at %.3f ns, %+.3f ns from the median" $name $arrival [expr {$arrival - $median}]]
    }
}

foreach clock $clocks {
    if {![dict exists $leaves $clock]} {
        puts $report "FAIL  $clock has no leaves"
        puts "$flat_name: FAIL  $clock has no leaves"
        incr failures
    }
}
close $report

if {$failures} {
    puts "$flat_name: FAIL  mode $mode, corner $corner: $failures figures over their limits"
    puts "$flat_name: FAIL"
    exit 1
}
puts "$flat_name: PASS  mode $mode, corner $corner"
