// Deliberately wrong copy of the clock control, for the failing case of its unit testbench
// Each hold-over register samples its gate's final enable instead of the OR of the work sources

module clock_control
  import router_pkg::LANES;
  import router_pkg::STATIONS;
  import router_pkg::OVR_BITS;
  import router_pkg::OVR_STATION_CORE;
  import router_pkg::OVR_LANE;
  import router_pkg::OVR_FILTER;
  import router_pkg::OVR_REGS;
  import router_pkg::OVR_STATION_RD;
  import router_pkg::OVR_NBRW;
  import router_pkg::OVR_NBRE;
(
  input  logic                              core_clk,
  input  logic                              rd_clk,
  input  logic                              nbrw_clk,
  input  logic                              nbre_clk,
  input  logic                              cfg_clk,
  input  logic                              core_rst_n,
  input  logic                              rd_rst_n,
  input  logic                              nbrw_rst_n,
  input  logic                              nbre_rst_n,
  input  logic                              cfg_rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [OVR_BITS-1:0]               gate_override,
  input  logic [STATIONS-1:0]               station_out_valid,
  input  logic [STATIONS-1:0]               station_busy,
  input  logic [STATIONS-1:0]               station_rd_busy,
  input  logic [STATIONS-1:0]               slice_holding,
  input  logic [LANES-1:0]                  lane_busy,
  input  logic [LANES-1:0]                  lane_read_valid,
  input  logic                              xbar_busy,
  input  logic                              map_busy,
  input  logic                              access_pending,
  input  logic                              history_clear,
  input  logic                              history_live,
  input  logic                              filter_count_clear,
  input  logic [STATIONS-1:0]               stage_full_clear,
  input  logic                              nbrw_input_valid,
  input  logic                              nbre_input_valid,
  output logic [STATIONS-1:0]               station_core_clk,
  output logic [STATIONS-1:0]               station_rd_clk,
  output logic [LANES-1:0]                  lane_clk,
  output logic                              filter_clk,
  output logic                              regs_clk,
  output logic                              nbrw_storage_clk,
  output logic                              nbre_storage_clk,
  output logic                              core_side_rst_n,
  output logic                              core_aligned_rst_n,
  output logic                              west_core_rst_n,
  output logic                              east_core_rst_n,
  output logic                              west_write_rst_n,
  output logic                              east_write_rst_n,
  output logic                              west_pointer_rst_n,
  output logic                              east_pointer_rst_n,
  output logic                              cfg_core_rst_n,
  output logic                              cfg_side_rst_n,
  output logic [STATIONS-1:0]               station_core_rst_n,
  output logic [STATIONS-1:0]               station_rd_rst_n
);

  logic [STATIONS-1:0] station_work;
  logic [STATIONS-1:0] station_hold;
  logic [STATIONS-1:0] station_released;
  logic [STATIONS-1:0] station_enable;
  logic [LANES-1:0]    lane_hold;
  logic [LANES-1:0]    lane_released;
  logic [LANES-1:0]    lane_enable;
  logic                decision_valid;
  logic                filter_work;
  logic                filter_hold;
  logic                filter_released;
  logic                filter_enable;
  logic                regs_work;
  logic                regs_hold;
  logic                regs_released;
  logic                regs_enable;
  logic [STATIONS-1:0] busy_seen;
  logic [STATIONS-1:0] rd_override;
  logic [STATIONS-1:0] rd_work;
  logic [STATIONS-1:0] rd_hold;
  logic [STATIONS-1:0] rd_released;
  logic [STATIONS-1:0] rd_enable;
  logic                nbrw_override;
  logic                nbrw_hold;
  logic                nbrw_released;
  logic                nbrw_enable;
  logic                nbre_override;
  logic                nbre_hold;
  logic                nbre_released;
  logic                nbre_enable;

  // Synchronize resets on the free-running clocks
  reset_sync u_reset_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(1'b1),
    .test_mode(test_mode),
    .rst_sync_n(core_side_rst_n)
  );

  // Reset the map SRAM drivers and the station outputs on core_clk edges alone
  reset_sync #(
    .ALIGNED(1'b1)
  ) u_reset_core_aligned (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(1'b1),
    .test_mode(test_mode),
    .rst_sync_n(core_aligned_rst_n)
  );

  reset_sync u_reset_west_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(nbrw_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(west_core_rst_n)
  );

  reset_sync u_reset_east_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(nbre_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(east_core_rst_n)
  );

  reset_sync u_reset_west_write (
    .clk(nbrw_clk),
    .rst_n(nbrw_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(west_write_rst_n)
  );

  reset_sync u_reset_east_write (
    .clk(nbre_clk),
    .rst_n(nbre_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(east_write_rst_n)
  );

  // Reset the FIFO write pointers on the neighbor clock edges alone
  reset_sync #(
    .ALIGNED(1'b1)
  ) u_reset_west_pointer (
    .clk(nbrw_clk),
    .rst_n(nbrw_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(west_pointer_rst_n)
  );

  reset_sync #(
    .ALIGNED(1'b1)
  ) u_reset_east_pointer (
    .clk(nbre_clk),
    .rst_n(nbre_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(east_pointer_rst_n)
  );

  reset_sync u_reset_cfg_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_core_rst_n)
  );

  reset_sync u_reset_cfg (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_side_rst_n)
  );

  // Reset each partition's core side on core_clk edges alone
  reset_sync #(
    .ALIGNED(1'b1)
  ) u_reset_station_core0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(rd_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(station_core_rst_n[0])
  );

  reset_sync #(
    .ALIGNED(1'b1)
  ) u_reset_station_core1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(rd_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(station_core_rst_n[1])
  );

  reset_sync #(
    .ALIGNED(1'b1)
  ) u_reset_station_core2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(rd_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(station_core_rst_n[2])
  );

  reset_sync #(
    .ALIGNED(1'b1)
  ) u_reset_station_core3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .foreign_rst_n(rd_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(station_core_rst_n[3])
  );

  reset_sync u_reset_station_rd0 (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(station_rd_rst_n[0])
  );

  reset_sync u_reset_station_rd1 (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(station_rd_rst_n[1])
  );

  reset_sync u_reset_station_rd2 (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(station_rd_rst_n[2])
  );

  reset_sync u_reset_station_rd3 (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .foreign_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(station_rd_rst_n[3])
  );

  // Flag a request at the decision stage after the edge
  // A lane's clock runs whenever its address stage holds a candidate, so that stage is what the decision stage holds next.
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= |lane_read_valid;
    end
  end

  // Collect work on the core clock
  assign station_work = station_out_valid | station_busy | stage_full_clear;
  assign filter_work = decision_valid || xbar_busy || history_live || history_clear || filter_count_clear;
  assign regs_work = access_pending || map_busy;

  // Hold each core gate one more cycle
  // The hold-over samples the work alone, not the enable, or a gate would never close again.
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      lane_hold <= '0;
      filter_hold <= 1'b0;
      regs_hold <= 1'b0;
    end else begin
      lane_hold <= lane_enable;
      filter_hold <= filter_enable;
      regs_hold <= regs_enable;
    end
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_station_hold
    logic hold;

    always_ff @(posedge core_clk or negedge station_core_rst_n[s]) begin
      if (!station_core_rst_n[s]) begin
        hold <= 1'b0;
      end else begin
        hold <= station_enable[s];
      end
    end

    assign station_hold[s] = hold;
  end

  // Keep each core gate open through a reset
  // Each gate takes the reset from a flop of its own rather than from the synchronized reset net, whose buffer tree is too slow for the enable. The flop releases one edge after the reset, so the gate stays open one cycle longer.
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      lane_released <= '0;
      filter_released <= 1'b0;
      regs_released <= 1'b0;
    end else begin
      lane_released <= '1;
      filter_released <= 1'b1;
      regs_released <= 1'b1;
    end
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_station_released
    logic released;

    always_ff @(posedge core_clk or negedge station_core_rst_n[s]) begin
      if (!station_core_rst_n[s]) begin
        released <= 1'b0;
      end else begin
        released <= 1'b1;
      end
    end

    assign station_released[s] = released;
  end

  // Form the core enables
  assign station_enable = station_work | station_hold | gate_override[OVR_STATION_CORE +: STATIONS] | ~station_released;
  assign lane_enable = lane_busy | lane_hold | gate_override[OVR_LANE +: LANES] | ~lane_released;
  assign filter_enable = filter_work || filter_hold || gate_override[OVR_FILTER] || !filter_released;
  assign regs_enable = regs_work || regs_hold || gate_override[OVR_REGS] || !regs_released;

  // Gate the core clock
  clock_gate u_gate_station0 (
    .clk(core_clk),
    .enable(station_enable[0]),
    .scan_en(scan_en),
    .gated_clk(station_core_clk[0])
  );

  clock_gate u_gate_station1 (
    .clk(core_clk),
    .enable(station_enable[1]),
    .scan_en(scan_en),
    .gated_clk(station_core_clk[1])
  );

  clock_gate u_gate_station2 (
    .clk(core_clk),
    .enable(station_enable[2]),
    .scan_en(scan_en),
    .gated_clk(station_core_clk[2])
  );

  clock_gate u_gate_station3 (
    .clk(core_clk),
    .enable(station_enable[3]),
    .scan_en(scan_en),
    .gated_clk(station_core_clk[3])
  );

  clock_gate u_gate_lane0 (
    .clk(core_clk),
    .enable(lane_enable[0]),
    .scan_en(scan_en),
    .gated_clk(lane_clk[0])
  );

  clock_gate u_gate_lane1 (
    .clk(core_clk),
    .enable(lane_enable[1]),
    .scan_en(scan_en),
    .gated_clk(lane_clk[1])
  );

  clock_gate u_gate_lane2 (
    .clk(core_clk),
    .enable(lane_enable[2]),
    .scan_en(scan_en),
    .gated_clk(lane_clk[2])
  );

  clock_gate u_gate_lane3 (
    .clk(core_clk),
    .enable(lane_enable[3]),
    .scan_en(scan_en),
    .gated_clk(lane_clk[3])
  );

  clock_gate u_gate_filter (
    .clk(core_clk),
    .enable(filter_enable),
    .scan_en(scan_en),
    .gated_clk(filter_clk)
  );

  clock_gate u_gate_regs (
    .clk(core_clk),
    .enable(regs_enable),
    .scan_en(scan_en),
    .gated_clk(regs_clk)
  );

  // Bring busy and the overrides to the read clock
  for (genvar s = 0; s < STATIONS; s++) begin : g_read_side
    sync_2ff u_busy_sync (
      .clk(rd_clk),
      .rst_n(station_rd_rst_n[s]),
      .d(station_busy[s]),
      .q(busy_seen[s])
    );

    sync_2ff u_override_sync (
      .clk(rd_clk),
      .rst_n(station_rd_rst_n[s]),
      .d(gate_override[OVR_STATION_RD + s]),
      .q(rd_override[s])
    );

    logic hold;

    always_ff @(posedge rd_clk or negedge station_rd_rst_n[s]) begin
      if (!station_rd_rst_n[s]) begin
        hold <= 1'b0;
      end else begin
        hold <= rd_enable[s];
      end
    end

    assign rd_hold[s] = hold;

    // Keep the read gate open one edge past its reset
    logic released;

    always_ff @(posedge rd_clk or negedge station_rd_rst_n[s]) begin
      if (!station_rd_rst_n[s]) begin
        released <= 1'b0;
      end else begin
        released <= 1'b1;
      end
    end

    assign rd_released[s] = released;
  end

  // Form the read enables
  assign rd_work = busy_seen | station_rd_busy | slice_holding;
  assign rd_enable = rd_work | rd_hold | rd_override | ~rd_released;

  // Gate the read clock
  clock_gate u_gate_rd0 (
    .clk(rd_clk),
    .enable(rd_enable[0]),
    .scan_en(scan_en),
    .gated_clk(station_rd_clk[0])
  );

  clock_gate u_gate_rd1 (
    .clk(rd_clk),
    .enable(rd_enable[1]),
    .scan_en(scan_en),
    .gated_clk(station_rd_clk[1])
  );

  clock_gate u_gate_rd2 (
    .clk(rd_clk),
    .enable(rd_enable[2]),
    .scan_en(scan_en),
    .gated_clk(station_rd_clk[2])
  );

  clock_gate u_gate_rd3 (
    .clk(rd_clk),
    .enable(rd_enable[3]),
    .scan_en(scan_en),
    .gated_clk(station_rd_clk[3])
  );

  // Gate the west neighbor storage
  sync_2ff u_nbrw_override_sync (
    .clk(nbrw_clk),
    .rst_n(west_write_rst_n),
    .d(gate_override[OVR_NBRW]),
    .q(nbrw_override)
  );

  // Keep the gate open one edge past its reset
  always_ff @(posedge nbrw_clk or negedge west_write_rst_n) begin
    if (!west_write_rst_n) begin
      nbrw_hold <= 1'b0;
      nbrw_released <= 1'b0;
    end else begin
      nbrw_hold <= nbrw_enable;
      nbrw_released <= 1'b1;
    end
  end

  assign nbrw_enable = nbrw_input_valid || nbrw_hold || nbrw_override || !nbrw_released;

  clock_gate u_gate_nbrw (
    .clk(nbrw_clk),
    .enable(nbrw_enable),
    .scan_en(scan_en),
    .gated_clk(nbrw_storage_clk)
  );

  // Gate the east neighbor storage
  sync_2ff u_nbre_override_sync (
    .clk(nbre_clk),
    .rst_n(east_write_rst_n),
    .d(gate_override[OVR_NBRE]),
    .q(nbre_override)
  );

  // Keep the gate open one edge past its reset
  always_ff @(posedge nbre_clk or negedge east_write_rst_n) begin
    if (!east_write_rst_n) begin
      nbre_hold <= 1'b0;
      nbre_released <= 1'b0;
    end else begin
      nbre_hold <= nbre_enable;
      nbre_released <= 1'b1;
    end
  end

  assign nbre_enable = nbre_input_valid || nbre_hold || nbre_override || !nbre_released;

  clock_gate u_gate_nbre (
    .clk(nbre_clk),
    .enable(nbre_enable),
    .scan_en(scan_en),
    .gated_clk(nbre_storage_clk)
  );

endmodule
