# Readout router fill

source [file join [file dirname [info script]] stage.tcl]
open_top_stage 12_eco

# Fill the rows
#
# Decap cells are left out, because beside routed wires they break the kit's Metal1 spacing rule.
filler_placement $fill_masters
check_placement -verbose

# Check that every filler sits on the supplies
set open 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    foreach supply {VDD VSS} {
        if {[[$inst findITerm $supply] getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    error "fill: $open filler supply pins are not connected"
}

save_stage 13_fill
