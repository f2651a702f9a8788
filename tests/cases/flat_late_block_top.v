// Flat measurement case: a block and an SRAM clocked 2 ns after the top

module flat_case (core_clk, data_in, data_out);
    input core_clk;
    input data_in;
    output data_out;

    wire clock_root;
    wire clock_late_1;
    wire clock_late_2;
    wire clock_late_3;
    wire clock_late_4;
    wire clock_gated;
    wire high;
    wire low;
    wire launch_q;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_tielo u_low (.L_LO(low));
    sg13g2_buf_4 u_port (.A(core_clk), .X(clock_root));
    sg13g2_dfrbp_1 u_launch (.CLK(clock_root), .D(data_in), .RESET_B(high), .Q(launch_q));
    sg13g2_dlygate4sd3_1 u_delay_1 (.A(clock_root), .X(clock_late_1));
    sg13g2_dlygate4sd3_1 u_delay_2 (.A(clock_late_1), .X(clock_late_2));
    sg13g2_dlygate4sd3_1 u_delay_3 (.A(clock_late_2), .X(clock_late_3));
    sg13g2_dlygate4sd3_1 u_delay_4 (.A(clock_late_3), .X(clock_late_4));
    sg13g2_slgcp_1 u_gate (.CLK(clock_late_4), .GATE(high), .SCE(low), .GCLK(clock_gated));
    flat_case_block u_block0 (.clock(clock_gated), .data_in(launch_q), .data_out(data_out));
    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (.A_CLK(clock_late_4));
endmodule
