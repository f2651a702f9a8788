// Ownership and duplicate filter

module ownership_filter
  import router_pkg::LANES;
  import router_pkg::KEY_BITS;
  import router_pkg::HISTORY_DEPTH;
  import router_pkg::HISTORY_LIFETIME;
  import router_pkg::OWNER_THIS;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES-1:0][KEY_BITS-1:0] lane_key,
  input  logic [LANES-1:0][1:0]          lane_owner,
  input  logic [LANES-1:0]               lane_has_station,
  input  logic [LANES-1:0]               lane_full,
  output logic [LANES-1:0]               push,
  output logic [LANES-1:0]               drop_owner,
  output logic [LANES-1:0]               drop_no_station,
  output logic [LANES-1:0]               drop_duplicate,
  output logic [LANES-1:0]               drop_full,
  output logic                           history_live
);

  localparam int SLOT_BITS = $clog2(HISTORY_DEPTH);
  localparam int AGE_BITS = $clog2(HISTORY_LIFETIME);

  logic [HISTORY_DEPTH-1:0][KEY_BITS-1:0] entry_key;
  logic [HISTORY_DEPTH-1:0][AGE_BITS-1:0] entry_stamp;
  logic [HISTORY_DEPTH-1:0]               entry_live;
  logic [HISTORY_DEPTH-1:0]               entry_expire;
  logic [HISTORY_DEPTH-1:0]               entry_write;
  logic [HISTORY_DEPTH-1:0][KEY_BITS-1:0] entry_write_key;
  logic [SLOT_BITS-1:0]                   next_slot;
  logic [AGE_BITS-1:0]                    now;
  logic [AGE_BITS-1:0]                    now_next;
  logic [LANES-1:0]                       owned;
  logic [LANES-1:0]                       eligible;
  logic [LANES-1:0]                       seen;
  logic [LANES-1:0]                       duplicate;
  logic [LANES-1:0][SLOT_BITS-1:0]        lane_slot;
  logic [SLOT_BITS-1:0]                   push_count;

  // Sort out owner and station drops
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      owned[l] = (lane_owner[l] == OWNER_THIS);
      eligible[l] = lane_valid[l] && owned[l] && lane_has_station[l];
    end
  end

  // Compare with the live history
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      seen[l] = 1'b0;
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        if (entry_live[i] && (entry_key[i] == lane_key[l])) begin
          seen[l] = 1'b1;
        end
      end
    end
  end

  // Decide pushes in lane order
  // A lower lane counts against a higher one only when it is pushed. A request dropped at a full FIFO must not shadow its copy.
  always_comb begin
    push = '0;
    for (int l = 0; l < LANES; l++) begin
      duplicate[l] = seen[l];
      for (int m = 0; m < l; m++) begin
        if (push[m] && (lane_key[m] == lane_key[l])) begin
          duplicate[l] = 1'b1;
        end
      end
      push[l] = eligible[l] && !duplicate[l] && !lane_full[l];
    end
  end

  // Register drop pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_owner <= '0;
      drop_no_station <= '0;
      drop_duplicate <= '0;
      drop_full <= '0;
    end else begin
      drop_owner <= lane_valid & ~owned;
      drop_no_station <= lane_valid & owned & ~lane_has_station;
      drop_duplicate <= eligible & duplicate;
      drop_full <= eligible & ~duplicate & lane_full;
    end
  end

  // Assign slots in lane order
  always_comb begin
    push_count = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] = next_slot + push_count;
      push_count = push_count + SLOT_BITS'(push[l]);
    end
  end

  always_comb begin
    entry_write = '0;
    entry_write_key = '0;
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      for (int l = 0; l < LANES; l++) begin
        if (push[l] && (lane_slot[l] == SLOT_BITS'(i))) begin
          entry_write[i] = 1'b1;
          entry_write_key[i] = lane_key[l];
        end
      end
    end
  end

  // Find entries at the end of their lifetime
  // An entry stamped with the count before edge t finds the count at the stamp minus one before edge t+255, its last match.
  // The count advances only while the filter clock runs, which every live entry keeps open.
  assign now_next = now + 1'b1;

  always_comb begin
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      entry_expire[i] = (entry_stamp[i] == now_next);
    end
  end

  // Age and replace entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      next_slot <= '0;
      entry_live <= '0;
      history_live <= 1'b0;
      entry_key <= '0;
      entry_stamp <= '0;
    end else begin
      now <= now_next;
      next_slot <= next_slot + push_count;
      // Every push takes a slot, so any push leaves a live entry behind.
      history_live <= (|push) || ((|(entry_live & ~entry_expire)) && !clear);
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        if (entry_write[i]) begin
          entry_live[i] <= 1'b1;
          entry_key[i] <= entry_write_key[i];
          entry_stamp[i] <= now;
        end else if (clear || entry_expire[i]) begin
          entry_live[i] <= 1'b0;
        end
      end
    end
  end

endmodule
