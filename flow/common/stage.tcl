# Stage set-up

set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# Read the views of the slow corner
#
# Cells come from the flow platform's copy of the kit, whose technology LEF and Liberty sign-off
# reads too. The kit's own copy names its via rules differently, which sign-off's DEF reader refuses.
proc read_slow_corner {} {
    global kit platform macro_masters
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
}

# Read the physical views
proc read_physical {} {
    global kit platform macro_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Read the constraints and wire values
#
# The layout times the functional clocks with scan enable and test mode left free, so that the
# scan paths are timed and buffered too. Sign-off then holds each mode by case analysis, and so
# do the reports when scan_free is 0.
proc read_constraints {{scan_free 1}} {
    global platform
    set ::scan_controls_free $scan_free
    read_sdc $::env(SDC_FILE)
    source $platform/setRC.tcl
}

# Open the database of an earlier stage
proc open_stage {name {scan_free 1}} {
    global build routing_layers
    read_db $build/$name.odb
    read_slow_corner
    read_constraints $scan_free
    set_routing_layers -signal $routing_layers -clock $routing_layers
}

# Save the database, and a DEF for the tools that can't read it
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "stage: saved $name"
}

# Find the instances of a master
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Find the macros
proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}
