# Routed design at the slow and fast corners

set plain_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Stop with a failure
proc plain_fail {message} {
    puts "$::plain_name: FAIL  $message"
    exit 1
}

# Read a setting from the environment
proc plain_setting {name} {
    if {![info exists ::env($name)]} {
        plain_fail "$name is not set"
    }
    return $::env($name)
}

# Name a file of one corner
#
# A parasitics file or view whose name holds @CORNER@ is read for each corner under that corner's
# name, and one without it at both corners.
proc plain_corner_file {path corner} {
    return [string map [list @CORNER@ $corner] $path]
}

# Check that every input is there
set plain_database [plain_setting PLAIN_DATABASE]
set plain_parasitics [plain_setting PLAIN_PARASITICS]
set plain_libraries {}
dict for {corner names} $plain_corners {
    lassign $names cell_corner macro_corner
    set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib]
    foreach macro [plain_setting PLAIN_MACROS] {
        lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
    foreach view [plain_setting PLAIN_VIEWS] {
        lappend files [plain_corner_file $view $corner]
    }
    dict set plain_libraries $corner $files
}
set inputs [list $plain_database]
dict for {corner files} $plain_libraries {
    lappend inputs {*}$files [plain_corner_file $plain_parasitics $corner]
}
foreach file $inputs {
    if {![file exists $file]} {
        plain_fail "missing input $file"
    }
}

# Read the database, the cells of both corners and the extracted wires
puts "$plain_name: reading $plain_database"
read_db $plain_database
define_corners {*}[dict keys $plain_corners]
dict for {corner files} $plain_libraries {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
if {[string match *@CORNER@* $plain_parasitics]} {
    foreach corner [dict keys $plain_corners] {
        read_spef -corner $corner [plain_corner_file $plain_parasitics $corner]
    }
} else {
    read_spef $plain_parasitics
}
