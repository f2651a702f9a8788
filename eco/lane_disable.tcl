# Lane disable on the spare cells of release 2.0

# Decode address 0x2C and 0x00
#
# The 2.0 netlist already has !a7 & !a6 & a5 & !a4 (_05154_, buffered as net29285), !a7 & !a6 & !a5
# & !a4 (buffered as net29282), !a1 & !a0 (buffered as net33949), the write fire of an access
# (_05260_) and the capture of a read result (_05276_, access done and not a write). Address bits
# 2 and 3 come from their flops' second outputs. The read path from the access address to the
# result flops has the block's least slack among the register port's paths, so the decodes take
# buffered copies and second outputs, and the two gates on the capture net sit right beside its
# driver.
spare_gate spare_c23_nor21 {A _05015_ B _04959_ Y eco2_address_a3_a2}
spare_gate spare_c23_inv0 {A eco2_address_a3_a2 Y eco2_address_a3_a2_n}
spare_gate spare_c21_nand20 {A net29285 B net33949 Y eco2_address_group_n}
spare_gate spare_c22_nor20 {A eco2_address_a3_a2_n B eco2_address_group_n Y eco2_select_lane_disable}
spare_gate spare_c19_nand21 {A _05260_ B eco2_select_lane_disable Y eco2_write_lane_disable_n}
spare_gate spare_c22_nand20 {A _05276_ B eco2_select_lane_disable Y eco2_read_lane_disable_n}
spare_gate spare_c21_nand21 {A net29282 B net33949 Y eco2_address_high_low_zero_n}
spare_gate spare_c23_nand20 {A _05015_ B _04959_ Y eco2_address_a3_or_a2}
spare_gate spare_c22_nor21 {A eco2_address_high_low_zero_n B eco2_address_a3_or_a2 Y eco2_select_id}
spare_gate spare_c22_nand21 {A _05276_ B eco2_select_id Y eco2_read_id_n}

# Register bits, written through the multiplexer beside each flop
#
# The flops' clock, reset, scan enable and scan chain are connected by the ECO stage.
spare_gate spare_c18_mux20 {A0 u_cfg_port.access_write_data[0] A1 u_reg_file.lane_disable[0] S eco2_write_lane_disable_n X eco2_lane_disable_next[0]}
spare_flop spare_c18_sdfrbp0 {D eco2_lane_disable_next[0] Q u_reg_file.lane_disable[0]}
spare_gate spare_c20_mux20 {A0 u_cfg_port.access_write_data[1] A1 u_reg_file.lane_disable[1] S eco2_write_lane_disable_n X eco2_lane_disable_next[1]}
spare_flop spare_c20_sdfrbp0 {D eco2_lane_disable_next[1] Q u_reg_file.lane_disable[1] Q_N eco2_lane_disable_n[1]}
spare_gate spare_c25_mux20 {A0 u_cfg_port.access_write_data[2] A1 u_reg_file.lane_disable[2] S eco2_write_lane_disable_n X eco2_lane_disable_next[2]}
spare_flop spare_c25_sdfrbp0 {D eco2_lane_disable_next[2] Q u_reg_file.lane_disable[2] Q_N eco2_lane_disable_n[2]}
spare_gate spare_c19_mux20 {A0 u_cfg_port.access_write_data[3] A1 u_reg_file.lane_disable[3] S eco2_write_lane_disable_n X eco2_lane_disable_next[3]}
spare_flop spare_c19_sdfrbp0 {D eco2_lane_disable_next[3] Q u_reg_file.lane_disable[3] Q_N eco2_lane_disable_n[3]}

# Read back bits 3:0 at 0x2C, and set bit 0 of ID
#
# Each result flop's old D input goes on through a cell beside it that takes the register bit
# while a read of 0x2C completes, a multiplexer for bits 0 to 2 and an OR for bit 3. The old
# inputs read 0 at 0x2C, and bit 0 reads 0 at 0x00 in 2.0. The read path of the result flops has
# little slack, so these cells stay in the clusters next to them.
spare_gate spare_c22_inv1 {A _05343_ Y eco2_result_next_n[0]}
spare_gate spare_c23_nand21 {A eco2_result_next_n[0] B eco2_read_id_n Y eco2_result_id[0]}
spare_gate spare_c22_mux20 {A0 u_reg_file.lane_disable[0] A1 eco2_result_id[0] S eco2_read_lane_disable_n X eco2_result_next[0]}
spare_gate spare_c23_mux20 {A0 u_reg_file.lane_disable[1] A1 _05406_ S eco2_read_lane_disable_n X eco2_result_next[1]}
spare_gate spare_c21_mux20 {A0 u_reg_file.lane_disable[2] A1 _05491_ S eco2_read_lane_disable_n X eco2_result_next[2]}
spare_gate spare_c23_nor20 {A eco2_read_lane_disable_n B eco2_lane_disable_n[3] Y eco2_read_lane_disable_bit[3]}
spare_gate spare_c21_nor21 {A _05543_ B eco2_read_lane_disable_bit[3] Y eco2_result_next_n[3]}
spare_gate spare_c21_inv0 {A eco2_result_next_n[3] Y eco2_result_next[3]}
move_pin {u_cfg_port.result[0]$_DFFE_PP0P_} D eco2_result_next[0]
move_pin {u_cfg_port.result[1]$_DFFE_PP0P_} D eco2_result_next[1]
move_pin {u_cfg_port.result[2]$_DFFE_PP0P_} D eco2_result_next[2]
move_pin {u_cfg_port.result[3]$_DFFE_PP0P_} D eco2_result_next[3]

# Gate each lane's RUN where its candidate valid meets it
#
# Lanes 0 and 3 take RUN at an AND gate, lanes 1 and 2 its complement (the RUN flop's Q_N) at a
# NAND2B and an OR gate, so each gets RUN and not the lane's bit, or its complement. Lane 3 is
# 1.1 mm south of the register file, so its signal is repeated by the inverters of three clusters
# on the way, and it takes RUN straight from the flop. Lanes 1 and 2 take it from the two
# buffers that fed lanes 0 and 3 in 2.0 (net26837, net26838), which keeps the flop's load low.
spare_gate spare_c21_nor20 {A _05143_ B u_reg_file.lane_disable[0] Y eco2_lane_run[0]}
move_pin _19332_ A eco2_lane_run[0]
spare_gate spare_c18_nand20 {A net26837 B eco2_lane_disable_n[1] Y eco2_lane_run_n[1]}
move_pin _19041_ A_N eco2_lane_run_n[1]
spare_gate spare_c25_nand20 {A net26838 B eco2_lane_disable_n[2] Y eco2_lane_run_n[2]}
move_pin _19402_ A eco2_lane_run_n[2]
spare_gate spare_c19_nand20 {A u_reg_file.run B eco2_lane_disable_n[3] Y eco2_lane_run_n[3]}
spare_gate spare_c16_inv0 {A eco2_lane_run_n[3] Y eco2_lane_run_repeated[3]}
spare_gate spare_c13_inv0 {A eco2_lane_run_repeated[3] Y eco2_lane_run_repeated_n[3]}
spare_gate spare_c10_inv0 {A eco2_lane_run_repeated_n[3] Y eco2_lane_run[3]}
move_pin _19584_ A eco2_lane_run[3]
