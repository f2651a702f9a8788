// Reset synchronizer

module reset_sync #(
  parameter bit ALIGNED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic own_release_1;
  logic own_release_2;
  logic foreign_release_1;
  logic foreign_release_2;
  logic release_n;

  if (ALIGNED) begin : g_aligned
    // Assert on the clock as well
    // Logic that drives SRAM pins, or that other logic keeps sampling through the reset, may only
    // change at clock edges, so the own reset passes the two stages in both directions.
    always_ff @(posedge clk) begin
      own_release_1 <= rst_n;
      own_release_2 <= own_release_1;
      foreign_release_1 <= foreign_rst_n;
      foreign_release_2 <= foreign_release_1;
    end
  end else begin : g_immediate
    // Release own reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        own_release_1 <= 1'b0;
        own_release_2 <= 1'b0;
      end else begin
        own_release_1 <= 1'b1;
        own_release_2 <= own_release_1;
      end
    end

    // Follow foreign reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        foreign_release_1 <= 1'b0;
        foreign_release_2 <= 1'b0;
      end else begin
        foreign_release_1 <= foreign_rst_n;
        foreign_release_2 <= foreign_release_1;
      end
    end
  end

  assign release_n = own_release_2 & foreign_release_2;

  // Bypass for scan
  assign rst_sync_n = test_mode ? rst_n : release_n;

endmodule
