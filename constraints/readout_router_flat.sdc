# Flat timing additions

# Bound the partitions' read-pointer crossing, which only flat timing sees
# Inside each partition the Gray-coded read pointers cross from rd_clk to core_clk through
# three-flop synchronizers. The partition's own constraints bound them; at the top they hide
# behind the partition's timing view, and no top path crosses that way, so the top's own
# constraints carry no such bound. Flat timing reads this file after the top's.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks core_clk]
