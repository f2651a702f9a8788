// Reset sequence that leaves rd_rst_n floating

`timescale 1ns/1ps

module x_check_resets (
  output logic core_rst_n,
  output logic rd_rst_n,
  output logic nbrw_rst_n,
  output logic nbre_rst_n,
  output logic cfg_rst_n,
  output logic released
);

  // Pulse every reset but the read side's, which is never driven
  initial begin
    released = 1'b0;
    rd_rst_n = 1'bz;
    {core_rst_n, nbrw_rst_n, nbre_rst_n, cfg_rst_n} = '1;
    #20;
    {core_rst_n, nbrw_rst_n, nbre_rst_n, cfg_rst_n} = '0;
    #250;
    {core_rst_n, nbrw_rst_n, nbre_rst_n, cfg_rst_n} = '1;
    released = 1'b1;
  end

endmodule
