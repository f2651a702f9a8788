// Scan clock gate cell

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  // Open the latch while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latch <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
