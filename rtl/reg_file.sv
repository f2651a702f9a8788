// Register file

module reg_file
  import router_pkg::*;
(
  input  logic                              clk,
  input  logic                              filter_clk,
  input  logic [STATIONS-1:0]               station_clk,
  input  logic                              rst_n,
  input  logic                              map_rst_n,
  input  logic                              access_pending,
  input  logic                              access_write,
  input  logic [REG_ADDR_BITS-1:0]          access_address,
  input  logic [REG_DATA_BITS-1:0]          access_write_data,
  output logic                              access_done,
  output logic [REG_DATA_BITS-1:0]          read_data,
  output logic                              run,
  output logic [OVR_BITS-1:0]               gate_override,
  output logic                              history_clear,
  output logic                              filter_count_clear,
  output logic [STATIONS-1:0]               stage_full_clear,
  output logic [STATIONS-1:0][CHAMBERS-1:0] chamber_mask,
  output logic [LANES-1:0]                  lane_disable,
  input  logic                              history_live,
  input  logic [STATIONS-1:0]               station_in_reset,
  input  logic [LANES-1:0]                  lane_input_valid,
  input  logic [LANES-1:0][MAP_BITS-1:0]    lane_word,
  output logic                              map_busy,
  output logic                              map_strobe_next,
  output logic                              map_write,
  output logic [LANES-1:0]                  map_read,
  output logic [MAP_ADDR_BITS-1:0]          map_address,
  output logic [MAP_BITS-1:0]               map_write_data,
  input  logic [LANES-1:0]                  drop_owner,
  input  logic [LANES-1:0]                  drop_no_station,
  input  logic [LANES-1:0]                  drop_duplicate,
  input  logic [LANES-1:0]                  drop_full,
  input  logic [STATIONS-1:0][2:0]          station_reset_drops,
  input  logic [STATIONS-1:0][CHAMBERS-1:0] stage_full_drops
);

  localparam int LANE_BITS = $clog2(LANES);

  logic                                  fire;
  logic                                  write_fire;
  logic                                  map_start;
  logic                                  map_finish;
  logic                                  map_wait;
  logic                                  map_strobe;
  logic                                  map_capture;
  logic                                  map_load;
  logic                                  map_write_op;
  logic                                  lanes_idle;
  logic [LANE_BITS-1:0]                  map_copy;
  logic [MAP_BITS-1:0]                   map_read_data;
  logic [LANES-1:0][COUNTER_BITS-1:0]    lane_full_count;
  logic [LANES-1:0][COUNTER_BITS-1:0]    owner_count;
  logic [LANES-1:0][COUNTER_BITS-1:0]    duplicate_count;
  logic [LANES-1:0][COUNTER_BITS-1:0]    no_station_count;
  logic [STATIONS-1:0][COUNTER_BITS-1:0] station_reset_count;
  logic [STATIONS-1:0][COUNTER_BITS-1:0] stage_full_count;
  logic [STATIONS-1:0][3:0]              stage_full_step;
  logic [LANES-1:0]                      lane_full_clear;
  logic [LANES-1:0]                      owner_clear;
  logic [LANES-1:0]                      duplicate_clear;
  logic [LANES-1:0]                      no_station_clear;
  logic [STATIONS-1:0]                   station_reset_clear;
  logic                                  filter_group;
  logic [REG_ADDR_BITS-3:0]              group;
  logic [1:0]                            member;

  // Serve one access at a time
  // An access waits while a map command runs, which only happens after a register port reset cut one off.
  assign map_busy = map_wait || map_strobe || map_capture || map_load;
  assign fire = access_pending && !map_busy;
  assign write_fire = fire && access_write;
  assign map_start = write_fire && (access_address == REG_MAP_CMD) && !run && (|access_write_data[1:0]);
  assign map_finish = (map_strobe && map_write_op) || map_load;
  assign access_done = (fire && !map_start) || (access_pending && map_finish);

  // Write control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      history_clear <= 1'b0;
      gate_override <= '0;
    end else begin
      history_clear <= write_fire && (access_address == REG_CTRL) && access_write_data[0] && !run;
      if (write_fire) begin
        case (access_address)
          REG_CTRL: begin
            run <= access_write_data[0];
          end
          REG_GATE_OVERRIDE: begin
            gate_override <= access_write_data[OVR_BITS-1:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Write the map index and data
  // These registers drive the map SRAMs' address and data, so they take the reset that changes
  // only at core_clk edges, as does the map command below.
  always_ff @(posedge clk or negedge map_rst_n) begin
    if (!map_rst_n) begin
      map_address <= '0;
      map_copy <= '0;
      map_write_data <= '0;
    end else if (write_fire) begin
      case (access_address)
        REG_MAP_INDEX: begin
          map_address <= access_write_data[MAP_ADDR_BITS-1:0];
          map_copy <= access_write_data[13:12];
        end
        REG_MAP_WDATA_LO: begin
          map_write_data[31:0] <= access_write_data;
        end
        REG_MAP_WDATA_HI: begin
          map_write_data[63:32] <= access_write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Write the chamber masks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chamber_mask <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        if (write_fire && (group == REG_CHAMBER_MASK[REG_ADDR_BITS-1:2]) && (member == 2'(s))) begin
          chamber_mask[s] <= access_write_data[CHAMBERS-1:0];
        end
      end
    end
  end

  // Write the lane disables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_disable <= '0;
    end else if (write_fire && (access_address == REG_LANE_DISABLE)) begin
      lane_disable <= access_write_data[LANES-1:0];
    end
  end

  // Step through a map command
  // The strobe waits for the lanes' address stage to be idle. With RUN at 0 that takes one cycle.
  assign lanes_idle = !(|lane_input_valid);
  assign map_strobe_next = map_wait && lanes_idle;

  always_ff @(posedge clk or negedge map_rst_n) begin
    if (!map_rst_n) begin
      map_wait <= 1'b0;
      map_strobe <= 1'b0;
      map_capture <= 1'b0;
      map_load <= 1'b0;
      map_write_op <= 1'b0;
    end else begin
      map_wait <= map_start || (map_wait && !lanes_idle);
      map_strobe <= map_strobe_next;
      map_capture <= map_strobe && !map_write_op;
      map_load <= map_capture;
      if (map_start) begin
        map_write_op <= access_write_data[0];
      end
    end
  end

  assign map_write = map_strobe && map_write_op;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      map_read[l] = map_strobe && !map_write_op && (map_copy == LANE_BITS'(l));
    end
  end

  // Keep the word read back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read_data <= '0;
    end else if (map_load) begin
      map_read_data <= lane_word[map_copy];
    end
  end

  // Count drops
  assign group = access_address[REG_ADDR_BITS-1:2];
  assign member = access_address[1:0];
  assign filter_group = (group == REG_DROP_LANE_FULL[REG_ADDR_BITS-1:2])
                     || (group == REG_DROP_OWNER[REG_ADDR_BITS-1:2])
                     || (group == REG_DROP_DUPLICATE[REG_ADDR_BITS-1:2])
                     || (group == REG_DROP_NO_STATION[REG_ADDR_BITS-1:2])
                     || (group == REG_DROP_STATION_RESET[REG_ADDR_BITS-1:2]);

  // Register the counter clears
  // Each counter runs on the gated clock of the region it counts. Its clear arrives one cycle after the write, as a pulse that also opens that region's gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_full_clear <= '0;
      owner_clear <= '0;
      duplicate_clear <= '0;
      no_station_clear <= '0;
      station_reset_clear <= '0;
      stage_full_clear <= '0;
      filter_count_clear <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_full_clear[i] <= write_fire && (group == REG_DROP_LANE_FULL[REG_ADDR_BITS-1:2]) && (member == 2'(i));
        owner_clear[i] <= write_fire && (group == REG_DROP_OWNER[REG_ADDR_BITS-1:2]) && (member == 2'(i));
        duplicate_clear[i] <= write_fire && (group == REG_DROP_DUPLICATE[REG_ADDR_BITS-1:2]) && (member == 2'(i));
        no_station_clear[i] <= write_fire && (group == REG_DROP_NO_STATION[REG_ADDR_BITS-1:2]) && (member == 2'(i));
      end
      for (int i = 0; i < STATIONS; i++) begin
        station_reset_clear[i] <= write_fire && (group == REG_DROP_STATION_RESET[REG_ADDR_BITS-1:2]) && (member == 2'(i));
        stage_full_clear[i] <= write_fire && (group == REG_DROP_STAGE_FULL[REG_ADDR_BITS-1:2]) && (member == 2'(i));
      end
      filter_count_clear <= write_fire && filter_group;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_count
    drop_counter u_lane_full (
      .clk(filter_clk),
      .rst_n(rst_n),
      .clear(lane_full_clear[l]),
      .step(drop_full[l]),
      .count(lane_full_count[l])
    );

    drop_counter u_owner (
      .clk(filter_clk),
      .rst_n(rst_n),
      .clear(owner_clear[l]),
      .step(drop_owner[l]),
      .count(owner_count[l])
    );

    drop_counter u_duplicate (
      .clk(filter_clk),
      .rst_n(rst_n),
      .clear(duplicate_clear[l]),
      .step(drop_duplicate[l]),
      .count(duplicate_count[l])
    );

    drop_counter u_no_station (
      .clk(filter_clk),
      .rst_n(rst_n),
      .clear(no_station_clear[l]),
      .step(drop_no_station[l]),
      .count(no_station_count[l])
    );
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_station_count
    drop_counter #(
      .STEP_BITS(3)
    ) u_station_reset (
      .clk(filter_clk),
      .rst_n(rst_n),
      .clear(station_reset_clear[s]),
      .step(station_reset_drops[s]),
      .count(station_reset_count[s])
    );

    // Add the chambers dropped in one cycle
    always_comb begin
      stage_full_step[s] = '0;
      for (int c = 0; c < CHAMBERS; c++) begin
        stage_full_step[s] = stage_full_step[s] + 4'(stage_full_drops[s][c]);
      end
    end

    // Count on the station's own core clock
    // The gate is open at the edge after a drop by its hold-over, so each pulse is counted once.
    drop_counter #(
      .STEP_BITS(4)
    ) u_stage_full (
      .clk(station_clk[s]),
      .rst_n(rst_n),
      .clear(stage_full_clear[s]),
      .step(stage_full_step[s]),
      .count(stage_full_count[s])
    );
  end

  // Select read data
  always_comb begin
    read_data = '0;
    case (access_address)
      REG_ID: begin
        read_data = ID_VALUE;
      end
      REG_CTRL: begin
        read_data[0] = run;
      end
      REG_GATE_OVERRIDE: begin
        read_data[OVR_BITS-1:0] = gate_override;
      end
      REG_STATUS: begin
        read_data[STATIONS-1:0] = station_in_reset;
        read_data[4] = history_live;
        read_data[5] = run;
      end
      REG_MAP_INDEX: begin
        read_data[MAP_ADDR_BITS-1:0] = map_address;
        read_data[13:12] = map_copy;
      end
      REG_MAP_WDATA_LO: begin
        read_data = map_write_data[31:0];
      end
      REG_MAP_WDATA_HI: begin
        read_data = map_write_data[63:32];
      end
      REG_MAP_RDATA_LO: begin
        read_data = map_read_data[31:0];
      end
      REG_MAP_RDATA_HI: begin
        read_data = map_read_data[63:32];
      end
      REG_LANE_DISABLE: begin
        read_data[LANES-1:0] = lane_disable;
      end
      default: begin
        case (group)
          REG_DROP_LANE_FULL[REG_ADDR_BITS-1:2]: begin
            read_data[COUNTER_BITS-1:0] = lane_full_count[member];
          end
          REG_DROP_OWNER[REG_ADDR_BITS-1:2]: begin
            read_data[COUNTER_BITS-1:0] = owner_count[member];
          end
          REG_DROP_DUPLICATE[REG_ADDR_BITS-1:2]: begin
            read_data[COUNTER_BITS-1:0] = duplicate_count[member];
          end
          REG_DROP_NO_STATION[REG_ADDR_BITS-1:2]: begin
            read_data[COUNTER_BITS-1:0] = no_station_count[member];
          end
          REG_DROP_STATION_RESET[REG_ADDR_BITS-1:2]: begin
            read_data[COUNTER_BITS-1:0] = station_reset_count[member];
          end
          REG_DROP_STAGE_FULL[REG_ADDR_BITS-1:2]: begin
            read_data[COUNTER_BITS-1:0] = stage_full_count[member];
          end
          REG_CHAMBER_MASK[REG_ADDR_BITS-1:2]: begin
            read_data[CHAMBERS-1:0] = chamber_mask[member];
          end
          default: begin
          end
        endcase
      end
    endcase
  end

endmodule
