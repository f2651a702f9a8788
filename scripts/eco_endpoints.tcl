# Worst endpoints of a routed top

source [file join [file dirname [info script]] .. flow readout_router stage.tcl]
source [file join [file dirname [info script]] .. flow readout_router corners.tcl]

# Open the database at both corners, in the mode that SIGNOFF_MODE names
#
# The constraints are read as for a report, with the scan controls held by the mode.
set database [file split [file normalize $::env(ENDPOINTS_DB)]]
set folder [file split [file normalize $build]]
set common 0
while {$common < [llength $folder] && [lindex $database $common] eq [lindex $folder $common]} {
    incr common
}
set relative [file join {*}[lrepeat [expr {[llength $folder] - $common}] ..] {*}[lrange $database $common end]]
open_stage_corners [file rootname $relative] 1 report
read_corner_parasitics $::env(ENDPOINTS_SPEF)

# Write the 20 worst setup endpoints at the slow corner and hold endpoints at the fast corner
set report [open $::env(ENDPOINTS_REPORT) w]
puts $report "# mode $::env(SIGNOFF_MODE), $::env(ENDPOINTS_DB)"
foreach {check corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set count 0
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $report [format "%s %s %.3f %s" [expr {$check eq "max" ? "setup" : "hold"}] $corner [get_property $path slack] $endpoint]
        incr count
    }
    if {$count == 0} {
        error "endpoints: no $check path at the $corner corner"
    }
}
close $report
puts "endpoints: wrote $::env(ENDPOINTS_REPORT)"
