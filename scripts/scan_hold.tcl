# Scan control hold into every chain clock
#
# Run by the router, one session a mode, with the settings of flat_setup.tcl and FLAT_REPORT for
# the report. Passes when, for scan enable and test mode, every chain clock whose registers or
# clock gates either of them reaches has all those endpoints timed for hold or removal, and none
# of them fails.

set flat_name "scan hold"

# Read the constraints with the scan controls free
set flat_scan_controls_free 1
source [file join [file dirname [info script]] flat_setup.tcl]

# Check that the controls and the clocks are there, and that nothing holds the controls
#
# The constraints are read in this scope and set names of their own, so these come after them.
set scan_pins {scan_en test_mode}
set chain_clocks {core_clk rd_clk nbrw_clk nbre_clk cfg_clk}
set faults {}
foreach pin $scan_pins {
    if {![llength [get_ports -quiet $pin]]} {
        flat_fail "no port $pin"
    }
    with_output_to_variable constant {report_constant [get_ports $pin]}
    if {![regexp "^$pin X\\s*$" $constant]} {
        flat_fail "$pin is held constant ([string trim $constant]), not free"
    }
}
foreach clock $chain_clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        flat_fail "no clock $clock"
    }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Find the clocks of an endpoint's cell
#
# An endpoint takes the clocks that reach the clock pins of its cell: the clock of a register, of
# a clock gate or of a memory. A port or a cell without clock pins, such as an antenna diode,
# gives none.
proc endpoint_clocks {pin} {
    if {[get_property $pin is_port]} {
        return {}
    }
    set clocks {}
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock"] {
        foreach clock [get_property $clock_pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    return [lsort -unique $clocks]
}

# Name an endpoint by its cell and pin
proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
}

set report [open [flat_setting FLAT_REPORT] w]
puts $report "scan hold, mode $mode, corner $corner, scan enable and test mode free, propagated clocks"
puts $report ""
set header [format "%-6s %-10s %-9s %9s %9s %11s  %s" mode pin clock reachable timed "worst hold" verdict]
puts $report $header
puts "$flat_name: $header"
set details {}
set paths_to_report {}

foreach pin $scan_pins {
    # Sort the endpoints in the pin's fanout by clock
    #
    # The walk takes every delay arc, so that an arc the constraints disable hides no endpoint.
    set reached [get_fanout -from [get_ports $pin] -endpoints_only -flat -trace_arcs all]
    set by_clock [dict create]
    foreach clock $chain_clocks {
        dict set by_clock $clock {}
    }
    set outside {}
    set unclocked {}
    foreach endpoint $reached {
        set clocks [endpoint_clocks $endpoint]
        if {![llength $clocks]} {
            dict incr unclocked [endpoint_kind $endpoint]
            continue
        }
        foreach clock $clocks {
            if {$clock in $chain_clocks} {
                dict lappend by_clock $clock $endpoint
            } else {
                lappend outside "[get_full_name $endpoint] ($clock)"
            }
        }
    }
    set clocked [tcl::mathop::+ {*}[lmap clock $chain_clocks { llength [dict get $by_clock $clock] }]]
    puts "$flat_name: $pin reaches [llength $reached] endpoints, $clocked on the chain clocks"
    if {[dict size $unclocked]} {
        lappend details "$pin reaches endpoints without a clock, not timed:"
        dict for {kind count} $unclocked {
            lappend details "    $kind $count"
        }
    }
    if {!$clocked} {
        lappend faults "$mode $pin: reaches no register or clock gate on a chain clock"
    }
    if {[llength $outside]} {
        lappend faults "$mode $pin: [llength $outside] endpoints on clocks outside the chain clocks"
        lappend details "$pin reaches endpoints on clocks outside the chain clocks:"
        foreach name [lrange $outside 0 19] {
            lappend details "    $name"
        }
    }

    # Time each clock's endpoints from the pin, for hold and removal
    #
    # Only constrained paths come back, so an endpoint behind a false path or without a delay at
    # the pin against its clock counts as untimed.
    foreach clock $chain_clocks {
        set endpoints [dict get $by_clock $clock]
        set reachable [llength $endpoints]
        set timed [dict create]
        set worst ""
        if {$reachable} {
            puts "$flat_name: timing $pin into $reachable endpoints of $clock"
            set paths [find_timing_paths -path_delay min -from [get_ports $pin] -to $endpoints \
                -group_path_count [expr {$reachable + 1}] -endpoint_path_count 1]
            foreach path $paths {
                set path_clock [get_property $path endpoint_clock]
                if {$path_clock in {"" NULL} || [get_name $path_clock] ne $clock} {
                    continue
                }
                dict set timed [get_full_name [get_property $path endpoint]] 1
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        set count [dict size $timed]

        # Judge the line
        set reasons {}
        if {$reachable && !$count} {
            lappend reasons "none timed"
            lappend faults "$mode $pin $clock: $reachable endpoints reachable, none timed"
        } elseif {$count < $reachable} {
            lappend reasons "[expr {$reachable - $count}] untimed"
            lappend faults "$mode $pin $clock: $reachable endpoints reachable, [expr {$reachable - $count}] untimed"
        }
        if {$worst ne "" && $worst < 0.0} {
            lappend reasons "negative slack"
            lappend faults [format "%s %s %s: worst hold %.3f ns" $mode $pin $clock $worst]
        }
        if {[llength $reasons]} {
            set verdict "FAIL  [join $reasons {, }]"
        } elseif {!$reachable} {
            set verdict "PASS  not reached"
        } else {
            set verdict PASS
        }
        set line [format "%-6s %-10s %-9s %9d %9d %11s  %s" $mode $pin $clock $reachable $count \
            [expr {$worst eq "" ? "-" : [format "%.3f ns" $worst]}] $verdict]
        puts $report $line
        puts "$flat_name: $line"

        # Keep the untimed endpoints and the worst path for the report
        if {$count < $reachable} {
            set untimed [lmap endpoint $endpoints {
                set name [get_full_name $endpoint]
                if {[dict exists $timed $name]} continue
                set name
            }]
            lappend details "$pin into $clock, [llength $untimed] untimed endpoints, the first 20:"
            foreach name [lrange $untimed 0 19] {
                lappend details "    $name"
            }
        }
        if {$count} {
            lappend paths_to_report $pin $endpoints
        }
    }
}

# Write the details and the worst paths
foreach line $details {
    puts $report $line
}
puts $report ""
foreach fault $faults {
    puts $report "FAIL  $fault"
}
puts $report ""
close $report
foreach {pin endpoints} $paths_to_report {
    report_checks -path_delay min -from [get_ports $pin] -to $endpoints -format full_clock -digits 3 \
        >> [flat_setting FLAT_REPORT]
}

# Judge the session
if {[llength $faults]} {
    foreach fault $faults {
        puts "$flat_name: FAIL  $fault"
    }
    puts "$flat_name: FAIL"
    exit 1
}
puts "$flat_name: PASS"
