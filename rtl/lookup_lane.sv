// Lookup lane

module lookup_lane
  import router_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         lane_clk,
  input  logic                         rst_n,
  input  logic                         input_rst_n,
  input  logic                         run,
  input  logic [CAND_BITS-1:0]         cand,
  input  logic                         cand_valid,
  input  logic                         map_strobe_next,
  input  logic                         map_write,
  input  logic                         map_read,
  input  logic [MAP_ADDR_BITS-1:0]     map_address,
  input  logic [MAP_BITS-1:0]          map_write_data,
  output logic                         busy,
  output logic                         input_valid,
  output logic                         read_valid,
  output logic                         word_valid,
  output logic [MAP_BITS-1:0]          word,
  output logic [KEY_BITS-1:0]          key,
  output logic [1:0]                   owner,
  output logic [STATIONS*CHAMBERS-1:0] masks,
  output logic [PAYLOAD_BITS-1:0]      payload
);

  logic [CAND_BITS-1:0]     input_cand;
  logic [CAND_BITS-1:0]     read_cand;
  logic [CAND_BITS-1:0]     word_cand;
  logic [MAP_ADDR_BITS-1:0] ram_address;
  logic                     ram_read;
  logic [MAP_BITS-1:0]      ram_data;
  logic [STRIP_BITS-1:0]    map_first_strip;
  logic [STRIP_BITS-1:0]    map_last_strip;
  logic [WIRE_BITS-1:0]     map_first_wire;
  logic [WIRE_BITS-1:0]     map_last_wire;
  logic [5:0]               strip_shift;
  logic [2:0]               strip_widen;
  logic [3:0]               wire_shift;
  logic [1:0]               wire_widen;
  logic [7:0]               first_strip_sum;
  logic [7:0]               last_strip_sum;
  logic [5:0]               first_wire_sum;
  logic [5:0]               last_wire_sum;
  logic [STRIP_BITS-1:0]    first_strip;
  logic [STRIP_BITS-1:0]    last_strip;
  logic [WIRE_BITS-1:0]     first_wire;
  logic [WIRE_BITS-1:0]     last_wire;

  // Sample the candidate
  // These registers drive the map SRAM's read enable and address, so they take the reset that
  // changes only at core_clk edges.
  always_ff @(posedge core_clk or negedge input_rst_n) begin
    if (!input_rst_n) begin
      input_valid <= 1'b0;
      input_cand <= '0;
    end else begin
      input_valid <= cand_valid && run;
      if (cand_valid && run) begin
        input_cand <= cand;
      end
    end
  end

  // Flag work in the lane after the edge
  // Each stage takes what the stage before it holds, because the lane clock runs while any stage is full.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (cand_valid && run) || input_valid || read_valid || map_strobe_next;
    end
  end

  // Read the map word
  assign ram_read = input_valid || map_read;
  assign ram_address = (map_write || map_read) ? map_address : input_cand[CAND_INDEX_LSB +: MAP_ADDR_BITS];

  map_ram u_map_ram (
    .clk(lane_clk),
    .write(map_write),
    .read(ram_read),
    .address(ram_address),
    .write_data(map_write_data),
    .read_data(ram_data)
  );

  // Carry the candidate beside the read
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_cand <= '0;
      word_valid <= 1'b0;
      word_cand <= '0;
    end else begin
      read_valid <= input_valid;
      read_cand <= input_cand;
      word_valid <= read_valid;
      word_cand <= read_cand;
    end
  end

  // Register the map word
  // Keep logic off the SRAM output, whose read takes up to 6.7 ns of the period at the slow corner.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= ram_data;
    end
  end

  // Split the fields
  assign map_first_strip = word[MAP_FIRST_STRIP_LSB +: STRIP_BITS];
  assign map_last_strip = word[MAP_LAST_STRIP_LSB +: STRIP_BITS];
  assign map_first_wire = word[MAP_FIRST_WIRE_LSB +: WIRE_BITS];
  assign map_last_wire = word[MAP_LAST_WIRE_LSB +: WIRE_BITS];
  assign strip_shift = word_cand[CAND_STRIP_SHIFT_MSB:CAND_STRIP_SHIFT_LSB];
  assign strip_widen = word_cand[CAND_STRIP_WIDEN_MSB:CAND_STRIP_WIDEN_LSB];
  assign wire_shift = word_cand[CAND_WIRE_SHIFT_MSB:CAND_WIRE_SHIFT_LSB];
  assign wire_widen = word_cand[CAND_WIRE_WIDEN_MSB:CAND_WIRE_WIDEN_LSB];

  // Mask each station
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      masks[s*CHAMBERS +: CHAMBERS] = word_cand[CAND_STATION_LSB + s] ? word[s*CHAMBERS +: CHAMBERS] : '0;
    end
  end

  // Shift and widen the ranges
  // The sums are two's complement, two bits wider than the field, so the sign bit shows an underflow.
  assign first_strip_sum = {2'b00, map_first_strip} + {{2{strip_shift[5]}}, strip_shift} - {5'b00000, strip_widen};
  assign last_strip_sum = {2'b00, map_last_strip} + {{2{strip_shift[5]}}, strip_shift} + {5'b00000, strip_widen};
  assign first_wire_sum = {2'b00, map_first_wire} + {{2{wire_shift[3]}}, wire_shift} - {4'b0000, wire_widen};
  assign last_wire_sum = {2'b00, map_last_wire} + {{2{wire_shift[3]}}, wire_shift} + {4'b0000, wire_widen};

  // Saturate to the field
  always_comb begin
    if (first_strip_sum[7]) begin
      first_strip = '0;
    end else if (first_strip_sum[6]) begin
      first_strip = '1;
    end else begin
      first_strip = first_strip_sum[STRIP_BITS-1:0];
    end

    if (last_strip_sum[7]) begin
      last_strip = '0;
    end else if (last_strip_sum[6]) begin
      last_strip = '1;
    end else begin
      last_strip = last_strip_sum[STRIP_BITS-1:0];
    end

    if (first_wire_sum[5]) begin
      first_wire = '0;
    end else if (first_wire_sum[4]) begin
      first_wire = '1;
    end else begin
      first_wire = first_wire_sum[WIRE_BITS-1:0];
    end

    if (last_wire_sum[5]) begin
      last_wire = '0;
    end else if (last_wire_sum[4]) begin
      last_wire = '1;
    end else begin
      last_wire = last_wire_sum[WIRE_BITS-1:0];
    end
  end

  // Build the request
  assign payload = {first_strip, last_strip, first_wire, last_wire, word_cand[CAND_BC_MSB:CAND_BC_LSB]};
  assign key = {word_cand[CAND_BC_MSB:CAND_BC_LSB], word_cand[CAND_INDEX_MSB:CAND_INDEX_LSB]};
  assign owner = word[MAP_OWNER_LSB +: 2];

endmodule
