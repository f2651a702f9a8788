# Station queue constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "station_queue.sdc: unknown mode $mode"
}

# Timing views are written without the port drivers, which would count the driver into every arc.
if {![info exists port_drivers]} {
    set port_drivers 1
}

# Clocks, with 3% of the period as setup uncertainty
if {$mode eq "func"} {
    set core_period 8.3167
    set rd_period 12.475
    set core_setup_uncertainty 0.250
    set rd_setup_uncertainty 0.375
} else {
    set core_period 50.0
    set rd_period 50.0
    set core_setup_uncertainty 1.5
    set rd_setup_uncertainty 1.5
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rd_clk -period $rd_period [get_ports rd_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $rd_setup_uncertainty [get_clocks rd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rd_clk}]

# Scan controls set by mode
if {$mode eq "func"} {
    set scan_value 0
} else {
    set scan_value 1
}
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Hold scan enable and test mode constant, so that each mode times only its own paths.
    set_case_analysis $scan_value [get_ports {scan_en test_mode}]
}

# Drivers and loads
if {$port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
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

# Budgets at the ports
#
# Every port is registered by the top, whose flops are balanced to this partition's leaves, so
# the delays count from the mean arrival at this partition's own registers. The inputs leave the
# top 4.0 ns for its clock-to-output and the wire from the spine or the east channel, and the
# partition the rest of the period. The top's flops hold their outputs for 0.2 ns at least.
# busy and drop feed the enable of a regional gate whose clock pin is about 3.5 ns ahead of these
# leaves (1.2 ns against 4.7 ns from the block pin), so the outside takes 6.8 ns for that lead,
# the OR, the wire back to the spine and the gate's setup. This leaves the partition 1.27 ns after
# uncertainty for clock-to-output and the port driver, and rd_busy gets the same share of rd_clk
# (10.9 ns outside). The station port outputs leave 8.0 ns to the port slice, which gives the
# reader 4.1 ns for its output buffer.

# Core interface
set_input_delay {*}$core_outside -max 4.0 [get_ports {in_req[*] in_valid core_rst_n}]
set_input_delay {*}$core_outside -min 0.2 [get_ports {in_req[*] in_valid core_rst_n}]
set_output_delay {*}$core_outside -max 6.8 [get_ports {busy drop[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {busy drop[*]}]

# Station port interface
set_input_delay {*}$rd_outside -max 4.0 [get_ports {st_ready st_xoff[*] rd_rst_n}]
set_input_delay {*}$rd_outside -min 0.2 [get_ports {st_ready st_xoff[*] rd_rst_n}]
set_output_delay {*}$rd_outside -max 8.0 [get_ports {st_req[*] st_valid}]
set_output_delay {*}$rd_outside -min 0.0 [get_ports {st_req[*] st_valid}]
set_output_delay {*}$rd_outside -max 10.9 [get_ports rd_busy]
set_output_delay {*}$rd_outside -min 0.0 [get_ports rd_busy]

# Scan interface, a fifth of the period
set core_scan [expr {0.2 * $core_period}]
set rd_scan [expr {0.2 * $rd_period}]
set_input_delay {*}$core_outside -max $core_scan [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$rd_outside -max $rd_scan -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$rd_outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$rd_outside -max $rd_scan [get_ports {scan_in[1]}]
set_input_delay {*}$rd_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max $core_scan [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$rd_outside -max $rd_scan [get_ports {scan_out[1]}]
set_output_delay {*}$rd_outside -min 0.0 [get_ports {scan_out[1]}]

# Crossings between core_clk and rd_clk
#
# Both clocks are asynchronous, and every path between them ends on a two-flop synchronizer (Gray
# queue pointers, reset requests). Each direction is bounded to the locked 8.3 ns rather than timed
# against the other clock's edges, and the bound ignores the latency of the two unrelated trees.

# Bound the core-to-read crossings, whose synchronizers sample on rd_clk.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rd_clk]
# Bound the read-to-core crossings, whose synchronizers sample on core_clk.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks core_clk]
# Drop hold from core_clk to rd_clk, whose edges have no fixed relation.
# The first synchronizer stage takes any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rd_clk]
# Drop hold from rd_clk to core_clk for the same reason.
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks core_clk]
