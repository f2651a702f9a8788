// Queue writer

module queue_writer
  import router_pkg::PAYLOAD_BITS;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   stage_not_empty,
  input  logic [3:0][PAYLOAD_BITS-1:0] stage_head,
  output logic [3:0]                   stage_pop,
  output logic                         ram_write,
  output logic [8:0]                   ram_address,
  output logic [PAYLOAD_BITS-1:0]      ram_data,
  input  logic [3:0][7:0]              read_gray,
  output logic [3:0][7:0]              write_gray,
  output logic                         queued
);

  logic [3:0][7:0] write_pointer;
  logic [3:0][7:0] read_gray_seen;
  logic [3:0][7:0] read_pointer_seen;
  logic [3:0]      queue_full;
  logic [3:0]      queue_not_empty;
  logic [3:0]      eligible;
  logic [1:0]      last_chamber;
  logic [1:0]      grant;
  logic [1:0]      candidate;

  // Synchronize read pointers
  // Three stages, one more than the reset synchronizers at the top, so that a reset of the read side
  // reaches this side before its cleared pointer does.
  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_2ff #(
      .WIDTH(8),
      .STAGES(3)
    ) u_read_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(read_gray[i]),
      .q(read_gray_seen[i])
    );
  end

  // Convert to binary
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_pointer_seen[i][7] = read_gray_seen[i][7];
      for (int b = 6; b >= 0; b--) begin
        read_pointer_seen[i][b] = read_pointer_seen[i][b+1] ^ read_gray_seen[i][b];
      end
    end
  end

  // Compare pointers
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_full[i] = (write_pointer[i][7] != read_pointer_seen[i][7]) && (write_pointer[i][6:0] == read_pointer_seen[i][6:0]);
      queue_not_empty[i] = (write_pointer[i] != read_pointer_seen[i]);
    end
  end

  assign eligible = stage_not_empty & ~queue_full;

  // Pick round-robin after the last chamber written
  always_comb begin
    grant = last_chamber;
    for (int k = 4; k >= 1; k--) begin
      candidate = last_chamber + 2'(k);
      if (eligible[candidate]) begin
        grant = candidate;
      end
    end
  end

  // Drive the write port
  assign ram_write = |eligible;
  assign ram_address = {grant, write_pointer[grant][6:0]};
  assign ram_data = stage_head[grant];

  // Pop the entry written
  always_comb begin
    stage_pop = '0;
    stage_pop[grant] = ram_write;
  end

  // Advance write pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      last_chamber <= '1;
    end else if (ram_write) begin
      write_pointer[grant] <= write_pointer[grant] + 1'b1;
      last_chamber <= grant;
    end
  end

  // Publish write pointers a cycle after the write
  // The read port must never address an entry while port A is still writing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        write_gray[i] <= write_pointer[i] ^ (write_pointer[i] >> 1);
      end
    end
  end

  assign queued = |queue_not_empty;

endmodule
