# Station queue partition with deep queues (256 entries per chamber on two-port 1024x32 SRAMs):
# the specification's limits for the hardened level of the derivative. Its outline joins at its
# RTL freeze.
# Port budgets of this level follow the top's interface plan and are not held here.
kind = "block"
kit = "ihp-sg13g2"

# Planned size 15,500 cells at a staging depth of 8, as in the base partition, since only the
# queue pointers widen. The synthesized netlist may hold at most twice that.
cells = 31000

[limits]
size_ratio = 1.0
# The 3% static drop per rail is shared between the levels: 1.5% here, 1.5% at the top.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.3

# Functional mode: 120.24 MHz and 80.16 MHz, setup uncertainty 3% of the period, hold 50 ps.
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

# Scan shift: every clock at 20 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
