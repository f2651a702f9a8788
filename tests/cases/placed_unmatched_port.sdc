# Partition constraints with a port that does not exist
source constraints/station_queue.sdc
set_input_delay 1.0 -clock core_clk [get_ports no_such_port]
