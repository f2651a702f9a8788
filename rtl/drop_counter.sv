// Saturating drop counter

module drop_counter
  import router_pkg::COUNTER_BITS;
#(
  parameter int STEP_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [STEP_BITS-1:0]    step,
  output logic [COUNTER_BITS-1:0] count
);

  logic [COUNTER_BITS:0] sum;

  assign sum = {1'b0, count} + (COUNTER_BITS+1)'(step);

  // Count and saturate
  // A clear loads the drops of the same cycle to lose none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= COUNTER_BITS'(step);
    end else if (sum[COUNTER_BITS]) begin
      count <= '1;
    end else begin
      count <= sum[COUNTER_BITS-1:0];
    end
  end

endmodule
