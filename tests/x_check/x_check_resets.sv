// Reset sequence of the control output check

`timescale 1ns/1ps

module x_check_resets (
  output logic core_rst_n,
  output logic rd_rst_n,
  output logic nbrw_rst_n,
  output logic nbre_rst_n,
  output logic cfg_rst_n,
  output logic released
);

  // Assert every reset for 250 ns and release them one after another
  initial begin
    released = 1'b0;
    {core_rst_n, rd_rst_n, nbrw_rst_n, nbre_rst_n, cfg_rst_n} = '1;
    #20;
    {core_rst_n, rd_rst_n, nbrw_rst_n, nbre_rst_n, cfg_rst_n} = '0;
    #250;
    cfg_rst_n = 1'b1;
    #31;
    core_rst_n = 1'b1;
    #17;
    rd_rst_n = 1'b1;
    #23;
    nbrw_rst_n = 1'b1;
    #11;
    nbre_rst_n = 1'b1;
    released = 1'b1;
  end

endmodule
