# Readout router timing corners

# Open a stage at the slow and fast corners
#
# The partitions are timed by their own views of each corner. For repair, scan enable is left
# free and the SRAM clock pins get their extra hold margin. For reports, mode func is timed with
# the constraints' own margins.
proc open_stage_corners {name {tree_built 1} {purpose repair}} {
    global build kit platform macro_masters routing_layers partition_lib
    read_db $build/$name.odb
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macro_masters {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
    }
    read_liberty -corner slow $partition_lib
    read_liberty -corner fast $::env(PARTITION_FAST_LIB)
    set ::clock_tree_built $tree_built
    read_constraints [expr {$purpose eq "repair"}]
    restore_via_resistance
    set_routing_layers -signal $routing_layers -clock $routing_layers
    if {$tree_built && $purpose eq "repair"} {
        add_sram_hold_margin
        add_shift_input_hold
    }
}

# Repair setup in mode func and on the reset bypass of mode shift
#
# Sign-off holds scan enable and test mode constant in both modes, so their own transitions are
# never timed at speed. The first pass holds both at 0. The second sets test mode to 1, which
# opens the reset bypass that mode shift times against the resets' 8.3 ns bound, while scan
# enable stays at 0 and the data paths stay those of func.
proc repair_setup_by_mode {} {
    global setup_margin
    set scan_enable [get_ports scan_en]
    set test_mode [get_ports test_mode]
    set_case_analysis 0 $scan_enable
    foreach value {0 1} {
        set_case_analysis $value $test_mode
        repair_timing -setup -setup_margin $setup_margin
    }
    unset_case_analysis $test_mode
    unset_case_analysis $scan_enable
}

# Give the pin-timed inputs the minimum input delay of mode shift
#
# The neighbor lanes are timed at the pin. Mode shift lets their data change right at the clock
# edge, 1 ns sooner than func allows, so hold repair takes the figure of shift for them. It lives
# only in the session.
proc add_shift_input_hold {} {
    global pin_timed_inputs
    foreach {clock ports} $pin_timed_inputs {
        set_input_delay -clock [get_clocks $clock] -min 0.0 [get_ports $ports]
    }
}

# Ask for more hold slack at the SRAM clock pins
#
# Repair keeps one hold margin for the whole design. Hold uncertainty on the map SRAMs' clock pins
# replaces the constraints' 0.05 ns there and raises the margin of the paths into them alone. The
# queue SRAMs sit inside the partitions, which were repaired with the same margin. It lives only in
# the session and is never written to a constraint file.
proc add_sram_hold_margin {} {
    global hold_margin sram_hold_margin macro_masters
    set pins {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            lappend pins {*}[get_pins "[$inst getName]/?_CLK"]
        }
    }
    if {![llength $pins]} {
        error "corners: found no SRAM clock pins"
    }
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $pins
}

# Report latency and skew of each clock at each corner
proc report_clock_trees {file} {
    foreach corner {slow fast} {
        puts $file "corner $corner"
        with_output_to_variable latency [list report_clock_latency -corner $corner -digits 3]
        with_output_to_variable skew [list report_clock_skew -corner $corner -digits 3]
        puts $file $latency
        puts $file $skew
    }
}

# Give the cut layers the kit's resistance back
#
# The platform's RC file sets every via between Metal1 and Metal5 to a few milliohms for its
# estimates, and the database keeps that, so extraction would read it too. Sign-off extracts with
# the technology LEF's own values (20 ohm a via), which the stages take back from the LEF.
proc restore_via_resistance {} {
    global platform
    set file [open $platform/lef/sg13g2_tech.lef]
    set text [read $file]
    close $file
    foreach layer [lrange [split [string map {"\nLAYER " "\x01"} $text] "\x01"] 1 end] {
        set body [lindex [split [string map {"\nEND " "\x01"} $layer] "\x01"] 0]
        if {[regexp {^(\w+)\s+TYPE\s+CUT ;} $body -> name] && [regexp {\n\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
            [[ord::get_db_tech] findLayer $name] setResistance $ohms
        }
    }
}

# Read extracted wires at the RC of each corner
#
# The extraction rules give nominal wires. As in sign-off, the slow corner takes 12% more
# capacitance and the fast corner 12% less, by the unit of capacitance in a copy of the file.
proc read_corner_parasitics {spef} {
    global rc_corners
    set file [open $spef]
    set text [read $file]
    close $file
    foreach {corner scale} $rc_corners {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "corners: $spef does not give its capacitance in PF"
        }
        set copy [file rootname $spef]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $copy
    }
}
