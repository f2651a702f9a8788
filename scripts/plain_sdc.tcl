# Plain constraints of one mode

set plain_name "plain sdc"
source [file join [file dirname [info script]] plain_sdc_setup.tcl]

set plain_source [file normalize [plain_setting PLAIN_SDC]]
set plain_mode [plain_setting PLAIN_MODE]
set plain_calls [plain_setting PLAIN_CALLS]
if {![file exists $plain_source]} {
    plain_fail "missing input $plain_source"
}

namespace eval ::plain {
    variable calls {}
    variable depth 0
    variable all_ports {}
    variable all_inputs {}
    variable all_outputs {}
}

# Commands that set constraints, which are recorded
set plain_commands {
    create_clock create_generated_clock delete_clock delete_generated_clock
    set_clock_groups unset_clock_groups set_clock_latency unset_clock_latency
    set_clock_uncertainty unset_clock_uncertainty set_clock_transition unset_clock_transition
    set_propagated_clock unset_propagated_clock set_clock_sense set_sense set_clock_gating_check
    set_input_delay set_output_delay unset_input_delay unset_output_delay
    set_input_transition set_driving_cell set_drive set_load set_fanout_load set_port_fanout_number
    set_case_analysis unset_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_disable_timing unset_disable_timing set_disable_inferred_clock_gating
    set_false_path set_max_delay set_min_delay set_multicycle_path reset_path unset_path_exceptions
    group_path set_data_check set_max_time_borrow set_min_pulse_width
    set_timing_derate unset_timing_derate
    set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_area
    set_operating_conditions set_wire_load_model set_wire_load_mode set_wire_load_selection_group
    set_ideal_network set_ideal_latency set_ideal_transition set_resistance set_units set_voltage
}

# Source line of the running command
#
# A command that a helper runs on behalf of the constraints takes the line that called the helper.
proc ::plain::site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::plain_source} {
            return [dict get $frame line]
        }
    }
    return 0
}

# Write a list of names as one word
proc ::plain::names {names} {
    if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_./]+$} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    return "{[join $names]}"
}

# Write ports by bus where every bit is named
proc ::plain::ports {names} {
    variable all_ports
    set names [lsort -unique -dictionary $names]
    if {[llength $names] > 1 && $names eq $::plain::all_inputs} {
        return {[all_inputs]}
    }
    if {[llength $names] > 1 && $names eq $::plain::all_outputs} {
        return {[all_outputs]}
    }
    set buses {}
    foreach name $names {
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
            dict lappend buses $bus $name
        }
    }
    set written {}
    foreach name $names {
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
            set bits [lsearch -all -inline -glob $all_ports "$bus\\\[*\\\]"]
            if {[llength $bits] == [llength [dict get $buses $bus]]} {
                if {"$bus\[*\]" ni $written} {
                    lappend written "$bus\[*\]"
                }
                continue
            }
        }
        lappend written $name
    }
    return "\[get_ports [names $written]\]"
}

# Write design objects by name
proc ::plain::objects {objects} {
    set by_type {}
    foreach object $objects {
        regexp {_p_([A-Za-z]+)$} $object -> type
        dict lappend by_type $type $object
    }
    set parts {}
    dict for {type list} $by_type {
        switch $type {
            Port {
                lappend parts [ports [lmap object $list { get_full_name $object }]]
            }
            Clock {
                set names [lsort -unique -dictionary [lmap object $list { get_name $object }]]
                set defined [lsort -unique -dictionary [lmap clock [all_clocks] { get_name $clock }]]
                if {[llength $names] > 1 && $names eq $defined} {
                    lappend parts {[all_clocks]}
                } else {
                    lappend parts "\[get_clocks [names $names]\]"
                }
            }
            Pin {
                lappend parts "\[get_pins [names [lsort -unique [lmap object $list { get_full_name $object }]]]\]"
            }
            Instance {
                lappend parts "\[get_cells [names [lsort -unique [lmap object $list { get_full_name $object }]]]\]"
            }
            Net {
                lappend parts "\[get_nets [names [lsort -unique [lmap object $list { get_full_name $object }]]]\]"
            }
            LibertyCell {
                lappend parts "\[get_lib_cells [names [lsort -unique [lmap object $list { get_name $object }]]]\]"
            }
            default {
                plain_fail "no way to write a $type"
            }
        }
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[list [join $parts]\]"
}

# Write one argument with its objects by name and its numbers rounded to the femtosecond
proc ::plain::word {value} {
    if {![catch {llength $value} count] && $count > 0
        && [llength [lsearch -all -not -regexp $value {^_[0-9a-f]+_p_[A-Za-z]+$}]] == 0} {
        return [objects $value]
    }
    if {[string is double -strict $value] && [regexp {[.eE]} $value]} {
        set number [format %.6f $value]
        regsub {0+$} $number {} number
        regsub {\.$} $number {.0} number
        return $number
    }
    if {$value eq ""} {
        return "{}"
    }
    return [list $value]
}

# Record a constraint command with its source line, and run it
proc ::plain::called {command real args} {
    variable depth
    if {$depth == 0} {
        lappend ::plain::calls [list [site] [join [concat $command [lmap value $args { word $value }]]]]
    }
    incr depth
    try {
        uplevel 1 [list $real {*}$args]
    } finally {
        incr depth -1
    }
}

# Send each constraint command through the recorder
foreach command $plain_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    set origin [namespace origin ::$command]
    if {$origin ne "::$command"} {
        rename ::$command {}
        set real $origin
    } else {
        set real ::plain::real_$command
        rename ::$command $real
    }
    interp alias {} ::$command {} ::plain::called $command $real
}

# Name the design's ports
set ::plain::all_ports [lmap port [get_ports *] { get_full_name $port }]
set ::plain::all_inputs [lsort -unique -dictionary [lmap port [all_inputs] { get_full_name $port }]]
set ::plain::all_outputs [lsort -unique -dictionary [lmap port [all_outputs] { get_full_name $port }]]

# Read the source in the mode, behind the built trees, with the scan controls held
puts "$plain_name: mode $plain_mode from $plain_source"
set ::SIGNOFF_MODE $plain_mode
set ::clock_tree_built 1
set ::scan_controls_free 0
if {[catch {uplevel #0 [list source $plain_source]} message]} {
    plain_fail "$plain_source: $message"
}

# Write each command after its source line, for plain_sdc.py
set file [open $plain_calls w]
foreach call $::plain::calls {
    lassign $call line text
    if {$line == 0} {
        plain_fail "no source line for: $text"
    }
    puts $file "$line\t$text"
}
close $file
puts "$plain_name: [llength $::plain::calls] commands written to $plain_calls"
