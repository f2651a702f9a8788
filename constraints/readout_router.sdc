# Readout router constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "readout_router.sdc: unknown mode $mode"
}

# Clocks
#
# The setup uncertainty is 3% of each period, rounded up to the picosecond.
if {$mode eq "func"} {
    set core_period 8.3167
    set link_period 12.475
    set cfg_period 49.900
    set core_uncertainty 0.250
    set link_uncertainty 0.375
    set cfg_uncertainty 1.497
} else {
    set core_period 50.0
    set link_period 50.0
    set cfg_period 50.0
    set core_uncertainty 1.5
    set link_uncertainty 1.5
    set cfg_uncertainty 1.5
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rd_clk -period $link_period [get_ports rd_clk]
create_clock -name nbrw_clk -period $link_period [get_ports nbrw_clk]
create_clock -name nbre_clk -period $link_period [get_ports nbre_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $link_uncertainty [get_clocks {rd_clk nbrw_clk nbre_clk}]
set_clock_uncertainty -setup $cfg_uncertainty [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan controls set by mode
if {$mode eq "func"} {
    set scan_value 0
} else {
    set scan_value 1
}
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Hold scan enable and test mode constant, so that each mode times only its own paths: gates
    # that follow their enables and synchronized resets in func, transparent gates and the reset
    # bypass in shift. The layout leaves both free instead, to time and buffer both sets at once.
    set_case_analysis $scan_value [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rd_outside [at_mean_arrival rd_clk]
set nbrw_outside [at_mean_arrival nbrw_clk]
set nbre_outside [at_mean_arrival nbre_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Budgets at the ports
#
# Every port is registered by the top's own flops (lane and neighbor input registers, the register
# port and the station port slices), so the budgets count from the mean clock arrival at those
# registers. The neighbor lanes come with their own forwarded clock and are timed at the pin
# instead. In shift every port gets a fifth of the 50 ns period.
if {$mode eq "func"} {
    set track_finder_in {0.0 3.7}
    set neighbor_in {1.0 6.2}
    set register_port_in {0.0 20.0}
    set register_port_out {0.0 20.0}
    set station_in {0.0 6.0}
    set station_out {0.0 5.0}
} else {
    foreach budget {track_finder_in neighbor_in register_port_in register_port_out station_in station_out} {
        set $budget {0.0 10.0}
    }
}

# Track-finder lanes, west edge
set ports [get_ports {tf0_* tf1_*}]
set_input_delay {*}$core_outside -min [lindex $track_finder_in 0] $ports
set_input_delay {*}$core_outside -max [lindex $track_finder_in 1] $ports

# Neighbor lanes, west edge
#
# In the functional mode they are timed at the pin against their forwarded clock. Scan shift
# gives them the same budget as every other port, against the mean arrival.
if {$mode eq "func"} {
    set nbrw_reference [list -clock nbrw_clk]
    set nbre_reference [list -clock nbre_clk]
} else {
    set nbrw_reference $nbrw_outside
    set nbre_reference $nbre_outside
}
set ports [get_ports {nbrw_cand[*] nbrw_valid}]
set_input_delay {*}$nbrw_reference -min [lindex $neighbor_in 0] $ports
set_input_delay {*}$nbrw_reference -max [lindex $neighbor_in 1] $ports
set ports [get_ports {nbre_cand[*] nbre_valid}]
set_input_delay {*}$nbre_reference -min [lindex $neighbor_in 0] $ports
set_input_delay {*}$nbre_reference -max [lindex $neighbor_in 1] $ports

# Register port, west edge
set ports [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min [lindex $register_port_in 0] $ports
set_input_delay {*}$cfg_outside -max [lindex $register_port_in 1] $ports
set ports [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min [lindex $register_port_out 0] $ports
set_output_delay {*}$cfg_outside -max [lindex $register_port_out 1] $ports

# Station ports, east edge
set ports [get_ports {st*_ready st*_xoff[*]}]
set_input_delay {*}$rd_outside -min [lindex $station_in 0] $ports
set_input_delay {*}$rd_outside -max [lindex $station_in 1] $ports
set ports [get_ports {st*_req[*] st*_valid}]
set_output_delay {*}$rd_outside -min [lindex $station_out 0] $ports
set_output_delay {*}$rd_outside -max [lindex $station_out 1] $ports

# Scan ports, a fifth of the period of each chain's clock
set chain_clocks {
    core_clk {0 1 2 3}
    rd_clk {4 5 6 7}
    nbrw_clk 8
    nbre_clk 9
    cfg_clk 10
}
set outside_of [dict create core_clk $core_outside rd_clk $rd_outside nbrw_clk $nbrw_outside \
    nbre_clk $nbre_outside cfg_clk $cfg_outside]
foreach {clock chains} $chain_clocks {
    set outside [dict get $outside_of $clock]
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    foreach chain $chains {
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    }
}

# Scan enable and test mode, a fifth of the period of each chain's clock
#
# Both reach flops and gates on every chain clock, so each clock gets a delay of its own. Each
# reference times only the flops of its own clock. Where the controls are free (layout and the
# scan hold check) its paths into the other clocks are cut; elsewhere both are held constant and
# no path runs through them.
set ports [get_ports {scan_en test_mode}]
foreach {clock chains} $chain_clocks {
    set outside [dict get $outside_of $clock]
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -min 0.0 -add_delay $ports
    set_input_delay {*}$outside -max $budget -add_delay $ports
}
if {[info exists ::scan_controls_free] && $::scan_controls_free} {
    foreach reference [dict keys $outside_of] {
        foreach clock [dict keys $outside_of] {
            if {$clock ne $reference} {
                # Cut the scan controls' paths from one chain clock's reference into another clock.
                set_false_path -from [get_clocks $reference] -through $ports -to [get_clocks $clock]
            }
        }
    }
}

# Resets, asynchronous on every edge
set resets [get_ports {core_rst_n rd_rst_n nbrw_rst_n nbre_rst_n cfg_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock rd_clk 0.0 [get_ports rd_rst_n]
set_input_delay -clock nbrw_clk 0.0 [get_ports nbrw_rst_n]
set_input_delay -clock nbre_clk 0.0 [get_ports nbre_rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]

# Bound the resets to the locked 8.3 ns. They come from outside at any time and, in func, reach
# only the reset synchronizers of each domain, whose first stage absorbs the release.
set_max_delay 8.3 -ignore_clock_latency -from $resets
# Drop hold on the resets, whose release has no fixed relation to any clock edge here.
set_false_path -hold -from $resets

# Crossings
#
# The five clocks are asynchronous. Every path between two of them ends on a two-flop synchronizer
# (Gray pointers, handshakes, busy and override bits) or on storage that a synchronized pointer or
# handshake holds still while it is read. Each direction in use is bounded to the locked 8.3 ns,
# one core period, so that the bits of a pointer or a held word arrive within one capture cycle of
# each other, and the bound ignores the latency of the unrelated trees.

# Bound the west neighbor FIFO into the core side: Gray write pointer and the storage it guards.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks nbrw_clk] -to [get_clocks core_clk]
# Drop hold from nbrw_clk to core_clk, whose edges have no fixed relation.
set_false_path -hold -from [get_clocks nbrw_clk] -to [get_clocks core_clk]
# Bound the west neighbor FIFO's read pointer and gate override back to nbrw_clk.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks nbrw_clk]
# Drop hold from core_clk to nbrw_clk for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks nbrw_clk]

# Bound the east neighbor FIFO into the core side: Gray write pointer and the storage it guards.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks nbre_clk] -to [get_clocks core_clk]
# Drop hold from nbre_clk to core_clk, whose edges have no fixed relation.
set_false_path -hold -from [get_clocks nbre_clk] -to [get_clocks core_clk]
# Bound the east neighbor FIFO's read pointer and gate override back to nbre_clk.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks nbre_clk]
# Drop hold from core_clk to nbre_clk for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks nbre_clk]

# Bound the partitions' busy and the rd gate overrides into their rd_clk synchronizers.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rd_clk]
# Drop hold from core_clk to rd_clk, whose edges have no fixed relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rd_clk]

# Bound the register port request, with the address and data that it holds still, into core_clk.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Drop hold from cfg_clk to core_clk, whose edges have no fixed relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Bound the register port acknowledge, with the read data that it holds still, into cfg_clk.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Drop hold from core_clk to cfg_clk for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
