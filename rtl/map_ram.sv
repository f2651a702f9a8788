// Map SRAM

module map_ram
  import router_pkg::MAP_BITS;
  import router_pkg::MAP_ADDR_BITS;
(
  input  logic                     clk,
  input  logic                     write,
  input  logic                     read,
  input  logic [MAP_ADDR_BITS-1:0] address,
  input  logic [MAP_BITS-1:0]      write_data,
  output logic [MAP_BITS-1:0]      read_data
);

  logic enable;

  assign enable = write || read;

  // One map copy, BIST off
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM('1),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
