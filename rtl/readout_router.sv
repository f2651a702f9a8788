// Readout request router

module readout_router
  import router_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rd_clk,
  input  logic                       nbrw_clk,
  input  logic                       nbre_clk,
  input  logic                       cfg_clk,
  input  logic                       core_rst_n,
  input  logic                       rd_rst_n,
  input  logic                       nbrw_rst_n,
  input  logic                       nbre_rst_n,
  input  logic                       cfg_rst_n,
  input  logic [CAND_BITS-1:0]       tf0_cand,
  input  logic                       tf0_valid,
  input  logic [CAND_BITS-1:0]       tf1_cand,
  input  logic                       tf1_valid,
  input  logic [CAND_BITS-1:0]       nbrw_cand,
  input  logic                       nbrw_valid,
  input  logic [CAND_BITS-1:0]       nbre_cand,
  input  logic                       nbre_valid,
  input  logic                       cfg_req,
  input  logic                       cfg_we,
  input  logic [REG_ADDR_BITS-1:0]   cfg_addr,
  input  logic [REG_DATA_BITS-1:0]   cfg_wdata,
  output logic                       cfg_ack,
  output logic [REG_DATA_BITS-1:0]   cfg_rdata,
  output logic [REQ_BITS-1:0]        st0_req,
  output logic                       st0_valid,
  input  logic                       st0_ready,
  input  logic [CHAMBERS-1:0]        st0_xoff,
  output logic [REQ_BITS-1:0]        st1_req,
  output logic                       st1_valid,
  input  logic                       st1_ready,
  input  logic [CHAMBERS-1:0]        st1_xoff,
  output logic [REQ_BITS-1:0]        st2_req,
  output logic                       st2_valid,
  input  logic                       st2_ready,
  input  logic [CHAMBERS-1:0]        st2_xoff,
  output logic [REQ_BITS-1:0]        st3_req,
  output logic                       st3_valid,
  input  logic                       st3_ready,
  input  logic [CHAMBERS-1:0]        st3_xoff,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic [STATIONS-1:0]                          station_core_clk;
  logic [STATIONS-1:0]                          station_rd_clk;
  logic [LANES-1:0]                             lane_clk;
  logic                                         filter_clk;
  logic                                         regs_clk;
  logic                                         nbrw_storage_clk;
  logic                                         nbre_storage_clk;
  logic                                         core_side_rst_n;
  logic                                         core_aligned_rst_n;
  logic                                         west_core_rst_n;
  logic                                         east_core_rst_n;
  logic                                         west_write_rst_n;
  logic                                         east_write_rst_n;
  logic                                         west_pointer_rst_n;
  logic                                         east_pointer_rst_n;
  logic                                         cfg_core_rst_n;
  logic                                         cfg_side_rst_n;
  logic [STATIONS-1:0]                          station_core_rst_n;
  logic [STATIONS-1:0]                          station_rd_rst_n;
  logic                                         nbrw_input_valid;
  logic                                         nbre_input_valid;
  logic [CAND_BITS-1:0]                         west_cand;
  logic                                         west_valid;
  logic [CAND_BITS-1:0]                         east_cand;
  logic                                         east_valid;
  logic [LANES-1:0][CAND_BITS-1:0]              lane_cand;
  logic [LANES-1:0]                             lane_cand_valid;
  logic [LANES-1:0]                             lane_busy;
  logic [LANES-1:0]                             lane_input_valid;
  logic [LANES-1:0]                             lane_read_valid;
  logic [LANES-1:0]                             lane_word_valid;
  logic [LANES-1:0][MAP_BITS-1:0]               lane_word;
  logic [LANES-1:0][KEY_BITS-1:0]               lane_key;
  logic [LANES-1:0][1:0]                        lane_owner;
  logic [LANES-1:0]                             lane_has_station;
  logic [LANES-1:0][STATIONS-1:0][CHAMBERS-1:0] lane_masks;
  logic [LANES-1:0][STATIONS-1:0][CHAMBERS-1:0] lane_kept_masks;
  logic [STATIONS-1:0][CHAMBERS-1:0]            chamber_mask;
  logic [LANES-1:0][PAYLOAD_BITS-1:0]           lane_payload;
  logic [LANES-1:0]                             push;
  logic [LANES-1:0]                             lane_full;
  logic                                         xbar_busy;
  logic [LANES-1:0]                             drop_owner;
  logic [LANES-1:0]                             drop_no_station;
  logic [LANES-1:0]                             drop_duplicate;
  logic [LANES-1:0]                             drop_full;
  logic                                         history_live;
  logic                                         history_clear;
  logic                                         filter_count_clear;
  logic [STATIONS-1:0]                          stage_full_clear;
  logic [STATIONS-1:0][REQ_BITS-1:0]            out_req;
  logic [STATIONS-1:0]                          out_valid;
  logic [STATIONS-1:0][2:0]                     station_reset_drops;
  logic [STATIONS-1:0]                          station_busy;
  logic [STATIONS-1:0][CHAMBERS-1:0]            stage_full_drops;
  logic [STATIONS-1:0]                          station_rd_busy;
  logic [STATIONS-1:0][REQ_BITS-1:0]            st_req;
  logic [STATIONS-1:0]                          st_valid;
  logic [STATIONS-1:0]                          st_ready;
  logic [STATIONS-1:0][CHAMBERS-1:0]            st_xoff;
  logic [STATIONS-1:0]                          slice_holding;
  logic                                         run;
  logic [LANES-1:0]                             lane_disable;
  logic [OVR_BITS-1:0]                          gate_override;
  logic                                         map_busy;
  logic                                         map_strobe_next;
  logic                                         map_write;
  logic [LANES-1:0]                             map_read;
  logic [MAP_ADDR_BITS-1:0]                     map_address;
  logic [MAP_BITS-1:0]                          map_write_data;
  logic                                         access_pending;
  logic                                         access_write;
  logic [REG_ADDR_BITS-1:0]                     access_address;
  logic [REG_DATA_BITS-1:0]                     access_write_data;
  logic                                         access_done;
  logic [REG_DATA_BITS-1:0]                     read_data;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Gate clocks and synchronize resets
  clock_control u_clock_control (
    .core_clk(core_clk),
    .rd_clk(rd_clk),
    .nbrw_clk(nbrw_clk),
    .nbre_clk(nbre_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .rd_rst_n(rd_rst_n),
    .nbrw_rst_n(nbrw_rst_n),
    .nbre_rst_n(nbre_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gate_override(gate_override),
    .station_out_valid(out_valid),
    .station_busy(station_busy),
    .station_rd_busy(station_rd_busy),
    .slice_holding(slice_holding),
    .lane_busy(lane_busy),
    .lane_read_valid(lane_read_valid),
    .xbar_busy(xbar_busy),
    .map_busy(map_busy),
    .access_pending(access_pending),
    .history_clear(history_clear),
    .history_live(history_live),
    .filter_count_clear(filter_count_clear),
    .stage_full_clear(stage_full_clear),
    .nbrw_input_valid(nbrw_input_valid),
    .nbre_input_valid(nbre_input_valid),
    .station_core_clk(station_core_clk),
    .station_rd_clk(station_rd_clk),
    .lane_clk(lane_clk),
    .filter_clk(filter_clk),
    .regs_clk(regs_clk),
    .nbrw_storage_clk(nbrw_storage_clk),
    .nbre_storage_clk(nbre_storage_clk),
    .core_side_rst_n(core_side_rst_n),
    .core_aligned_rst_n(core_aligned_rst_n),
    .west_core_rst_n(west_core_rst_n),
    .east_core_rst_n(east_core_rst_n),
    .west_write_rst_n(west_write_rst_n),
    .east_write_rst_n(east_write_rst_n),
    .west_pointer_rst_n(west_pointer_rst_n),
    .east_pointer_rst_n(east_pointer_rst_n),
    .cfg_core_rst_n(cfg_core_rst_n),
    .cfg_side_rst_n(cfg_side_rst_n),
    .station_core_rst_n(station_core_rst_n),
    .station_rd_rst_n(station_rd_rst_n)
  );

  // Take in the neighbor candidates
  neighbor_link u_link_west (
    .write_clk(nbrw_clk),
    .storage_clk(nbrw_storage_clk),
    .scan_en(scan_en),
    .write_rst_n(west_write_rst_n),
    .pointer_rst_n(west_pointer_rst_n),
    .core_clk(core_clk),
    .core_rst_n(west_core_rst_n),
    .nbr_cand(nbrw_cand),
    .nbr_valid(nbrw_valid),
    .input_valid(nbrw_input_valid),
    .read_cand(west_cand),
    .read_valid(west_valid)
  );

  neighbor_link u_link_east (
    .write_clk(nbre_clk),
    .storage_clk(nbre_storage_clk),
    .scan_en(scan_en),
    .write_rst_n(east_write_rst_n),
    .pointer_rst_n(east_pointer_rst_n),
    .core_clk(core_clk),
    .core_rst_n(east_core_rst_n),
    .nbr_cand(nbre_cand),
    .nbr_valid(nbre_valid),
    .input_valid(nbre_input_valid),
    .read_cand(east_cand),
    .read_valid(east_valid)
  );

  // Feed the lanes
  assign lane_cand = {east_cand, west_cand, tf1_cand, tf0_cand};
  assign lane_cand_valid = {east_valid, west_valid, tf1_valid, tf0_valid};

  lookup_lane u_lane0 (
    .core_clk(core_clk),
    .lane_clk(lane_clk[0]),
    .rst_n(core_side_rst_n),
    .input_rst_n(core_aligned_rst_n),
    .run(run && !lane_disable[0]),
    .cand(lane_cand[0]),
    .cand_valid(lane_cand_valid[0]),
    .map_strobe_next(map_strobe_next),
    .map_write(map_write),
    .map_read(map_read[0]),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .busy(lane_busy[0]),
    .input_valid(lane_input_valid[0]),
    .read_valid(lane_read_valid[0]),
    .word_valid(lane_word_valid[0]),
    .word(lane_word[0]),
    .key(lane_key[0]),
    .owner(lane_owner[0]),
    .masks(lane_masks[0]),
    .payload(lane_payload[0])
  );

  lookup_lane u_lane1 (
    .core_clk(core_clk),
    .lane_clk(lane_clk[1]),
    .rst_n(core_side_rst_n),
    .input_rst_n(core_aligned_rst_n),
    .run(run && !lane_disable[1]),
    .cand(lane_cand[1]),
    .cand_valid(lane_cand_valid[1]),
    .map_strobe_next(map_strobe_next),
    .map_write(map_write),
    .map_read(map_read[1]),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .busy(lane_busy[1]),
    .input_valid(lane_input_valid[1]),
    .read_valid(lane_read_valid[1]),
    .word_valid(lane_word_valid[1]),
    .word(lane_word[1]),
    .key(lane_key[1]),
    .owner(lane_owner[1]),
    .masks(lane_masks[1]),
    .payload(lane_payload[1])
  );

  lookup_lane u_lane2 (
    .core_clk(core_clk),
    .lane_clk(lane_clk[2]),
    .rst_n(core_side_rst_n),
    .input_rst_n(core_aligned_rst_n),
    .run(run && !lane_disable[2]),
    .cand(lane_cand[2]),
    .cand_valid(lane_cand_valid[2]),
    .map_strobe_next(map_strobe_next),
    .map_write(map_write),
    .map_read(map_read[2]),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .busy(lane_busy[2]),
    .input_valid(lane_input_valid[2]),
    .read_valid(lane_read_valid[2]),
    .word_valid(lane_word_valid[2]),
    .word(lane_word[2]),
    .key(lane_key[2]),
    .owner(lane_owner[2]),
    .masks(lane_masks[2]),
    .payload(lane_payload[2])
  );

  lookup_lane u_lane3 (
    .core_clk(core_clk),
    .lane_clk(lane_clk[3]),
    .rst_n(core_side_rst_n),
    .input_rst_n(core_aligned_rst_n),
    .run(run && !lane_disable[3]),
    .cand(lane_cand[3]),
    .cand_valid(lane_cand_valid[3]),
    .map_strobe_next(map_strobe_next),
    .map_write(map_write),
    .map_read(map_read[3]),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .busy(lane_busy[3]),
    .input_valid(lane_input_valid[3]),
    .read_valid(lane_read_valid[3]),
    .word_valid(lane_word_valid[3]),
    .word(lane_word[3]),
    .key(lane_key[3]),
    .owner(lane_owner[3]),
    .masks(lane_masks[3]),
    .payload(lane_payload[3])
  );

  // Remove disabled chambers ahead of the filter
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STATIONS; s++) begin
        lane_kept_masks[l][s] = lane_masks[l][s] & ~chamber_mask[s];
      end
      lane_has_station[l] = |lane_kept_masks[l];
    end
  end

  // Filter and fan out
  ownership_filter u_filter (
    .clk(filter_clk),
    .rst_n(core_side_rst_n),
    .clear(history_clear),
    .lane_valid(lane_word_valid),
    .lane_key(lane_key),
    .lane_owner(lane_owner),
    .lane_has_station(lane_has_station),
    .lane_full(lane_full),
    .push(push),
    .drop_owner(drop_owner),
    .drop_no_station(drop_no_station),
    .drop_duplicate(drop_duplicate),
    .drop_full(drop_full),
    .history_live(history_live)
  );

  fanout_xbar u_xbar (
    .clk(filter_clk),
    .rst_n(core_side_rst_n),
    .output_rst_n(core_aligned_rst_n),
    .scan_en(scan_en),
    .offer(lane_word_valid),
    .push(push),
    .push_masks(lane_kept_masks),
    .push_payload(lane_payload),
    .station_rst_n(station_core_rst_n),
    .lane_full(lane_full),
    .busy(xbar_busy),
    .out_req(out_req),
    .out_valid(out_valid),
    .station_drops(station_reset_drops)
  );

  // Serve the register port
  cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_side_rst_n),
    .core_clk(core_clk),
    .core_rst_n(cfg_core_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .access_pending(access_pending),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .read_data(read_data)
  );

  reg_file u_reg_file (
    .clk(regs_clk),
    .filter_clk(filter_clk),
    .station_clk(station_core_clk),
    .rst_n(core_side_rst_n),
    .map_rst_n(core_aligned_rst_n),
    .access_pending(access_pending),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .read_data(read_data),
    .run(run),
    .gate_override(gate_override),
    .history_clear(history_clear),
    .filter_count_clear(filter_count_clear),
    .stage_full_clear(stage_full_clear),
    .chamber_mask(chamber_mask),
    .lane_disable(lane_disable),
    .history_live(history_live),
    .station_in_reset(~station_core_rst_n),
    .lane_input_valid(lane_input_valid),
    .lane_word(lane_word),
    .map_busy(map_busy),
    .map_strobe_next(map_strobe_next),
    .map_write(map_write),
    .map_read(map_read),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .drop_owner(drop_owner),
    .drop_no_station(drop_no_station),
    .drop_duplicate(drop_duplicate),
    .drop_full(drop_full),
    .station_reset_drops(station_reset_drops),
    .stage_full_drops(stage_full_drops)
  );

  // Queue per station

  station_queue u_station0 (
    .core_clk(station_core_clk[0]),
    .rd_clk(station_rd_clk[0]),
    .core_rst_n(station_core_rst_n[0]),
    .rd_rst_n(station_rd_rst_n[0]),
    .in_req(out_req[0]),
    .in_valid(out_valid[0]),
    .busy(station_busy[0]),
    .drop(stage_full_drops[0]),
    .rd_busy(station_rd_busy[0]),
    .st_req(st_req[0]),
    .st_valid(st_valid[0]),
    .st_ready(st_ready[0]),
    .st_xoff(st_xoff[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[4], scan_in[0]}),
    .scan_out()
  );

  port_slice u_slice0 (
    .rd_clk(rd_clk),
    .slice_clk(station_rd_clk[0]),
    .rst_n(station_rd_rst_n[0]),
    .st_req(st_req[0]),
    .st_valid(st_valid[0]),
    .st_ready(st_ready[0]),
    .st_xoff(st_xoff[0]),
    .port_req(st0_req),
    .port_valid(st0_valid),
    .port_ready(st0_ready),
    .port_xoff(st0_xoff),
    .holding(slice_holding[0])
  );

  station_queue u_station1 (
    .core_clk(station_core_clk[1]),
    .rd_clk(station_rd_clk[1]),
    .core_rst_n(station_core_rst_n[1]),
    .rd_rst_n(station_rd_rst_n[1]),
    .in_req(out_req[1]),
    .in_valid(out_valid[1]),
    .busy(station_busy[1]),
    .drop(stage_full_drops[1]),
    .rd_busy(station_rd_busy[1]),
    .st_req(st_req[1]),
    .st_valid(st_valid[1]),
    .st_ready(st_ready[1]),
    .st_xoff(st_xoff[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[5], scan_in[1]}),
    .scan_out()
  );

  port_slice u_slice1 (
    .rd_clk(rd_clk),
    .slice_clk(station_rd_clk[1]),
    .rst_n(station_rd_rst_n[1]),
    .st_req(st_req[1]),
    .st_valid(st_valid[1]),
    .st_ready(st_ready[1]),
    .st_xoff(st_xoff[1]),
    .port_req(st1_req),
    .port_valid(st1_valid),
    .port_ready(st1_ready),
    .port_xoff(st1_xoff),
    .holding(slice_holding[1])
  );

  station_queue u_station2 (
    .core_clk(station_core_clk[2]),
    .rd_clk(station_rd_clk[2]),
    .core_rst_n(station_core_rst_n[2]),
    .rd_rst_n(station_rd_rst_n[2]),
    .in_req(out_req[2]),
    .in_valid(out_valid[2]),
    .busy(station_busy[2]),
    .drop(stage_full_drops[2]),
    .rd_busy(station_rd_busy[2]),
    .st_req(st_req[2]),
    .st_valid(st_valid[2]),
    .st_ready(st_ready[2]),
    .st_xoff(st_xoff[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[6], scan_in[2]}),
    .scan_out()
  );

  port_slice u_slice2 (
    .rd_clk(rd_clk),
    .slice_clk(station_rd_clk[2]),
    .rst_n(station_rd_rst_n[2]),
    .st_req(st_req[2]),
    .st_valid(st_valid[2]),
    .st_ready(st_ready[2]),
    .st_xoff(st_xoff[2]),
    .port_req(st2_req),
    .port_valid(st2_valid),
    .port_ready(st2_ready),
    .port_xoff(st2_xoff),
    .holding(slice_holding[2])
  );

  station_queue u_station3 (
    .core_clk(station_core_clk[3]),
    .rd_clk(station_rd_clk[3]),
    .core_rst_n(station_core_rst_n[3]),
    .rd_rst_n(station_rd_rst_n[3]),
    .in_req(out_req[3]),
    .in_valid(out_valid[3]),
    .busy(station_busy[3]),
    .drop(stage_full_drops[3]),
    .rd_busy(station_rd_busy[3]),
    .st_req(st_req[3]),
    .st_valid(st_valid[3]),
    .st_ready(st_ready[3]),
    .st_xoff(st_xoff[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[7], scan_in[3]}),
    .scan_out()
  );

  port_slice u_slice3 (
    .rd_clk(rd_clk),
    .slice_clk(station_rd_clk[3]),
    .rst_n(station_rd_rst_n[3]),
    .st_req(st_req[3]),
    .st_valid(st_valid[3]),
    .st_ready(st_ready[3]),
    .st_xoff(st_xoff[3]),
    .port_req(st3_req),
    .port_valid(st3_valid),
    .port_ready(st3_ready),
    .port_xoff(st3_xoff),
    .holding(slice_holding[3])
  );

endmodule
