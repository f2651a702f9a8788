// Neighbor link

module neighbor_link
  import router_pkg::CAND_BITS;
  import router_pkg::NEIGHBOR_FIFO_DEPTH;
(
  input  logic                 write_clk,
  input  logic                 storage_clk,
  input  logic                 scan_en,
  input  logic                 write_rst_n,
  input  logic                 pointer_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [CAND_BITS-1:0] nbr_cand,
  input  logic                 nbr_valid,
  output logic                 input_valid,
  output logic [CAND_BITS-1:0] read_cand,
  output logic                 read_valid
);

  localparam int INDEX_BITS = $clog2(NEIGHBOR_FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [CAND_BITS-1:0]    input_cand;
  logic [NEIGHBOR_FIFO_DEPTH-1:0][CAND_BITS-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    full;
  logic                    write;

  // Sample the neighbor pins
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
      input_cand <= '0;
    end else begin
      input_valid <= nbr_valid;
      if (nbr_valid) begin
        input_cand <= nbr_cand;
      end
    end
  end

  // See the core's reads
  sync_2ff #(
    .WIDTH(POINTER_BITS),
    .STAGES(3)
  ) u_read_sync (
    .clk(write_clk),
    .rst_n(pointer_rst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // Write unless full
  // The core reads faster than the neighbor writes, so full only guards against a fault upstream.
  assign full = (write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]});
  assign write = input_valid && !full;
  assign write_pointer_next = write_pointer + 1'b1;

  // Each entry has its own clock gate, open only in the cycle that writes it
  for (genvar i = 0; i < NEIGHBOR_FIFO_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [CAND_BITS-1:0] word;

    clock_gate u_gate (
      .clk(storage_clk),
      .enable(write && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= input_cand;
    end

    assign entries[i] = word;
  end

  // Clear the pointer on clock edges alone
  // The slot gates decode it, and an asynchronous clear could pulse the gate of a slot that the
  // core side is about to read.
  always_ff @(posedge storage_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // See the neighbor's writes
  // Three stages let the core side's reset, which comes through two, arrive before a cleared write pointer does.
  sync_2ff #(
    .WIDTH(POINTER_BITS),
    .STAGES(3)
  ) u_write_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // Read one entry per core cycle
  assign read_valid = (read_gray != write_gray_seen);
  assign read_cand = entries[read_pointer[INDEX_BITS-1:0]];
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
