// Register port

module cfg_port
  import router_pkg::REG_ADDR_BITS;
  import router_pkg::REG_DATA_BITS;
(
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     cfg_req,
  input  logic                     cfg_we,
  input  logic [REG_ADDR_BITS-1:0] cfg_addr,
  input  logic [REG_DATA_BITS-1:0] cfg_wdata,
  output logic                     cfg_ack,
  output logic [REG_DATA_BITS-1:0] cfg_rdata,
  output logic                     access_pending,
  output logic                     access_write,
  output logic [REG_ADDR_BITS-1:0] access_address,
  output logic [REG_DATA_BITS-1:0] access_write_data,
  input  logic                     access_done,
  input  logic [REG_DATA_BITS-1:0] read_data
);

  logic                     request;
  logic                     request_seen;
  logic                     done;
  logic                     done_seen;
  logic [REG_DATA_BITS-1:0] result;

  // Take a request on the register clock
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (cfg_req && !request && !cfg_ack && !done_seen) begin
        request <= 1'b1;
      end else if (request && done_seen) begin
        request <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= result;
      end else if (cfg_ack && !cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Hold the access fields
  // They have no reset. The core side keeps using them for two edges after cfg_rst_n falls, until
  // its own synchronized reset arrives, so a reset here must not change them.
  always_ff @(posedge cfg_clk) begin
    if (cfg_req && !request && !cfg_ack && !done_seen) begin
      access_write <= cfg_we;
      access_address <= cfg_addr;
      access_write_data <= cfg_wdata;
    end
  end

  // Pass the request to the core clock
  sync_2ff u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  // Perform the access on the core clock
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      if (request_seen && !access_pending && !done) begin
        access_pending <= 1'b1;
      end else if (access_pending && access_done) begin
        access_pending <= 1'b0;
        done <= 1'b1;
      end else if (done && !request_seen) begin
        done <= 1'b0;
      end
    end
  end

  // Hold the read result
  // It has no reset. The register clock side samples it for two edges after core_rst_n falls,
  // until its own synchronized reset arrives, so a reset here must not change it.
  always_ff @(posedge core_clk) begin
    if (access_pending && access_done) begin
      result <= access_write ? '0 : read_data;
    end
  end

  // Return the acknowledge
  sync_2ff u_done_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(done),
    .q(done_seen)
  );

endmodule
