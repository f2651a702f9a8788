# Synthesis of one level

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# Read the technology, cells and macros, from the platform copy of the kit that the layout reads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# Read the slow corner, macros last since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Bar cells that synthesis must not pick
#
# Pads, fill, decap and antenna diodes belong to later steps. Scan flops come in by the swap after
# the floorplan, so every flop maps to sg13g2_dfrbp_1, the one that the swap knows. Latches, bus
# keepers and three-state drivers have no place in this design, delay cells are left to hold repair,
# and the clock gates are only those that the RTL instantiates.
set_dont_use {
    sg13g2_IOPad* sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
    sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dfrbp_2 sg13g2_dfrbpq_*
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_lgcp_*
}

# Read the sources
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
set_reset_inputs $::env(SYNTH_RESETS)

# Keep every register of the RTL under its own name and polarity, so that the RTL check pairs them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the functional constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep clock gates and synchronizer flops as written
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}
set synchronizers [get_cells -hierarchical -quiet {*.stage_q* *.own_release_* *.foreign_release_*}]
if {[llength $synchronizers]} {
    set_dont_touch $synchronizers
}
puts "synthesis: [llength $gates] clock gates and [llength $synchronizers] synchronizer flops kept"

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

# Write the netlist and reports
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/checks.txt
report_estimate > $reports/estimate.txt
write_register_record $reports/registers.tsv
