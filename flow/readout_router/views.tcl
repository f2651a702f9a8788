# Readout router timing view of one corner

source [file join [file dirname [info script]] .. common stage.tcl]

# Cells, SRAMs and extracted wires of each corner
#
# The typical view reads the nominal extraction, and the slow and fast views the copies that the
# final stage scaled to each corner's RC.
set view_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C final_slow.spef}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C final.spef}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C final_fast.spef}
}

# Read the routed block at one corner alone
#
# With several corners loaded, the writer would take the slow corner's clock-to-output for every
# view, which hides hold misses in the chip. The partitions come in by their own view of the same
# corner, which the environment names.
set corner $::env(VIEW_CORNER)
lassign [dict get $view_corners $corner] cell_corner macro_corner parasitics
read_db $build/final.odb
read_liberty $platform/lib/$cell_corner.lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_liberty $partition_lib

# Time mode func behind the built trees, from the constraints without port drivers
set ::clock_tree_built 1
read_constraints 0
read_spef $build/$parasitics

# Write the view and name its mode
#
# The writer leaves the library's comment empty, so the mode is written into it afterwards.
set view $build/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view
set file [open $view]
set text [read $file]
close $file
set mode "mode func: scan_en and test_mode held at 0, clocks propagated, no port drivers, $corner corner"
if {![regsub {comment : "";} $text "comment : \"$mode\";" text]} {
    error "views: $view has no empty library comment to fill"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "views: wrote $view ($mode)"
