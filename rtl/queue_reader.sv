// Queue reader

module queue_reader
  import router_pkg::PAYLOAD_BITS;
  import router_pkg::REQ_BITS;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [7:0][7:0]              write_gray,
  output logic [7:0][7:0]              read_gray,
  output logic [1:0]                   ram_read,
  output logic [8:0]                   ram_address,
  input  logic [1:0][PAYLOAD_BITS-1:0] ram_data,
  input  logic [7:0]                   xoff,
  input  logic                         ready,
  output logic [REQ_BITS-1:0]          request,
  output logic                         valid,
  output logic                         busy
);

  logic [7:0]               xoff_sampled;
  logic [7:0][7:0]          write_gray_seen;
  logic [7:0][7:0]          write_pointer_seen;
  logic [7:0][7:0]          read_pointer;
  logic [7:0][7:0]          read_pointer_landed;
  logic [7:0]               has_data;
  logic [7:0]               eligible;
  logic [2:0]               last_chamber;
  logic [2:0]               grant;
  logic [2:0]               candidate;
  logic                     issue;
  logic                     room;
  logic                     taken;
  logic [1:0]               occupancy;
  logic                     in_flight;
  logic [7:0]               flight_mask;
  logic [REQ_BITS-1:0]      landing_word;
  logic                     spare_valid;
  logic [REQ_BITS-1:0]      spare_word;

  // Register xoff
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xoff_sampled <= '0;
    end else begin
      xoff_sampled <= xoff;
    end
  end

  // Synchronize write pointers
  // Three stages against two in the reset synchronizers, so that a core reset alone holds this side
  // in reset before the cleared write pointers arrive, and no stale entry is read.
  for (genvar c = 0; c < 8; c++) begin : g_write_sync
    sync_2ff #(
      .WIDTH(8),
      .STAGES(3)
    ) u_write_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(write_gray[c]),
      .q(write_gray_seen[c])
    );
  end

  // Convert to binary
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      write_pointer_seen[c][7] = write_gray_seen[c][7];
      for (int b = 6; b >= 0; b--) begin
        write_pointer_seen[c][b] = write_pointer_seen[c][b+1] ^ write_gray_seen[c][b];
      end
    end
  end

  // Find chambers to read
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      has_data[c] = (write_pointer_seen[c] != read_pointer[c]);
    end
  end

  assign eligible = has_data & ~xoff_sampled;

  // Count buffer entries left after this edge
  // A read is issued only if its word finds room even when the port takes nothing at the next edge.
  assign taken = valid && ready;
  assign occupancy = 2'(valid) + 2'(spare_valid) + 2'(in_flight) - 2'(taken);
  assign room = (occupancy <= 2'd1);

  // Pick round-robin after the last chamber read
  always_comb begin
    grant = last_chamber;
    for (int k = 8; k >= 1; k--) begin
      candidate = last_chamber + 3'(k);
      if (eligible[candidate]) begin
        grant = candidate;
      end
    end
  end

  assign issue = room && (|eligible);

  // Drive the read ports
  assign ram_address = {grant[2:1], read_pointer[grant][6:0]};
  assign ram_read[0] = issue && !grant[0];
  assign ram_read[1] = issue && grant[0];

  // Advance read pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      last_chamber <= '1;
    end else if (issue) begin
      read_pointer[grant] <= read_pointer[grant] + 1'b1;
      last_chamber <= grant;
    end
  end

  // Track the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue;
    end
  end

  // Form the request from the SRAM word
  // The round-robin pointer names the chamber of the read in flight.
  always_comb begin
    flight_mask = '0;
    flight_mask[last_chamber] = 1'b1;
  end

  assign landing_word = {flight_mask, ram_data[last_chamber[0]]};

  // Advance the output buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      request <= '0;
      spare_valid <= 1'b0;
      spare_word <= '0;
    end else if (taken || !valid) begin
      if (spare_valid) begin
        request <= spare_word;
        spare_valid <= in_flight;
        if (in_flight) begin
          spare_word <= landing_word;
        end
      end else begin
        valid <= in_flight;
        if (in_flight) begin
          request <= landing_word;
        end
      end
    end else if (in_flight) begin
      spare_valid <= 1'b1;
      spare_word <= landing_word;
    end
  end

  // Publish read pointers a cycle after the data lands
  // The writer must never overwrite an entry while port B is still reading it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_landed <= '0;
      read_gray <= '0;
    end else begin
      read_pointer_landed <= read_pointer;
      for (int c = 0; c < 8; c++) begin
        read_gray[c] <= read_pointer_landed[c] ^ (read_pointer_landed[c] >> 1);
      end
    end
  end

  // Report work on the read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|has_data) || in_flight || valid || spare_valid;
    end
  end

endmodule
