# Station queue timing corners

# Open a stage at the slow and fast corners
#
# Setup binds at the slow corner. Hold binds at the fast one for flops, but at the slow one for
# the SRAMs, whose hold time there is near 1 ns, so both corners are repaired together. For repair,
# scan enable is left free and the SRAM pins get their extra hold margin. For reports, mode func
# is timed with the constraints' own margins.
proc open_stage_corners {name {tree_built 1} {purpose repair}} {
    global build kit platform macro_masters routing_layers
    read_db $build/$name.odb
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macro_masters {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
    }
    set ::clock_tree_built $tree_built
    read_constraints [expr {$purpose eq "repair"}]
    set_routing_layers -signal $routing_layers -clock $routing_layers
    if {$tree_built && $purpose eq "repair"} {
        add_sram_hold_margin
    }
}

# Ask for more hold slack at the SRAM clock pins
#
# Repair keeps one hold margin for the whole design. Hold uncertainty set on the SRAM clock pins
# replaces the constraints' 0.05 ns there and raises the margin of the paths into the SRAMs alone.
# It lives only in the session and is never written to a constraint file.
proc add_sram_hold_margin {} {
    global hold_margin sram_hold_margin
    set pins {}
    foreach inst [macro_instances] {
        lappend pins {*}[get_pins "[$inst getName]/?_CLK"]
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
