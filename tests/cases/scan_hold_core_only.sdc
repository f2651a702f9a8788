# Scan controls timed against core_clk alone

# Replace the delays of scan enable and test mode on every chain clock by core_clk's
#
# Read after the block's constraints. set_input_delay without -add_delay drops the port's delays
# on the other clocks, as before each chain clock had its own.
set ports [get_ports {scan_en test_mode}]
set budget [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $ports
set_input_delay {*}[at_mean_arrival core_clk] -max $budget $ports
