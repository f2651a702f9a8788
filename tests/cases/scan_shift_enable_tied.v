// Two stitched chains, one flop with its scan enable tied low

module scan_case (clock, reset_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clock;
  input reset_n;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clock;
  wire enable_low;
  wire a0;
  wire a1;
  wire b0;
  wire b1;
  wire b1_buffered;

  sg13g2_slgcp_1 \u_gate.u_cell  (.CLK(clock), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clock));
  sg13g2_tielo u_tie (.L_LO(enable_low));

  sg13g2_sdfrbp_1 a_0 (.CLK(clock), .RESET_B(reset_n), .D(data_in), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0));
  sg13g2_sdfrbp_1 a_1 (.CLK(clock), .RESET_B(reset_n), .D(a0), .SCD(a0), .SCE(scan_en), .Q(a1));
  sg13g2_sdfrbp_1 a_2 (.CLK(clock), .RESET_B(reset_n), .D(a1), .SCD(a1), .SCE(scan_en), .Q(scan_out[0]));

  sg13g2_sdfrbp_1 b_0 (.CLK(gated_clock), .RESET_B(reset_n), .D(data_in), .SCD(scan_in[1]), .SCE(scan_en), .Q(b0));
  sg13g2_sdfrbp_1 b_1 (.CLK(gated_clock), .RESET_B(reset_n), .D(data_in), .SCD(b0), .SCE(enable_low), .Q(b1));
  sg13g2_buf_1 b_1_buffer (.A(b1), .X(b1_buffered));
  sg13g2_sdfrbp_1 b_2 (.CLK(gated_clock), .RESET_B(reset_n), .D(b1_buffered), .SCD(b1_buffered), .SCE(scan_en),
    .Q(scan_out[1]), .Q_N(data_out));
endmodule
