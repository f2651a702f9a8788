// Fanout crossbar

module fanout_xbar
  import router_pkg::LANES;
  import router_pkg::STATIONS;
  import router_pkg::CHAMBERS;
  import router_pkg::LANE_FIFO_DEPTH;
  import router_pkg::PAYLOAD_BITS;
  import router_pkg::REQ_BITS;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         output_rst_n,
  input  logic                                         scan_en,
  input  logic [LANES-1:0]                             offer,
  input  logic [LANES-1:0]                             push,
  input  logic [LANES-1:0][STATIONS-1:0][CHAMBERS-1:0] push_masks,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0]           push_payload,
  input  logic [STATIONS-1:0]                          station_rst_n,
  output logic [LANES-1:0]                             lane_full,
  output logic                                         busy,
  output logic [STATIONS-1:0][REQ_BITS-1:0]            out_req,
  output logic [STATIONS-1:0]                          out_valid,
  output logic [STATIONS-1:0][2:0]                     station_drops
);

  localparam int INDEX_BITS = $clog2(LANE_FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(LANE_FIFO_DEPTH + 1);
  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES-1:0][LANE_FIFO_DEPTH-1:0][STATIONS-1:0][CHAMBERS-1:0] slot_masks;
  logic [LANES-1:0][LANE_FIFO_DEPTH-1:0][PAYLOAD_BITS-1:0]           slot_payload;
  logic [LANES-1:0][INDEX_BITS-1:0]                                  write_index;
  logic [LANES-1:0][INDEX_BITS-1:0]                                  read_index;
  logic [LANES-1:0][COUNT_BITS-1:0]                                  count;
  logic [LANES-1:0][COUNT_BITS-1:0]                                  count_next;
  logic [LANES-1:0]                                                  lane_not_empty;
  logic [LANES-1:0]                                                  filled_next;
  logic [LANES-1:0][STATIONS-1:0]                                    served;
  logic [LANES-1:0][STATIONS-1:0][CHAMBERS-1:0]                      head_masks;
  logic [LANES-1:0][PAYLOAD_BITS-1:0]                                head_payload;
  logic [LANES-1:0][STATIONS-1:0]                                    need;
  logic [LANES-1:0][STATIONS-1:0]                                    taken;
  logic [LANES-1:0]                                                  pop;
  logic [STATIONS-1:0][LANE_BITS-1:0]                                last_lane;
  logic [STATIONS-1:0][LANE_BITS-1:0]                                grant_lane;
  logic [STATIONS-1:0]                                               grant;
  logic [STATIONS-1:0]                                               in_reset;
  logic [LANE_BITS-1:0]                                              candidate;
  logic [STATIONS-1:0][2:0]                                          offered;

  assign in_reset = ~station_rst_n;

  // Store pushed requests
  // Each slot has its own clock gate, open while its lane offers a request at the decision and the
  // slot is the lane's next free one. The push itself comes late from the history compare, which a
  // gate clocked ahead of the leaves could not wait for, so a request offered but not pushed
  // writes the free slot and is not counted.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar i = 0; i < LANE_FIFO_DEPTH; i++) begin : g_slot
      logic                              slot_clk;
      logic [STATIONS-1:0][CHAMBERS-1:0] masks;
      logic [PAYLOAD_BITS-1:0]           payload;

      clock_gate u_gate (
        .clk(clk),
        .enable(offer[l] && !lane_full[l] && (write_index[l] == INDEX_BITS'(i))),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        masks <= push_masks[l];
        payload <= push_payload[l];
      end

      assign slot_masks[l][i] = masks;
      assign slot_payload[l][i] = payload;
    end
  end

  // Read the heads
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_not_empty[l] = (count[l] != '0);
      lane_full[l] = (count[l] == COUNT_BITS'(LANE_FIFO_DEPTH));
      head_masks[l] = slot_masks[l][read_index[l]];
      head_payload[l] = slot_payload[l][read_index[l]];
      for (int s = 0; s < STATIONS; s++) begin
        need[l][s] = lane_not_empty[l] && (|head_masks[l][s]) && !served[l][s];
      end
    end
  end

  // Pick round-robin after the last lane granted
  // The pointer leaves reset on the last lane, so lane 0 has the first grant.
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      grant_lane[s] = last_lane[s];
      grant[s] = 1'b0;
      for (int k = LANES; k >= 1; k--) begin
        candidate = last_lane[s] + LANE_BITS'(k);
        if (need[candidate][s]) begin
          grant_lane[s] = candidate;
          grant[s] = 1'b1;
        end
      end
    end
  end

  // Take copies for each station
  // A station in reset takes every copy offered at once, and no lane waits on it.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STATIONS; s++) begin
        taken[l][s] = need[l][s] && (in_reset[s] || (grant_lane[s] == LANE_BITS'(l)));
      end
      pop[l] = lane_not_empty[l] && ((need[l] & ~taken[l]) == '0);
    end
  end

  // Advance the lane FIFOs
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      count_next[l] = count[l];
      if (push[l] && !pop[l]) begin
        count_next[l] = count[l] + 1'b1;
      end else if (pop[l] && !push[l]) begin
        count_next[l] = count[l] - 1'b1;
      end
      filled_next[l] = (count_next[l] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      served <= '0;
    end else begin
      count <= count_next;
      for (int l = 0; l < LANES; l++) begin
        if (push[l]) begin
          write_index[l] <= write_index[l] + 1'b1;
        end
        if (pop[l]) begin
          read_index[l] <= read_index[l] + 1'b1;
          served[l] <= '0;
        end else begin
          served[l] <= served[l] | taken[l];
        end
      end
    end
  end

  // Count copies dropped for a station in reset
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      offered[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        offered[s] = offered[s] + 3'(need[l][s]);
      end
    end
  end

  // Load the station output registers
  // The partitions keep running for two edges after core_rst_n falls, so the registers that they
  // sample take the reset that changes only at core_clk edges.
  always_ff @(posedge clk or negedge output_rst_n) begin
    if (!output_rst_n) begin
      out_valid <= '0;
      out_req <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        out_valid[s] <= grant[s] && !in_reset[s];
        if (grant[s] && !in_reset[s]) begin
          out_req[s] <= {head_masks[grant_lane[s]][s], head_payload[grant_lane[s]]};
        end
      end
    end
  end

  // Advance the station arbiters and count drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= {STATIONS{LANE_BITS'(LANES - 1)}};
      station_drops <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        station_drops[s] <= in_reset[s] ? offered[s] : 3'd0;
        if (grant[s] && !in_reset[s]) begin
          last_lane[s] <= grant_lane[s];
        end
      end
    end
  end

  // Flag requests left after the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|filled_next) || (|(grant & ~in_reset));
    end
  end

endmodule
