# Flat measurement case constraints

create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay -clock core_clk 1.0 [get_ports data_in]
set_output_delay -clock core_clk 1.0 [get_ports data_out]
