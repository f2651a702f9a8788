// Station port slice

module port_slice
  import router_pkg::REQ_BITS;
  import router_pkg::CHAMBERS;
(
  input  logic                rd_clk,
  input  logic                slice_clk,
  input  logic                rst_n,
  input  logic [REQ_BITS-1:0] st_req,
  input  logic                st_valid,
  output logic                st_ready,
  output logic [CHAMBERS-1:0] st_xoff,
  output logic [REQ_BITS-1:0] port_req,
  output logic                port_valid,
  input  logic                port_ready,
  input  logic [CHAMBERS-1:0] port_xoff,
  output logic                holding
);

  logic                skid_valid;
  logic [REQ_BITS-1:0] skid_req;
  logic                accept;
  logic                advance;

  // Register xoff
  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_xoff <= '0;
    end else begin
      st_xoff <= port_xoff;
    end
  end

  // Hand on through two entries
  // The ready toward the partition comes from a flop. A request that arrives while the port stalls waits in the skid entry.
  assign st_ready = !skid_valid;
  assign accept = st_valid && !skid_valid;
  assign advance = port_ready || !port_valid;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_req <= '0;
      skid_valid <= 1'b0;
      skid_req <= '0;
    end else if (advance) begin
      if (skid_valid) begin
        port_valid <= 1'b1;
        port_req <= skid_req;
        skid_valid <= 1'b0;
      end else begin
        port_valid <= accept;
        if (accept) begin
          port_req <= st_req;
        end
      end
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_req <= st_req;
    end
  end

  assign holding = port_valid || skid_valid;

endmodule
