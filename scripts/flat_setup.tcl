# Flat design across the hierarchy
#
# Sourced by the flat measurements. FLAT_NETLISTS holds the top's netlist and the netlists of its
# blocks, FLAT_TOP the top module, FLAT_SPEF the top's parasitics and FLAT_BLOCK_SPEF those of a
# block, read for every instance of FLAT_BLOCK. FLAT_MACROS names the SRAMs, FLAT_SDC the
# constraint files, read in order, FLAT_MODE the mode and FLAT_CORNER the corner. FLAT_SPEF,
# FLAT_BLOCK and FLAT_BLOCK_SPEF may be empty, for a design without parasitics or blocks. A
# parasitics path that holds @RC@ names one file per RC corner (slow_1p08V_125C, fast_1p32V_m40C),
# extracted at that corner, which is read as it stands.

set flat_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12 slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88 fast_1p32V_m40C}
}

# Stop with a failure
proc flat_fail {message} {
    global flat_name
    puts "$flat_name: FAIL  $message"
    puts "$flat_name: FAIL"
    exit 1
}

# Read a setting from the environment
proc flat_setting {name} {
    if {![info exists ::env($name)]} {
        flat_fail "$name is not set"
    }
    return $::env($name)
}

# Check that every input is there
set mode [flat_setting FLAT_MODE]
set corner [flat_setting FLAT_CORNER]
if {![dict exists $flat_corners $corner]} {
    flat_fail "unknown corner $corner"
}
lassign [dict get $flat_corners $corner] cell_corner macro_corner capacitance_scale rc_corner
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib]
foreach macro [flat_setting FLAT_MACROS] {
    lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
set netlists [flat_setting FLAT_NETLISTS]
set top_spef [string map [list @RC@ $rc_corner] [flat_setting FLAT_SPEF]]
set block [flat_setting FLAT_BLOCK]
set block_spef [string map [list @RC@ $rc_corner] [flat_setting FLAT_BLOCK_SPEF]]
set spef_by_corner [string match *@RC@* "[flat_setting FLAT_SPEF] [flat_setting FLAT_BLOCK_SPEF]"]
foreach name {FLAT_SPEF FLAT_BLOCK_SPEF} {
    if {$spef_by_corner && $::env($name) ne "" && ![string match *@RC@* $::env($name)]} {
        flat_fail "$name gives one file for every corner, beside parasitics per corner"
    }
}
set sdc_files [flat_setting FLAT_SDC]
foreach file [concat $liberty_files $netlists $top_spef $block_spef $sdc_files] {
    if {![file exists $file]} {
        flat_fail "missing input $file"
    }
}
if {![llength $netlists]} {
    flat_fail "no netlist given"
}

# Read the cells and the netlists, and link the top with its blocks
puts "$flat_name: mode $mode, corner $corner"
foreach file $liberty_files {
    read_liberty $file
}
foreach file $netlists {
    read_verilog $file
}
if {![link_design -no_black_boxes [flat_setting FLAT_TOP]]} {
    flat_fail "the netlists do not link: a cell has no timing view"
}

# Read a parasitics file at the corner's RC
#
# The files hold nominal wires. As in sign-off, the slow corner takes 12% more capacitance and the
# fast corner 12% less, by the unit of capacitance in a copy beside the report.
proc read_corner_spef {spef args} {
    global corner capacitance_scale spef_by_corner
    if {$spef_by_corner} {
        puts "$::flat_name: $spef is read as extracted at the corner"
        read_spef {*}$args $spef
        return
    }
    set name [file tail [file dirname [file normalize $spef]]]_[file rootname [file tail $spef]]_$corner.spef
    set copy [file join [file dirname [flat_setting FLAT_REPORT]] $name]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
        set file [open $spef]
        set text [read $file]
        close $file
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
            flat_fail "$spef does not give its capacitance in PF"
        }
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
    }
    read_spef {*}$args $copy
}

# Read the parasitics, the block's for each of its instances
set block_instances {}
if {$block ne ""} {
    set block_instances [get_cells -hierarchical -filter "ref_name == $block"]
    if {![llength $block_instances]} {
        flat_fail "no instance of $block"
    }
}
if {$top_spef ne ""} {
    read_corner_spef $top_spef
} else {
    puts "$flat_name: note: no parasitics for the top, wires are ideal"
}
if {$block_spef ne ""} {
    foreach inst $block_instances {
        read_corner_spef $block_spef -path [get_full_name $inst]
    }
} elseif {[llength $block_instances]} {
    puts "$flat_name: note: no parasitics for the blocks, wires are ideal"
}
puts "$flat_name: [llength $netlists] netlists, [llength $block_instances] instances of '$block'"

# Time behind the built trees, with the scan controls held by the mode unless the script frees them
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {![info exists flat_scan_controls_free]} {
    set flat_scan_controls_free 0
}
set ::scan_controls_free $flat_scan_controls_free
foreach file $sdc_files {
    read_sdc $file
}
