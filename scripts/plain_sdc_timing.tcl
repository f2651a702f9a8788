# Timing under one constraint file

set plain_name "plain sdc check"
source [file join [file dirname [info script]] plain_sdc_setup.tcl]

set plain_sdc [plain_setting PLAIN_SDC]
set plain_mode [plain_setting PLAIN_MODE]
set plain_report [plain_setting PLAIN_REPORT]
if {![file exists $plain_sdc]} {
    plain_fail "missing input $plain_sdc"
}

# Read the constraints
#
# Source constraints take the mode and the state of the trees from variables. Plain ones read
# none, so they are given no mode.
if {$plain_mode ne ""} {
    set ::SIGNOFF_MODE $plain_mode
    set ::clock_tree_built 1
    set ::scan_controls_free 0
}
puts "$plain_name: timing $plain_sdc"
if {[catch {read_sdc $plain_sdc} message]} {
    plain_fail "$plain_sdc: $message"
}

# Write the constraints as the timer holds them
write_sdc -digits 6 [plain_setting PLAIN_WRITTEN]

# Give the worst slack of some paths, or none
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return none
    }
    return [format %.6f [get_property [lindex $paths 0] slack]]
}

# Time each path group and each port at both corners
set file [open $plain_report w]
set corners [dict keys $plain_corners]
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        foreach group $groups {
            puts $file [join [list group $corner $check $group \
                [worst_slack -path_group [list $group] -path_delay $side -corner $corner]] \t]
        }
        foreach port $inputs {
            puts $file [join [list input $corner $check $port \
                [worst_slack -from [get_ports $port] -path_delay $side -corner $corner]] \t]
        }
        foreach port $outputs {
            puts $file [join [list output $corner $check $port \
                [worst_slack -to [get_ports $port] -path_delay $side -corner $corner]] \t]
        }
    }
}

# Count the unconstrained endpoints
set endpoints [file rootname $plain_report]_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $endpoints
set stream [open $endpoints]
set text [read $stream]
close $stream
set count 0
if {[string trim $text] ne "" && ![regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $text -> count]} {
    plain_fail "no count of unconstrained endpoints in $endpoints"
}
puts $file [join [list unconstrained all count endpoints $count] \t]
close $file
puts "$plain_name: [llength $groups] path groups, [llength $inputs] inputs and [llength $outputs] outputs\
    at [llength $corners] corners, $count unconstrained endpoints"
