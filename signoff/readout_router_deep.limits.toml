# Readout request router with deep queues, top level with four hardened deep station queues:
# the specification's limits of the derivative. Its outline joins at its RTL freeze.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic 15,000 cells. The synthesized netlist may hold
# at most twice that: the bar is set at twice the plan, with no further ratio.
cells = 30000

[limits]
size_ratio = 1.0
# The 3% static drop per rail is shared between the levels: 1.5% here, 1.5% in each deep station queue.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.3

# Functional mode: setup uncertainty 3% of each period, hold 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.250]

[[timing.clock]]
name = ["rd_clk"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["nbrw_clk", "nbre_clk"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 49.900
uncertainty_ns = [0.05, 1.497]

# Scan shift: every clock at 20 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Track-finder candidate lanes, west edge, core_clk.
[[timing.port]]
name = ["tf*"]
modes = ["func"]
input_ns = [0.0, 3.7]

# Neighbor lanes, west edge, each timed against its own forwarded clock at the pin.
[[timing.port]]
name = ["nbrw_*", "nbre_*"]
modes = ["func"]
input_ns = [1.0, 6.2]
against = "pin"

# Register port, west edge, cfg_clk.
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Station ports toward the link transmitter, east edge, rd_clk.
[[timing.port]]
name = ["st*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.0]

# Scan ports in any mode, and every port in scan shift: a fifth of the period.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port: a mid-size on-chip driver, and an input pin with about 100 um of wire as load.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained workload: worst station port's share of rd_clk cycles with a transfer.
[[goal]]
figure = "bench_drain_pct"
min = 99.0

# Track-finder candidate pins to queued request, without contention.
[[goal]]
figure = "bench_latency_cycles"
max = 10
