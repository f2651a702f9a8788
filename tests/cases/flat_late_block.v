// Flat measurement case: the block, capturing from the top

module flat_case_block (clock, data_in, data_out);
    input clock;
    input data_in;
    output data_out;

    wire high;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_dfrbp_1 u_capture (.CLK(clock), .D(data_in), .RESET_B(high), .Q(data_out));
endmodule
