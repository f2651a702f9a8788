// Most flops on the free clock or behind a gate of no wrapper

module gate_case (core_clk, rd_clk, reset_n, scan_en, enable, data_in, data_out);
  input core_clk;
  input rd_clk;
  input reset_n;
  input scan_en;
  input enable;
  input data_in;
  output [7:0] data_out;
  wire core_clk_buffered;
  wire core_clk_inverted;
  wire core_clk_restored;
  wire station_clk;
  wire inferred_clk;

  sg13g2_buf_4 u_trunk (.A(core_clk), .X(core_clk_buffered));
  sg13g2_inv_2 u_trunk_inverter (.A(core_clk_buffered), .Y(core_clk_inverted));
  sg13g2_inv_2 u_trunk_restorer (.A(core_clk_inverted), .Y(core_clk_restored));

  sg13g2_slgcp_1 \u_clock_control.u_gate_station0.u_cell  (.CLK(core_clk_restored), .GATE(enable), .SCE(scan_en),
    .GCLK(station_clk));
  sg13g2_slgcp_1 clock_gate_inferred (.CLK(core_clk_buffered), .GATE(enable), .SCE(scan_en), .GCLK(inferred_clk));

  sg13g2_dfrbp_1 \stage[0]  (.CLK(station_clk), .RESET_B(reset_n), .D(data_in), .Q(data_out[0]));
  sg13g2_dfrbp_1 \stage[1]  (.CLK(station_clk), .RESET_B(reset_n), .D(data_out[0]), .Q(data_out[1]));
  sg13g2_dfrbp_1 \counter[0]  (.CLK(inferred_clk), .RESET_B(reset_n), .D(data_out[1]), .Q(data_out[2]));
  sg13g2_dfrbp_1 \counter[1]  (.CLK(inferred_clk), .RESET_B(reset_n), .D(data_out[2]), .Q(data_out[3]));
  sg13g2_dfrbp_1 \input_q[0]  (.CLK(core_clk_buffered), .RESET_B(reset_n), .D(data_in), .Q(data_out[4]));
  sg13g2_dfrbp_1 \input_q[1]  (.CLK(core_clk_restored), .RESET_B(reset_n), .D(data_out[4]), .Q(data_out[5]));
  sg13g2_dfrbp_1 \port_q[0]  (.CLK(rd_clk), .RESET_B(reset_n), .D(data_in), .Q(data_out[6]));
  sg13g2_dfrbp_1 \port_q[1]  (.CLK(rd_clk), .RESET_B(reset_n), .D(data_out[6]), .Q(data_out[7]));
endmodule
