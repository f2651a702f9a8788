// Readout router testbench

// Collect the gated clock pulses of every region
// In the gate activity bench a probe sits on every clock gate cell and, for the netlists where the
// cells are flattened away, on the clock pins of the partitions and map SRAMs behind the gates.
// The sign-off bench has no probes and leaves these checks out.
package gate_watch_pkg;

  localparam int REGIONS = 16;
  localparam int REGION_LANE = 0;
  localparam int REGION_FILTER = 4;
  localparam int REGION_REGS = 5;
  localparam int REGION_STATION = 6;
  localparam int REGION_READ = 10;
  localparam int REGION_NEIGHBOR = 14;

  longint pulse_ps [REGIONS] = '{default: -1};
  longint pulses [REGIONS] = '{default: 0};
  int     cell_probes [REGIONS] = '{default: 0};
  int     pin_probes [REGIONS] = '{default: 0};
  int     stray_probes = 0;

  function automatic string region_name(int r);
    string names [REGIONS] = '{"lane0", "lane1", "lane2", "lane3", "filter", "regs", "station0", "station1",
                               "station2", "station3", "rd0", "rd1", "rd2", "rd3", "nbrw", "nbre"};
    return names[r];
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Find the region of a probe from its path
  function automatic void register(string path, bit on_cell, output int region);
    region = -1;
    for (int r = 0; r < REGIONS; r++) begin
      if (on_cell && contains(path, {"u_gate_", region_name(r), "."})) region = r;
    end
    for (int k = 0; k < 4; k++) begin
      if (!on_cell && contains(path, "u_core_probe") && contains(path, $sformatf("station%0d", k))) region = REGION_STATION + k;
      if (!on_cell && contains(path, "u_read_probe") && contains(path, $sformatf("station%0d", k))) region = REGION_READ + k;
      if (!on_cell && contains(path, "u_lane_probe") && contains(path, $sformatf("lane%0d", k))) region = REGION_LANE + k;
    end
    if (region < 0) stray_probes++;
    else if (on_cell) cell_probes[region]++;
    else pin_probes[region]++;
  endfunction

endpackage

module readout_router_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import router_model_pkg::*;
  import gate_watch_pkg::*;

  localparam int XOFF_LIMIT = 5;
  localparam int STALL_LIMIT = 64;
  localparam int LATENCY_BOUND = 10;
  localparam int ORBIT_CYCLES = 3564 * 3;

  // Connect the pins
  // Start every clock and reset low at declaration, so that no edge falls at time 0
  // whatever values the simulator fills in first.
  logic        core_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        nbrw_clk = 1'b0;
  logic        nbre_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        nbrw_rst_n = 1'b0;
  logic        nbre_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [39:0] tf_cand [2];
  logic        tf_valid [2];
  logic [39:0] nbr_cand [2];
  logic        nbr_valid [2];
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [39:0] st_req [STATIONS];
  logic        st_valid [STATIONS];
  logic        st_ready [STATIONS];
  logic [7:0]  st_xoff [STATIONS];
  logic        scan_en;
  logic        test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  readout_router dut (
    .core_clk   (core_clk),
    .rd_clk     (rd_clk),
    .nbrw_clk   (nbrw_clk),
    .nbre_clk   (nbre_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .rd_rst_n   (rd_rst_n),
    .nbrw_rst_n (nbrw_rst_n),
    .nbre_rst_n (nbre_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .tf0_cand   (tf_cand[0]),
    .tf0_valid  (tf_valid[0]),
    .tf1_cand   (tf_cand[1]),
    .tf1_valid  (tf_valid[1]),
    .nbrw_cand  (nbr_cand[0]),
    .nbrw_valid (nbr_valid[0]),
    .nbre_cand  (nbr_cand[1]),
    .nbre_valid (nbr_valid[1]),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .st0_req    (st_req[0]),
    .st0_valid  (st_valid[0]),
    .st0_ready  (st_ready[0]),
    .st0_xoff   (st_xoff[0]),
    .st1_req    (st_req[1]),
    .st1_valid  (st_valid[1]),
    .st1_ready  (st_ready[1]),
    .st1_xoff   (st_xoff[1]),
    .st2_req    (st_req[2]),
    .st2_valid  (st_valid[2]),
    .st2_ready  (st_ready[2]),
    .st2_xoff   (st_xoff[2]),
    .st3_req    (st_req[3]),
    .st3_valid  (st_valid[3]),
    .st3_ready  (st_ready[3]),
    .st3_xoff   (st_xoff[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Track the run
  string       test_name;
  real         period_ns;
  int          errors;
  bit          checks_armed = 1'b0;
  bit          finished;
  longint      watchdog_ps;
  router_model model;

  // Time the clocks in ps
  // Core edges fall on even ps and every other clock's on odd ps, so that no
  // other edge or reset change ever coincides with a core edge.
  longint core_half;
  longint rd_half;
  longint rd_half_next;
  longint nbr_half [2];
  longint cfg_half;
  longint core_start;
  longint rd_start;
  longint nbr_start [2];
  longint cfg_start;
  bit     clocks_set;

  // Queue the stimulus
  typedef struct {
    bit          valid;
    logic [39:0] cand;
    bit          optional;
  } drive_t;

  drive_t      tf_plan [2][$];
  drive_t      nbr_plan [2][$];
  int          tf_id [2];
  bit          tf_optional [2];
  int          nbr_id [2];
  bit          nbr_optional [2];
  int          next_id;
  int          next_bc;
  int unsigned random_state = 32'h1F2E_3D4C;

  // Shape background traffic
  bit          traffic_on;
  int          traffic_tf_pct;
  int          traffic_nbr_pct;
  int          traffic_index [$];
  bit          traffic_nbr_on [2];
  bit          workload_mode;
  int          workload_cap;

  // Record reset pins per clock edge
  logic [3:0]  core_pins_core;
  logic [3:0]  rd_pins_core;
  logic [3:0]  nbr_pins_nbr [2];
  logic [3:0]  core_pins_nbr [2];
  int          core_low_rd_edges;
  int          core_low_cfg_edges;
  longint      rd_fall_ps;
  longint      cfg_fall_ps;

  // Watch the clock gates
  bit          gates_armed = 1'b0;
  bit          watched [REGIONS];
  bit          core_need [REGIONS];
  longint      core_edge_at;
  bit          follow_up;
  bit          history_settling;
  longint      rd_edges;
  longint      rd_edges_at_core [longint];
  int          rd_released_edges;
  bit          rd_need [STATIONS];
  bit          nbr_need [2];
  bit          nbr_taken [2];
  longint      nbr_edge_at [2];

  // Watch the station ports
  longint      rd_edge_ps;
  longint      cfg_edge_ps;
  bit          prev_valid [STATIONS];
  bit          prev_transfer [STATIONS];
  bit          hold [STATIONS];
  logic [39:0] held_req [STATIONS];
  longint      first_seen_ps [STATIONS];
  bit          xoff_on [STATIONS][CHAMBERS];
  int          xoff_after [STATIONS][CHAMBERS];
  int          stall_count [STATIONS];
  bit          stall_reported [STATIONS];
  int          neighbor_fill [2];
  bit          window_on;
  longint      window_cycles [STATIONS];
  longint      window_transfers [STATIONS];
  longint      transfers [STATIONS];
  longint      chamber_transfers [STATIONS][CHAMBERS];
  copy_c       last_copy [STATIONS];
  longint      last_seen_ps [STATIONS];
  bit          measure_latency;
  int          latency_of [int];
  bit          order_on;
  int          order_log [STATIONS][$];

  // Convert times
  // Copy $realtime to a real first, because Verilator drops its fraction inside a cast.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  function automatic real to_ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  function automatic bit on_edge(longint t, longint start, longint half);
    return t >= start && (t - start) % half == 0;
  endfunction

  function automatic bit edge_free(longint t);
    if (on_edge(t, core_start, core_half) || on_edge(t, rd_start, rd_half) || on_edge(t, cfg_start, cfg_half))
      return 1'b0;
    if (on_edge(t, nbr_start[0], nbr_half[0]) || on_edge(t, nbr_start[1], nbr_half[1])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint clear_time(longint t);
    while (!edge_free(t)) t++;
    return t;
  endfunction

  // Count core edges up to t
  function automatic longint core_edges_by(longint t);
    if (t < core_start) return 0;
    return (t - core_start) / (2 * core_half) + 1;
  endfunction

  function automatic longint core_edge_ps(longint n);
    return core_start + (n - 1) * 2 * core_half;
  endfunction

  // Find the next rd_clk edge
  function automatic longint rd_edge_after(longint t);
    if (t < rd_start) return rd_start;
    return rd_start + ((t - rd_start) / (2 * rd_half) + 1) * 2 * rd_half;
  endfunction

  task automatic wait_until_ps(longint t);
    longint now;
    now = now_ps();
    if (t > now) #(to_ns(t - now));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Report
  function automatic void fail(string port, string expected, string seen);
    errors++;
    if (errors <= 60)
      $display("ERROR run %s t=%0.3f ns port %s expected %s seen %s", test_name, $realtime, port, expected, seen);
  endfunction

  function automatic void note(string text);
    $display("[%s %0.1f ns] %s", test_name, $realtime, text);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(random_next() % 100) < pct;
  endfunction

  // Build candidates and map words
  function automatic logic [39:0] make_cand(int bc, int index, logic [3:0] select, int strip_shift,
                                            int strip_widen, int wire_shift, int wire_widen);
    return {12'(bc), 9'(index), select, 6'(strip_shift), 3'(strip_widen), 4'(wire_shift), 2'(wire_widen)};
  endfunction

  function automatic logic [39:0] plain_cand(int index, logic [3:0] select);
    next_bc = (next_bc + 1) % 4096;
    return make_cand(next_bc, index, select, 0, 0, 0, 0);
  endfunction

  function automatic logic [39:0] random_cand(int index);
    logic [3:0] select;
    select = 4'(random_next());
    if (chance(40)) select = 4'hF;
    if (select == 4'h0) select = 4'h1 << random_range(0, 3);
    next_bc = (next_bc + 1) % 4096;
    return make_cand(next_bc, index, select, random_range(-32, 31), random_range(0, 7),
                     random_range(-8, 7), random_range(0, 3));
  endfunction

  function automatic logic [63:0] make_word(logic [31:0] masks, int first_strip, int last_strip,
                                            int first_wire, int last_wire, int owner, int spare);
    return {10'(spare), 2'(owner), 4'(last_wire), 4'(first_wire), 6'(last_strip), 6'(first_strip), masks};
  endfunction

  // Name the map words
  localparam int MAP_SINGLE = 0;       // 0..7: chamber c at every station
  localparam int MAP_MIXED = 8;        // 8..17: assorted masks
  localparam int MAP_OWNER_WEST = 20;
  localparam int MAP_OWNER_EAST = 21;
  localparam int MAP_OWNER_NONE = 22;
  localparam int MAP_NO_STATION = 23;
  localparam int MAP_S0_C0 = 24;
  localparam int MAP_ALL = 25;
  localparam int MAP_S3_C5 = 26;
  localparam int MAP_S0_C3 = 27;
  localparam int MAP_PAIR = 28;        // 28..31: chambers 2k and 2k+1
  localparam int MAP_PAIR_ODD = 32;    // chambers 1 and 2
  localparam int MAP_LOW4 = 33;        // 0x0F
  localparam int MAP_S0_ALL = 34;      // station 0, all chambers
  localparam int MAP_EDGES = 35;       // 35, 36: ranges at the limits
  localparam int MAP_SPARE = 300;

  function automatic logic [63:0] std_word(int index);
    logic [7:0] pattern [10] = '{8'h01, 8'h03, 8'h0F, 8'hFF, 8'h80, 8'hC0, 8'h18, 8'h55, 8'hAA, 8'h24};
    logic [31:0] masks;
    int k;
    if (index < MAP_MIXED) return make_word({4{8'(1 << index)}}, index * 3, index * 3 + 9, index, index + 4, 0, index);
    if (index < MAP_MIXED + 10) begin
      k = index - MAP_MIXED;
      for (int s = 0; s < STATIONS; s++) begin
        masks[8*s +: 8] = pattern[(k + 3 * s) % 10];
      end
      return make_word(masks, (k * 5) % 40, (k * 5) % 40 + 10 + k % 7, k % 8, k % 8 + 3 + k % 5, 0, 10'h3FF - k);
    end
    case (index)
      MAP_OWNER_WEST: return make_word(32'hFFFF_FFFF, 4, 20, 2, 9, 1, 0);
      MAP_OWNER_EAST: return make_word(32'h0102_0408, 4, 20, 2, 9, 2, 0);
      MAP_OWNER_NONE: return make_word(32'h1111_1111, 4, 20, 2, 9, 3, 0);
      MAP_NO_STATION: return make_word(32'h0000_0000, 4, 20, 2, 9, 0, 0);
      MAP_S0_C0: return make_word(32'h0000_0001, 10, 30, 3, 8, 0, 0);
      MAP_ALL: return make_word(32'hFFFF_FFFF, 12, 40, 1, 14, 0, 10'h155);
      MAP_S3_C5: return make_word(32'h2000_0000, 7, 17, 5, 6, 0, 0);
      MAP_S0_C3: return make_word(32'h0000_0008, 20, 22, 0, 15, 0, 0);
      MAP_PAIR, MAP_PAIR + 1, MAP_PAIR + 2, MAP_PAIR + 3:
        return make_word({4{8'(8'h03 << (2 * (index - MAP_PAIR)))}}, 1, 60, 0, 15, 0, 0);
      MAP_PAIR_ODD: return make_word(32'h0606_0606, 30, 33, 6, 7, 0, 0);
      MAP_LOW4: return make_word(32'h0F0F_0F0F, 2, 5, 9, 11, 0, 0);
      MAP_S0_ALL: return make_word(32'h0000_00FF, 0, 63, 0, 15, 0, 0);
      MAP_EDGES: return make_word(32'h8142_2418, 0, 63, 0, 15, 0, 10'h2AA);
      MAP_EDGES + 1: return make_word(32'h1824_4281, 61, 2, 14, 1, 0, 0);
      default: return make_word(32'h0000_0000, 0, 0, 0, 0, 3, 0);
    endcase
  endfunction

  // Drive the register port
  task automatic serve_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int cycles;
    longint counts [REGIONS];
    bit map_access;
    @(negedge cfg_clk);
    counts = pulses;
    map_access = write && addr == REG_MAP_CMD && data[1:0] != 2'b00 && !model.run;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 64) begin
        fail("cfg_ack", "1 within 64 cfg_clk cycles", $sformatf("0 (address 0x%02h)", addr));
        break;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    if (write && cfg_ack === 1'b1 && cfg_rdata !== 32'h0)
      fail("cfg_rdata", "0 after a write", $sformatf("0x%08h", cfg_rdata));

    // Expect the register gate, and for a map command every lane gate, to have run for the access
    if (gates_armed && cfg_ack === 1'b1) begin
      if (watched[REGION_REGS] && pulses[REGION_REGS] == counts[REGION_REGS])
        gate_closed(REGION_REGS, $sformatf("some edge of the access to 0x%02h", addr));
      for (int l = 0; l < LANES; l++)
        if (map_access && watched[REGION_LANE + l] && pulses[REGION_LANE + l] == counts[REGION_LANE + l])
          gate_closed(REGION_LANE + l, "some edge of the map command");
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 64) begin
        fail("cfg_ack", "0 within 64 cfg_clk cycles", "1");
        break;
      end
    end while (cfg_ack !== 1'b0);
  endtask

  // Serve long tasks from one process
  // The register port, counter checks and drain waits run here, so that they
  // are not inlined at every call and the C++ build stays short.
  typedef enum int {SERVICE_ACCESS, SERVICE_COUNTERS, SERVICE_DRAIN} service_e;

  bit          service_go;
  bit          service_done;
  service_e    service_kind;
  string       service_text;
  int          service_limit;
  bit          service_write;
  logic [7:0]  service_addr;
  logic [31:0] service_data;
  logic [31:0] service_result;

  task automatic service(service_e kind);
    service_kind = kind;
    service_go = 1'b1;
    wait (service_done);
    service_go = 1'b0;
    wait (!service_done);
  endtask

  initial begin : service_loop
    service_go = 1'b0;
    service_done = 1'b0;
    forever begin
      wait (service_go);
      case (service_kind)
        SERVICE_ACCESS: serve_access(service_write, service_addr, service_data, service_result);
        SERVICE_COUNTERS: serve_counters(service_text);
        default: serve_drain(service_text, service_limit);
      endcase
      service_done = 1'b1;
      wait (!service_go);
      service_done = 1'b0;
    end
  end

  task automatic cfg_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata);
    service_write = write;
    service_addr = addr;
    service_data = data;
    service(SERVICE_ACCESS);
    rdata = service_result;
  endtask

  task automatic check_counters(string where);
    service_text = where;
    service(SERVICE_COUNTERS);
  endtask

  task automatic wait_drained(string where, int limit_cycles = 20000);
    service_text = where;
    service_limit = limit_cycles;
    service(SERVICE_DRAIN);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("cfg_rdata %s", name), $sformatf("0x%08h", expected), $sformatf("0x%08h", data));
  endtask

  // Write RUN
  // The history empties at the edge that raises RUN, before the model hears of it.
  task automatic set_run(bit value);
    history_settling = value && !model.run;
    reg_write(REG_CTRL, {31'h0, value});
    model.set_run(value);
    history_settling = 1'b0;
  endtask

  task automatic map_write(int index, logic [63:0] word);
    reg_write(REG_MAP_INDEX, 32'(index));
    reg_write(REG_MAP_WDATA_LO, word[31:0]);
    reg_write(REG_MAP_WDATA_HI, word[63:32]);
    reg_write(REG_MAP_CMD, 32'h1);
    if (!model.run) model.write_map(index, word);
  endtask

  task automatic map_check(int index, int copy, logic [63:0] expected);
    reg_write(REG_MAP_INDEX, 32'(index) | (32'(copy) << 12));
    reg_write(REG_MAP_CMD, 32'h2);
    reg_expect(REG_MAP_RDATA_LO, expected[31:0], $sformatf("MAP_RDATA_LO index %0d copy %0d", index, copy));
    reg_expect(REG_MAP_RDATA_HI, expected[63:32], $sformatf("MAP_RDATA_HI index %0d copy %0d", index, copy));
  endtask

  task automatic load_map(int indices [$]);
    foreach (indices[i]) map_write(indices[i], std_word(indices[i]));
  endtask

  // Compare counters with the model
  task automatic serve_counters(string where);
    logic [31:0] data;
    string range;
    string names [CAUSES] = '{"DROP_LANE_FULL", "DROP_OWNER", "DROP_DUPLICATE", "DROP_NO_STATION",
                              "DROP_STATION_RESET", "DROP_STAGE_FULL"};
    int sum_seen;
    int sum_low;
    int sum_high;
    string seen_text;
    seen_text = "";
    for (int cause = 0; cause < CAUSES; cause++) begin
      sum_seen = 0;
      for (int i = 0; i < 4; i++) begin
        serve_access(1'b0, 8'(REG_DROP_LANE_FULL + 4 * cause + i), 32'h0, data);
        sum_seen += int'(data);
        if (data != 0) seen_text = {seen_text, $sformatf(" %s[%0d]=%0d", names[cause], i, data)};
        if (!model.counter_fits(cause_e'(cause), i, int'(data), range))
          fail($sformatf("%s[%0d] (%s)", names[cause], i, where), range, $sformatf("%0d", data));
      end
      sum_low = model.total_count(cause_e'(cause), 1'b0);
      sum_high = model.total_count(cause_e'(cause), 1'b1);
      if (sum_seen < sum_low || sum_seen > sum_high)
        fail($sformatf("%s total (%s)", names[cause], where), $sformatf("%0d to %0d", sum_low, sum_high),
             $sformatf("%0d", sum_seen));
    end
    note($sformatf("counters checked (%s):%s", where, seen_text == "" ? " all zero" : seen_text));
  endtask

  // Wait for the ports to drain
  task automatic serve_drain(string where, int limit_cycles);
    int cycles;
    bit busy;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      busy = traffic_on || !model.lanes_idle();
      for (int l = 0; l < 2; l++) busy |= tf_plan[l].size() > 0 || nbr_plan[l].size() > 0;
      for (int s = 0; s < STATIONS; s++) busy |= model.missing(s) > 0;
    end while (busy && cycles < limit_cycles);
    if (busy) begin
      for (int s = 0; s < STATIONS; s++) begin
        copy_c copy;
        copy = model.first_missing(s);
        if (copy != null)
          fail($sformatf("st%0d_req (%s)", s, where), $sformatf("0x%010h from lane %0d, candidate %0d, granted at edge %0d",
               copy.request, copy.lane, copy.id, copy.grant_edge), $sformatf("%0d required copies never offered", model.missing(s)));
      end
      if (!model.lanes_idle()) fail($sformatf("lanes (%s)", where), "empty", "requests still in the model's lanes");
    end
    wait_core(120);
    model.settle();
  endtask

  // Start the clocks
  initial begin : clock_setup
    core_clk = 1'b0;
    rd_clk = 1'b0;
    nbrw_clk = 1'b0;
    nbre_clk = 1'b0;
    cfg_clk = 1'b0;
    clocks_set = 1'b0;
    period_ns = 8.3167;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.3167;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    core_half = 2 * longint'($floor(period_ns * 250.0 + 0.5));
    rd_half = (test_name == "latency") ? 500 : 6238;
    rd_half_next = rd_half;
    nbr_half[0] = 6238;
    nbr_half[1] = 6238;
    cfg_half = 24950;
    core_start = 4000;
    rd_start = 5001;
    nbr_start[0] = 6003;
    nbr_start[1] = 9107;
    cfg_start = 7011;
    clocks_set = 1'b1;

    fork
      begin
        #(to_ns(core_start));
        forever begin
          core_clk = 1'b1;
          #(to_ns(core_half));
          core_clk = 1'b0;
          #(to_ns(core_half));
        end
      end
      begin
        #(to_ns(rd_start));
        forever begin
          if (rd_half_next != rd_half) begin
            rd_half = rd_half_next;
            rd_start = now_ps();
          end
          rd_clk = 1'b1;
          #(to_ns(rd_half));
          rd_clk = 1'b0;
          #(to_ns(rd_half));
        end
      end
      begin
        #(to_ns(nbr_start[0]));
        forever begin
          nbrw_clk = 1'b1;
          #(to_ns(nbr_half[0]));
          nbrw_clk = 1'b0;
          #(to_ns(nbr_half[0]));
        end
      end
      begin
        #(to_ns(nbr_start[1]));
        forever begin
          nbre_clk = 1'b1;
          #(to_ns(nbr_half[1]));
          nbre_clk = 1'b0;
          #(to_ns(nbr_half[1]));
        end
      end
      begin
        #(to_ns(cfg_start));
        forever begin
          cfg_clk = 1'b1;
          #(to_ns(cfg_half));
          cfg_clk = 1'b0;
          #(to_ns(cfg_half));
        end
      end
    join_none
  end

  // Stop a hung run
  initial begin : watchdog
    finished = 1'b0;
    forever begin
      #1000;
      if (!finished && now_ps() > watchdog_ps) begin
        fail("watchdog", $sformatf("run done by %0d ns", watchdog_ps / 1000), "still running");
        $display("BENCH FAIL %s: watchdog, %0d errors", test_name, errors);
        $error("run %s hung", test_name);
        $finish;
      end
    end
  end

  // Drive the track-finder lanes
  always @(negedge core_clk) begin
    for (int l = 0; l < 2; l++) begin
      drive_t item;
      item.valid = 1'b0;
      item.optional = 1'b0;
      item.cand = {random_next(), 8'(random_next())};
      if (tf_plan[l].size() > 0) item = tf_plan[l].pop_front();
      else if (traffic_on) item = traffic_item(l, traffic_tf_pct);
      tf_valid[l] <= item.valid;
      tf_cand[l] <= item.cand;
      if (item.valid) begin
        tf_id[l] <= next_id;
        next_id++;
      end
      tf_optional[l] <= item.optional;
    end
  end

  // Drive the neighbor lanes
  always @(negedge nbrw_clk) drive_neighbor(0);
  always @(negedge nbre_clk) drive_neighbor(1);

  function automatic void drive_neighbor(int w);
    drive_t item;
    item.valid = 1'b0;
    item.optional = 1'b0;
    item.cand = {random_next(), 8'(random_next())};
    if (nbr_plan[w].size() > 0) item = nbr_plan[w].pop_front();
    else if (traffic_on && traffic_nbr_on[w]) item = traffic_item(2 + w, traffic_nbr_pct);
    nbr_valid[w] <= item.valid;
    nbr_cand[w] <= item.cand;
    if (item.valid) begin
      nbr_id[w] <= next_id;
      next_id++;
    end
    nbr_optional[w] <= item.optional;
  endfunction

  // Draw random traffic
  function automatic drive_t traffic_item(int lane, int pct);
    drive_t item;
    int index;
    item.valid = 1'b0;
    item.optional = 1'b0;
    item.cand = {random_next(), 8'(random_next())};
    if (!chance(pct) || !lane_has_room(lane)) return item;
    if (workload_mode) begin
      index = workload_index(lane);
      if (index < 0) return item;
      next_bc = (next_bc + 1) % 4096;
      item.cand = make_cand(next_bc, index, 4'hF, random_range(-4, 4), random_range(0, 3),
                            random_range(-2, 2), random_range(0, 1));
    end else begin
      if (traffic_index.size() == 0) return item;
      index = traffic_index[random_range(0, traffic_index.size() - 1)];
      item.cand = random_cand(index);
    end
    item.valid = 1'b1;
    return item;
  endfunction

  // Hold back random traffic
  // Random traffic must never fill a lane FIFO, staging FIFO or queue,
  // because the outcome would then depend on the neighbor clocks' phase.
  function automatic bit lane_has_room(int lane);
    int load;
    load = model.lane_fifo[lane].size() + (lane >= 2 ? model.neighbor_waiting(lane) : 0);
    foreach (model.pipeline[i]) load += model.pipeline[i].lane == lane;
    if (load > 1) return 1'b0;
    for (int s = 0; s < STATIONS; s++)
      for (int c = 0; c < CHAMBERS; c++)
        if (model.staging[s][c].size() > STAGE_DEPTH / 2 || model.outstanding(s, c) > 100) return 1'b0;
    return 1'b1;
  endfunction

  // Feed the emptiest chamber
  function automatic int workload_index(int lane);
    int best;
    int best_fill;
    int fill;
    best = -1;
    best_fill = workload_cap;
    for (int c = 0; c < CHAMBERS; c++) begin
      fill = 0;
      for (int s = 0; s < STATIONS; s++) begin
        int here;
        here = model.outstanding(s, c) + pending_copies(s, c);
        if (here > fill) fill = here;
      end
      if (fill < best_fill || (fill == best_fill && best >= 0 && chance(30))) begin
        best = c;
        best_fill = fill;
      end
    end
    if (best < 0) return -1;
    return MAP_SINGLE + best;
  endfunction

  // Count copies in flight
  function automatic int pending_copies(int s, int c);
    int total;
    total = 0;
    foreach (model.pipeline[i]) total += model.map_word[model.pipeline[i].cand[27:19]][8*s + c];
    foreach (model.neighbor_wait[i]) total += model.map_word[model.neighbor_wait[i].cand[27:19]][8*s + c];
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < model.lane_fifo[l].size(); i++) total += model.lane_fifo[l][i].cand.req.mask[s][c];
    foreach (model.granted[i]) total += (model.granted[i].station == s && model.granted[i].chamber == c);
    return total;
  endfunction

  // Step the model at each core edge
  always @(posedge core_clk) begin
    bit accepting;
    logic [3:0] rd_before;
    station_state_e state;

    core_pins_core <= {core_pins_core[2:0], core_rst_n};
    rd_pins_core <= {rd_pins_core[2:0], rd_rst_n};
    accepting = core_rst_n === 1'b1 && core_pins_core[0] === 1'b1 && core_pins_core[1] === 1'b1;

    for (int l = 0; l < 2; l++) begin
      if (accepting && tf_valid[l] === 1'b1) model.sample_track(l, tf_cand[l], tf_id[l], tf_optional[l]);
    end

    // Derive the station core side state
    rd_before = {rd_pins_core[2:0], rd_rst_n};
    if (rd_before[2] !== 1'b1) begin
      if (rd_before[1] === 1'b1) state = STATION_DELIVER_OR_COUNT;
      else if (rd_before[3] === 1'b1) state = STATION_LOST_OR_COUNT;
      else state = STATION_RESET;
    end else if (rd_before[1] !== 1'b1) state = STATION_LOST_OR_COUNT;
    else if (rd_before[0] !== 1'b1) state = STATION_LOST;
    else state = STATION_RUN;
    for (int s = 0; s < STATIONS; s++) model.station_state[s] = state;

    rd_edges_at_core[model.edge_now + 1] = rd_edges;
    if (gates_armed) plan_core_gates();
    model.core_edge();

    for (int w = 0; w < 2; w++) begin
      neighbor_fill[w] = model.neighbor_waiting(2 + w);
      if (checks_armed && neighbor_fill[w] > NEIGHBOR_FIFO_DEPTH)
        fail(w == 0 ? "nbrw FIFO" : "nbre FIFO", $sformatf("at most %0d entries", NEIGHBOR_FIFO_DEPTH),
             $sformatf("%0d", neighbor_fill[w]));
    end
  end

  // Sample the neighbor pins
  always @(posedge nbrw_clk) sample_neighbor_pins(0);
  always @(posedge nbre_clk) sample_neighbor_pins(1);

  function automatic void sample_neighbor_pins(int w);
    bit accepting;
    logic own;
    longint due;
    own = (w == 0) ? nbrw_rst_n : nbre_rst_n;
    accepting = own === 1'b1 && nbr_pins_nbr[w][0] === 1'b1 && nbr_pins_nbr[w][1] === 1'b1 && core_pins_nbr[w][1] === 1'b1;
    nbr_edge_at[w] = now_ps();
    nbr_need[w] = nbr_taken[w];
    nbr_taken[w] = accepting && nbr_valid[w] === 1'b1;
    nbr_pins_nbr[w] = {nbr_pins_nbr[w][2:0], own};
    core_pins_nbr[w] = {core_pins_nbr[w][2:0], core_rst_n};
    // The entry is written at the next neighbor edge, and its pointer passes three core flops
    // before the core edge that reads it.
    if (accepting && nbr_valid[w] === 1'b1) begin
      due = core_edges_by(now_ps() + 2 * nbr_half[w]) + 4;
      model.sample_neighbor(2 + w, nbr_cand[w], nbr_id[w], nbr_optional[w], due);
    end
  endfunction

  // Check the station ports
  always @(posedge rd_clk) begin
    rd_edge_ps = now_ps();
    rd_edges++;
    if (gates_armed) plan_read_gates();
    if (core_rst_n !== 1'b1) core_low_rd_edges++;
    else core_low_rd_edges = 0;
    for (int s = 0; s < STATIONS; s++) watch_station(s);
    if (core_low_rd_edges == 3) model.forget_all();
  end

  function automatic void watch_station(int s);
    logic        valid;
    logic        ready;
    logic [39:0] req;
    logic [7:0]  xoff;
    bit          transfer;

    valid = st_valid[s];
    ready = st_ready[s];
    req = st_req[s];
    xoff = st_xoff[s];
    if (!checks_armed) return;

    if (rd_rst_n !== 1'b1 || core_low_rd_edges >= 4) begin
      if (valid !== 1'b0) fail($sformatf("st%0d_valid", s), "0 in reset", $sformatf("%b", valid));
      prev_valid[s] = 1'b0;
      prev_transfer[s] = 1'b0;
      hold[s] = 1'b0;
      stall_count[s] = 0;
      return;
    end

    if (hold[s] && (valid !== 1'b1 || req !== held_req[s]))
      fail($sformatf("st%0d_valid/st%0d_req", s, s), $sformatf("held at 1/0x%010h until ready", held_req[s]),
           $sformatf("%b/0x%010h", valid, req));

    if (valid === 1'b1 && (!prev_valid[s] || prev_transfer[s])) first_seen_ps[s] = now_ps();
    transfer = valid === 1'b1 && ready === 1'b1;
    if (valid !== 1'b0 && valid !== 1'b1) fail($sformatf("st%0d_valid", s), "0 or 1", $sformatf("%b", valid));

    if (transfer) take_transfer(s, req, xoff);

    // Track xoff per chamber
    for (int c = 0; c < CHAMBERS; c++) begin
      if (xoff[c] === 1'b1) begin
        if (!xoff_on[s][c]) xoff_after[s][c] = 0;
        xoff_on[s][c] = 1'b1;
      end else begin
        xoff_on[s][c] = 1'b0;
      end
    end

    // Count the drain window
    if (window_on) begin
      window_cycles[s]++;
      if (transfer) window_transfers[s]++;
    end

    // Bound the wait of a queued copy
    if (ready === 1'b1 && !transfer && model.overdue(s, xoff, 12)) stall_count[s]++;
    else stall_count[s] = 0;
    if (stall_count[s] > STALL_LIMIT && !stall_reported[s]) begin
      stall_reported[s] = 1'b1;
      fail($sformatf("st%0d_valid", s), $sformatf("a transfer within %0d ready cycles of a queued copy", STALL_LIMIT),
           "none (a lane head or queue is stuck)");
    end

    prev_valid[s] = valid === 1'b1;
    prev_transfer[s] = transfer;
    hold[s] = valid === 1'b1 && ready !== 1'b1;
    held_req[s] = req;
  endfunction

  // Name the candidates of a payload
  function automatic string explain(logic [39:0] req);
    string text;
    text = "";
    foreach (model.by_id[id]) begin
      candidate_c item;
      item = model.by_id[id];
      if (item.cand[39:28] == req[11:0] && (item.outcome == OUTCOME_PENDING ||
          build_request(item.cand, model.map_word[item.cand[27:19]]).payload == req[31:0]))
        text = {text, $sformatf(" [candidate %0d lane %0d edge %0d %s]", id, item.lane, item.sample_edge, item.outcome.name())};
    end
    return text == "" ? " [no candidate]" : text;
  endfunction

  function automatic void take_transfer(int s, logic [39:0] req, logic [7:0] xoff);
    copy_c copy;
    int c;
    copy = model.match_transfer(s, req);
    if (copy == null) begin
      fail($sformatf("st%0d_req", s), {"a request the model expects next in its chamber and lane, heads:",
           model.describe_heads(s, req)}, {$sformatf("0x%010h", req), explain(req)});
      return;
    end
    c = copy.chamber;
    transfers[s]++;
    chamber_transfers[s][c]++;
    last_copy[s] = copy;
    last_seen_ps[s] = first_seen_ps[s];
    if (xoff_on[s][c]) begin
      xoff_after[s][c]++;
      if (xoff_after[s][c] > XOFF_LIMIT)
        fail($sformatf("st%0d_req chamber %0d", s, c), $sformatf("at most %0d transfers after xoff", XOFF_LIMIT),
             $sformatf("%0d", xoff_after[s][c]));
    end
    if (measure_latency) measure(s, copy);
    if (order_on) order_log[s].push_back(c);
  endfunction

  // Recover the queue write edge
  function automatic void measure(int s, copy_c copy);
    longint read_edge_1;
    longint written;
    int latency;
    read_edge_1 = first_seen_ps[s] - 6 * 2 * rd_half;
    written = core_edges_by(read_edge_1) - 1;
    latency = int'(written - copy.sample_edge);
    if (copy.lane < 2 && written != copy.write_edge) begin
      fail($sformatf("st%0d_req 0x%010h", s, copy.request), $sformatf("queued at core edge %0d (%0d after sampling)",
           copy.write_edge, copy.write_edge - copy.sample_edge), $sformatf("edge %0d (%0d after sampling)", written, latency));
    end
    if (!latency_of.exists(copy.id) || latency_of[copy.id] < latency) latency_of[copy.id] = latency;
  endfunction

  // Check output change times
  for (genvar s = 0; s < STATIONS; s++) begin : port_edges
    always @(st_valid[s] or st_req[s]) begin
      longint now;
      now = now_ps();
      if (checks_armed && now != rd_edge_ps && !(now == rd_fall_ps && st_valid[s] === 1'b0))
        fail($sformatf("st%0d_valid/st%0d_req", s, s), "a change on a rd_clk edge", $sformatf("a change at %0d ps", now));
    end

    // Assert the bounded wait
    stall_bound : assert property (@(posedge rd_clk) disable iff (!checks_armed) stall_count[s] <= STALL_LIMIT + 1)
      else fail($sformatf("st%0d_valid", s), "a bounded wait for a queued copy", "assertion stall_bound failed");
  end

  for (genvar w = 0; w < 2; w++) begin : neighbor_bound
    fifo_bound : assert property (@(posedge core_clk) disable iff (!checks_armed) neighbor_fill[w] <= NEIGHBOR_FIFO_DEPTH)
      else fail(w == 0 ? "nbrw FIFO" : "nbre FIFO", "no overflow", "assertion fifo_bound failed");
  end

  always @(cfg_ack or cfg_rdata) begin
    longint now;
    now = now_ps();
    if (checks_armed && now != cfg_edge_ps && !(now == cfg_fall_ps && cfg_ack === 1'b0 && cfg_rdata === 32'h0))
      fail("cfg_ack/cfg_rdata", "a change on a cfg_clk edge", $sformatf("a change at %0d ps", now));
  end

  // Acknowledge only a request
  ack_needs_request : assert property (@(posedge cfg_clk) disable iff (!checks_armed) $rose(cfg_ack) |-> $past(cfg_req))
    else fail("cfg_ack", "a rise only at an edge where cfg_req is 1", "a rise with cfg_req at 0");

  always @(posedge cfg_clk) begin
    cfg_edge_ps = now_ps();
    if (core_rst_n !== 1'b1) core_low_cfg_edges++;
    else core_low_cfg_edges = 0;
    if (checks_armed && (cfg_rst_n !== 1'b1 || core_low_cfg_edges > 3) && cfg_ack !== 1'b0)
      fail("cfg_ack", "0 in reset", $sformatf("%b", cfg_ack));
  end


  // Decide which probes to trust
  // The sign-off gate-level runs flatten the gate cells into plain logic, so there only the
  // gates in front of the partitions and map SRAMs can be watched, at those macros' clock pins.
  function automatic void arm_gates();
    int cells;
    string unseen;
    int pins;
    cells = 0;
    pins = 0;
    for (int r = 0; r < REGIONS; r++) cells += cell_probes[r] > 0;
    for (int r = 0; r < REGIONS; r++) pins += pin_probes[r] > 0;

    // Leave the gate checks out of a bench built without probes
    if (cells == 0 && pins == 0 && stray_probes == 0) begin
      if ($test$plusargs("gate_checks")) fail("clock gate probes", "built in for +gate_checks", "none");
      else note("gate activity not checked: this bench has no gate probes");
      gates_armed = 1'b0;
      return;
    end
    if (cells != 0 && cells != REGIONS)
      fail("clock gate probes", $sformatf("one on each of the %0d gate cells", REGIONS), $sformatf("%0d cells", cells));
    unseen = "";
    for (int r = 0; r < REGIONS; r++) begin
      watched[r] = cell_probes[r] == 1 || (cells == 0 && pin_probes[r] > 0);
      if (cell_probes[r] > 1) fail($sformatf("clock gate %s", region_name(r)), "one gate cell", $sformatf("%0d", cell_probes[r]));
      if (cells == 0 && r != REGION_FILTER && r != REGION_REGS && r < REGION_NEIGHBOR && !watched[r])
        fail($sformatf("clock gate %s", region_name(r)), "a probe on its gate cell or its macro clock pin", "none");
      if (!watched[r]) unseen = {unseen, " ", region_name(r)};
    end
    if (stray_probes > 0) note($sformatf("%0d gate cells outside the regions are not watched", stray_probes));
    if (cells == 0) note({"gate cells not found, gates watched at the partition and map SRAM clock pins; not watched:", unseen});
    else note("every clock gate watched at its cell");
    core_need = '{default: 1'b0};
    rd_need = '{default: 1'b0};
    nbr_need = '{1'b0, 1'b0};
    nbr_taken = '{1'b0, 1'b0};
    follow_up = 1'b0;
    rd_released_edges = 0;
    gates_armed = 1'b1;
  endfunction

  // Count required copies held for a station, up to a limit
  function automatic int held_copies(int s, int limit);
    int total;
    total = 0;
    for (int c = 0; c < CHAMBERS; c++)
      for (int l = 0; l < LANES; l++)
        foreach (model.expected[s][c][l][i]) begin
          total += model.expected[s][c][l][i].kind == COPY_REQUIRED;
          if (total >= limit) return total;
        end
    return total;
  endfunction

  // Find the oldest required copy of a chamber and lane
  function automatic copy_c oldest_copy(int s, int c, int l);
    foreach (model.expected[s][c][l][i])
      if (model.expected[s][c][l][i].kind == COPY_REQUIRED) return model.expected[s][c][l][i];
    return null;
  endfunction

  // Find the core gates that the coming edge needs
  // Called before the model steps, so the model still holds the state in front of edge n.
  function automatic void plan_core_gates();
    longint n;
    bit decided;
    bit heads;
    n = model.edge_now + 1;
    core_edge_at = now_ps();
    core_need = '{default: 1'b0};

    // Lanes carry a candidate for three edges after sampling
    decided = 1'b0;
    foreach (model.pipeline[i]) begin
      if (model.pipeline[i].optional) continue;
      if (model.pipeline[i].sample_edge < n && n <= model.pipeline[i].sample_edge + 3)
        core_need[REGION_LANE + model.pipeline[i].lane] = 1'b1;
      if (model.pipeline[i].sample_edge + 3 == n) decided = 1'b1;
    end

    // Filter: decisions, lane FIFO heads, the edge after either, and every edge a key lives
    heads = 1'b0;
    for (int l = 0; l < LANES; l++) heads |= model.lane_fifo[l].size() > 0;
    core_need[REGION_FILTER] = decided || heads || follow_up;
    follow_up = decided || heads;
    if (!history_settling)
      foreach (model.history[i])
        if (n - model.history[i].push_edge >= 1 && n - model.history[i].push_edge < HISTORY_LIFETIME)
          core_need[REGION_FILTER] = 1'b1;

    // Stations: a staging write, staged copies, or a copy that is still in a queue
    // A partition and its port slice hold at most four copies already read, two each.
    foreach (model.granted[i])
      if (model.granted[i].grant_edge == n - 1 && model.granted[i].kind == COPY_REQUIRED)
        core_need[REGION_STATION + model.granted[i].station] = 1'b1;
    for (int s = 0; s < STATIONS; s++) begin
      for (int c = 0; c < CHAMBERS; c++)
        foreach (model.staging[s][c][i])
          if (model.staging[s][c][i].kind == COPY_REQUIRED) begin
            core_need[REGION_STATION + s] = 1'b1;
            break;
          end
      if (!core_need[REGION_STATION + s] && held_copies(s, 5) > 4) core_need[REGION_STATION + s] = 1'b1;
    end
  endfunction

  // Find the read gates that this edge needs
  // The port slice holds what the port offers. A queued copy needs the gate from the fourth
  // edge after its staging write, once the read side is out of reset and its gate past the
  // edge that it skips after the release.
  function automatic void plan_read_gates();
    rd_released_edges = (rd_rst_n === 1'b1 && core_rst_n === 1'b1) ? rd_released_edges + 1 : 0;
    for (int s = 0; s < STATIONS; s++) begin
      rd_need[s] = st_valid[s] === 1'b1;
      if (rd_released_edges < 5) continue;
      for (int c = 0; c < CHAMBERS; c++)
        for (int l = 0; l < LANES; l++) begin
          copy_c copy;
          copy = oldest_copy(s, c, l);
          if (copy != null && copy.stage_edge >= 0 && rd_edges_at_core.exists(copy.stage_edge) &&
              rd_edges - rd_edges_at_core[copy.stage_edge] >= 4) rd_need[s] = 1'b1;
        end
    end
  endfunction

  function automatic void gate_closed(int r, string when);
    fail($sformatf("clock gate %s", region_name(r)), $sformatf("open at %s, its region has work", when), "closed");
  endfunction

  // Check each gate half a cycle after the edge
  always @(negedge core_clk) begin
    if (gates_armed)
      for (int r = 0; r < REGION_READ; r++)
        if (watched[r] && core_need[r] && pulse_ps[r] != core_edge_at) gate_closed(r, $sformatf("core edge %0d", model.edge_now));
  end

  always @(negedge rd_clk) begin
    if (gates_armed)
      for (int s = 0; s < STATIONS; s++)
        if (watched[REGION_READ + s] && rd_need[s] && pulse_ps[REGION_READ + s] != rd_edge_ps)
          gate_closed(REGION_READ + s, $sformatf("rd_clk edge at %0d ps", rd_edge_ps));
  end

  always @(negedge nbrw_clk) check_neighbor_gate(0);
  always @(negedge nbre_clk) check_neighbor_gate(1);

  function automatic void check_neighbor_gate(int w);
    if (gates_armed && watched[REGION_NEIGHBOR + w] && nbr_need[w] && pulse_ps[REGION_NEIGHBOR + w] != nbr_edge_at[w])
      gate_closed(REGION_NEIGHBOR + w, $sformatf("neighbor edge at %0d ps", nbr_edge_at[w]));
  endfunction

  // Wait until the last key has expired
  task automatic wait_last_key(string where, output longint counts [REGIONS], output longint closed_from);
    longint last_push;
    last_push = -1;
    foreach (model.history[i]) if (model.history[i].push_edge > last_push) last_push = model.history[i].push_edge;
    if (last_push < 0 || model.edge_now > last_push + HISTORY_LIFETIME)
      fail($sformatf("model check: idle (%s)", where), "a push within the last 256 edges",
           $sformatf("last push at %0d, now %0d", last_push, model.edge_now));
    while (model.edge_now < last_push + HISTORY_LIFETIME) @(negedge core_clk);
    counts = pulses;
    closed_from = model.edge_now + 1;
  endtask

  // Check that every gate stayed closed while idle
  function automatic void expect_gates_closed(string where, longint counts [REGIONS], longint closed_from);
    if (!gates_armed) begin
      note($sformatf("gates while idle not checked: no gate probes (%s)", where));
      return;
    end
    for (int r = 0; r < REGIONS; r++)
      if (watched[r] && pulses[r] != counts[r])
        fail($sformatf("clock gate %s (%s)", region_name(r), where),
             $sformatf("closed from core edge %0d, 256 after the last push, to edge %0d", closed_from, model.edge_now),
             $sformatf("%0d pulses", pulses[r] - counts[r]));
    note($sformatf("every watched gate closed from core edge %0d to %0d (%s)", closed_from, model.edge_now, where));
  endfunction

  always @(negedge rd_rst_n) begin
    if (checks_armed) for (int s = 0; s < STATIONS; s++) model.flush_station(s);
  end

  always @(negedge core_rst_n) begin
    if (checks_armed) begin
      model.relax_all();
      model.reset_core();
    end
  end

  function automatic void set_pin(string pin, logic value);
    if (pin == "rd_rst_n" && value == 1'b0) rd_fall_ps = now_ps();
    if (pin == "cfg_rst_n" && value == 1'b0) cfg_fall_ps = now_ps();
    case (pin)
      "core_rst_n": core_rst_n = value;
      "rd_rst_n": rd_rst_n = value;
      "nbrw_rst_n": nbrw_rst_n = value;
      "nbre_rst_n": nbre_rst_n = value;
      "cfg_rst_n": cfg_rst_n = value;
      default: $display("ERROR unknown pin %s", pin);
    endcase
  endfunction

  // Release the resets one by one
  task automatic start_up();
    traffic_on = 1'b0;
    wait_until_ps(150_000);
    checks_armed = 1'b1;
    for (int s = 0; s < STATIONS; s++)
      if (st_valid[s] !== 1'b0) fail($sformatf("st%0d_valid", s), "0 in reset", $sformatf("%b", st_valid[s]));
    if (cfg_ack !== 1'b0) fail("cfg_ack", "0 in reset", $sformatf("%b", cfg_ack));
    wait_until_ps(clear_time(400_000));
    core_rst_n = 1'b1;
    wait_until_ps(clear_time(431_000));
    rd_rst_n = 1'b1;
    wait_until_ps(clear_time(452_000));
    nbrw_rst_n = 1'b1;
    wait_until_ps(clear_time(467_000));
    nbre_rst_n = 1'b1;
    wait_until_ps(clear_time(488_000));
    cfg_rst_n = 1'b1;
    wait_core(10);
    note("out of reset");
    arm_gates();
  endtask

  task automatic set_ready(bit value);
    for (int s = 0; s < STATIONS; s++) st_ready[s] = value;
  endtask

  task automatic set_xoff(int s, logic [7:0] value);
    @(negedge rd_clk);
    st_xoff[s] = value;
  endtask

  // Plan candidates
  function automatic void plan_track(int lane, logic [39:0] cand, bit optional = 1'b0);
    drive_t item;
    item.valid = 1'b1;
    item.cand = cand;
    item.optional = optional;
    tf_plan[lane].push_back(item);
  endfunction

  function automatic void plan_track_gap(int lane, int cycles);
    drive_t item;
    item.valid = 1'b0;
    item.cand = '0;
    item.optional = 1'b0;
    repeat (cycles) tf_plan[lane].push_back(item);
  endfunction

  function automatic void plan_neighbor(int w, logic [39:0] cand, bit optional = 1'b0);
    drive_t item;
    item.valid = 1'b1;
    item.cand = cand;
    item.optional = optional;
    nbr_plan[w].push_back(item);
  endfunction

  task automatic wait_plans();
    while (tf_plan[0].size() > 0 || tf_plan[1].size() > 0 || nbr_plan[0].size() > 0 || nbr_plan[1].size() > 0)
      @(posedge core_clk);
  endtask

  // Send on any lane after a delay
  task automatic send_at(int lane, logic [39:0] cand, int delay_cycles);
    if (lane < 2) begin
      plan_track_gap(lane, delay_cycles);
      plan_track(lane, cand);
    end else begin
      fork
        begin
          wait_core(delay_cycles);
          plan_neighbor(lane - 2, cand);
        end
      join_none
    end
  endtask

  // Set background traffic
  task automatic traffic(bit on, int tf_pct = 30, int nbr_pct = 20);
    traffic_tf_pct = tf_pct;
    traffic_nbr_pct = nbr_pct;
    traffic_on = on;
  endtask

  function automatic void use_indices(int indices [$]);
    traffic_index = indices;
  endfunction

  function automatic int indices_from(int first, int count, ref int list [$]);
    for (int i = 0; i < count; i++) list.push_back(first + i);
    return list.size();
  endfunction

  // Look up a model outcome
  function automatic outcome_e outcome_of(int lane, logic [39:0] cand);
    outcome_e result;
    int best;
    result = OUTCOME_PENDING;
    best = -1;
    foreach (model.by_id[id]) begin
      if (model.by_id[id].lane == lane && model.by_id[id].cand == cand && id > best) begin
        best = id;
        result = model.by_id[id].outcome;
      end
    end
    return result;
  endfunction

  // List the decision edges of pushed candidates
  function automatic string decide_edges(logic [39:0] cands [$]);
    string text;
    text = "";
    foreach (cands[k])
      foreach (model.by_id[id])
        if (model.by_id[id].cand == cands[k] && model.by_id[id].outcome == OUTCOME_PUSH)
          text = {text, $sformatf(" %0d/%0d", model.by_id[id].decide_edge, model.by_id[id].lane)};
    return text;
  endfunction

  function automatic void expect_outcome(string what, int lane, logic [39:0] cand, outcome_e expected);
    outcome_e seen;
    seen = outcome_of(lane, cand);
    if (seen != expected) fail($sformatf("model check: %s", what), expected.name(), seen.name());
  endfunction

  // Check STATUS
  task automatic check_status(bit [3:0] in_reset, bit check_history, string where);
    logic [31:0] data;
    bit live_before;
    bit live_after;
    live_before = model.history_live();
    reg_read(REG_STATUS, data);
    live_after = model.history_live();
    if (data[3:0] !== in_reset) fail($sformatf("STATUS[3:0] (%s)", where), $sformatf("%b", in_reset), $sformatf("%b", data[3:0]));
    if (data[5] !== model.run) fail($sformatf("STATUS[5] (%s)", where), $sformatf("%b", model.run), $sformatf("%b", data[5]));
    if (data[31:6] !== '0) fail($sformatf("STATUS[31:6] (%s)", where), "0", $sformatf("0x%h", data[31:6]));
    if (check_history && live_before == live_after && data[4] !== live_before)
      fail($sformatf("STATUS[4] (%s)", where), $sformatf("%b", live_before), $sformatf("%b", data[4]));
  endtask

  // Check the chamber order after a reset
  // Every chamber of every station is loaded under xoff and released at one edge, so each
  // station must read chambers 0 to 7 in turn, twice, starting from chamber 0.
  task automatic check_chamber_order(string where);
    int scramble [CHAMBERS] = '{5, 2, 7, 0, 3, 6, 1, 4};
    string seen;
    @(negedge rd_clk);
    for (int s = 0; s < STATIONS; s++) st_xoff[s] = 8'hFF;
    wait_core(20);
    for (int k = 0; k < 2 * CHAMBERS; k++) plan_track(0, plain_cand(MAP_SINGLE + scramble[k % CHAMBERS], 4'hF));
    wait_plans();
    while (!model.lanes_idle()) @(posedge core_clk);
    wait_core(40);

    for (int s = 0; s < STATIONS; s++) order_log[s].delete();
    order_on = 1'b1;
    @(negedge rd_clk);
    for (int s = 0; s < STATIONS; s++) st_xoff[s] = 8'h00;
    wait_drained(where);
    order_on = 1'b0;

    for (int s = 0; s < STATIONS; s++) begin
      seen = "";
      for (int i = 0; i < order_log[s].size(); i++) seen = {seen, $sformatf("%0d", order_log[s][i])};
      if (seen != "0123456701234567")
        fail($sformatf("st%0d_req chamber order (%s)", s, where), "chambers 0123456701234567", seen);
    end
    note($sformatf("chamber order checked (%s)", where));
  endtask

  // Check that the stimulus gave every counter an exact value of its own
  function automatic void expect_distinct_counts(string where);
    for (int cause = 0; cause < CAUSES; cause++) begin
      for (int i = 0; i < 4; i++) begin
        if (model.count_low[cause][i] != model.count_high[cause][i] || model.count_low[cause][i] == 0 ||
            (cause == CAUSE_DUPLICATE && (model.duplicate_flex_out[i] != 0 || model.duplicate_flex_in[i] != 0)))
          fail($sformatf("model check: counter %0d of cause %0d (%s)", i, cause, where), "an exact count above 0",
               $sformatf("%0d to %0d", model.count_low[cause][i], model.count_high[cause][i]));
        for (int j = 0; j < i; j++)
          if (model.count_low[cause][j] == model.count_low[cause][i])
            fail($sformatf("model check: counters %0d and %0d of cause %0d (%s)", j, i, cause, where), "different counts",
                 $sformatf("%0d twice", model.count_low[cause][i]));
      end
    end
  endfunction

  // Clear every counter with its own write
  task automatic clear_each_counter();
    for (int cause = 0; cause < CAUSES; cause++) begin
      for (int i = 0; i < 4; i++) begin
        reg_write(8'(REG_DROP_LANE_FULL + 4 * cause + i), 32'h0);
        model.clear_counter(cause_e'(cause), i);
      end
    end
  endtask

  // Run the sustained load
  task automatic run_workload();
    int list [$];
    bit loaded;
    int cycles;
    real worst;
    real share;
    void'(indices_from(MAP_SINGLE, 8, list));
    load_map(list);
    set_run(1'b1);
    set_ready(1'b1);

    note("filling every chamber queue");
    workload_mode = 1'b1;
    workload_cap = 40;
    traffic(1'b1, 70, 70);
    cycles = 0;
    do begin
      @(posedge rd_clk);
      cycles++;
      loaded = 1'b1;
      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CHAMBERS; c++)
          if (model.outstanding(s, c) < 16) loaded = 1'b0;
    end while (!loaded && cycles < 4000);
    if (!loaded) fail("workload", "every chamber queue loaded", "some queue never reached 16 copies");

    note("loaded window");
    for (int s = 0; s < STATIONS; s++) begin
      window_cycles[s] = 0;
      window_transfers[s] = 0;
    end
    window_on = 1'b1;
    $display("FIGURE load_start_ns %0d", now_ps() / 1000);
    repeat (3000) begin
      @(posedge rd_clk);
      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CHAMBERS; c++)
          if (model.outstanding(s, c) == 0) begin
            fail($sformatf("workload st%0d chamber %0d", s, c), "a loaded queue", "empty");
            window_on = 1'b0;
          end
    end
    window_on = 1'b0;
    $display("FIGURE load_end_ns %0d", now_ps() / 1000);

    worst = 100.0;
    for (int s = 0; s < STATIONS; s++) begin
      share = 100.0 * real'(window_transfers[s]) / real'(window_cycles[s]);
      note($sformatf("st%0d: %0d transfers in %0d rd_clk cycles (%0.2f%%)", s, window_transfers[s], window_cycles[s], share));
      if (share < worst) worst = share;
    end
    $display("FIGURE drain_pct %0.2f", worst);
    if (worst < 99.0) fail("station ports", "a transfer in at least 99% of rd_clk cycles", $sformatf("%0.2f%%", worst));

    traffic(1'b0);
    workload_mode = 1'b0;
    wait_drained("workload");
    check_counters("workload");
  endtask

  // Measure the latency
  task automatic run_latency();
    int list [$];
    int order [$];
    int worst;
    int expected;
    int even;
    int odd;
    logic [39:0] cand;
    logic [7:0] mask;
    void'(indices_from(MAP_SINGLE, 8, list));
    void'(indices_from(MAP_PAIR, 5, list));
    list.push_back(MAP_LOW4);
    list.push_back(MAP_ALL);
    load_map(list);
    set_run(1'b1);
    measure_latency = 1'b1;

    for (int lane = 0; lane < LANES; lane++) begin
      foreach (list[i]) begin
        if (lane >= 2 && !(list[i] inside {MAP_SINGLE, MAP_PAIR, MAP_ALL})) continue;
        cand = plain_cand(list[i], 4'hF);
        send_at(lane, cand, 0);
        wait_drained($sformatf("latency lane %0d index %0d", lane, list[i]), 400);
      end
    end
    measure_latency = 1'b0;

    worst = 0;
    foreach (latency_of[id]) begin
      candidate_c item;
      item = model.by_id[id];
      mask = 8'h00;
      for (int s = 0; s < STATIONS; s++) mask |= item.req.mask[s];
      even = $countones(mask & 8'h55);
      odd = $countones(mask & 8'hAA);
      expected = 5 + (even > odd ? even : odd);
      if (item.lane >= 2) begin
        note($sformatf("lane %0d mask 0x%02h: %0d edges from the lane's first edge", item.lane, mask, latency_of[id]));
        continue;
      end
      note($sformatf("lane %0d mask 0x%02h: %0d edges from sampling to the last queue write", item.lane, mask, latency_of[id]));
      if (latency_of[id] != expected)
        fail($sformatf("latency lane %0d mask 0x%02h", item.lane, mask), $sformatf("%0d edges", expected),
             $sformatf("%0d", latency_of[id]));
      if ((mask == 8'hFF && latency_of[id] != 9) || ((mask inside {8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h03, 8'h0C, 8'h30, 8'hC0, 8'h06})
          && latency_of[id] != 6))
        fail($sformatf("stated latency, mask 0x%02h", mask), mask == 8'hFF ? "9" : "6", $sformatf("%0d", latency_of[id]));
      if (latency_of[id] > worst) worst = latency_of[id];
    end
    if (latency_of.size() == 0) fail("latency", "measured copies", "none");
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_BOUND) fail("latency", $sformatf("at most %0d core edges", LATENCY_BOUND), $sformatf("%0d", worst));
    check_counters("latency");
  endtask

  // Idle after traffic
  task automatic run_idle();
    int list [$];
    logic [39:0] repeat_cand;
    longint count_start [STATIONS];
    longint idle_from;
    longint pulses_before [REGIONS];
    longint closed_from;
    void'(indices_from(MAP_MIXED, 10, list));
    list.push_back(MAP_OWNER_WEST);
    list.push_back(MAP_NO_STATION);
    load_map(list);
    set_run(1'b1);

    note("traffic");
    use_indices('{MAP_MIXED, MAP_MIXED + 1, MAP_MIXED + 2, MAP_MIXED + 3, MAP_MIXED + 5, MAP_OWNER_WEST, MAP_NO_STATION});
    traffic(1'b1, 35, 30);
    wait_core(400);
    traffic(1'b0);
    repeat_cand = plain_cand(MAP_MIXED + 4, 4'hF);
    plan_track(1, repeat_cand);
    wait_plans();
    wait_core(20);
    check_status(4'h0, 1'b1, "just after traffic");
    wait_drained("traffic");

    // Push one last key with the queues empty, and keep the register port quiet until the idle window has been checked
    plan_track(0, plain_cand(MAP_MIXED + 3, 4'hF));
    wait_drained("last key");
    note("idle");
    for (int s = 0; s < STATIONS; s++) count_start[s] = transfers[s];
    idle_from = model.edge_now;
    wait_last_key("idle", pulses_before, closed_from);
    wait_core(HISTORY_LIFETIME + 40 - int'(model.edge_now - idle_from));
    $display("FIGURE idle_start_ns %0d", now_ps() / 1000);
    wait_core(2 * HISTORY_LIFETIME);
    $display("FIGURE idle_end_ns %0d", now_ps() / 1000);
    expect_gates_closed("idle", pulses_before, closed_from);
    check_counters("after traffic");
    check_status(4'h0, 1'b1, "idle");
    if (model.history_live()) fail("model check: history", "expired", "live");
    for (int s = 0; s < STATIONS; s++)
      if (transfers[s] != count_start[s] || st_valid[s] !== 1'b0)
        fail($sformatf("st%0d_valid", s), "no transfer while idle", $sformatf("%0d transfers", transfers[s] - count_start[s]));
    check_counters("idle");

    note("repeated key after the history expired");
    plan_track(1, repeat_cand);
    wait_drained("repeat");
    expect_outcome("repeated key", 1, repeat_cand, OUTCOME_PUSH);
    wait_core(2 * HISTORY_LIFETIME);
    check_counters("end");
  endtask

  // Step the release phase
  function automatic longint phase_step(int i);
    return longint'(i) * 11_317 + longint'(i % 3) * 1_709;
  endfunction

  // Reset the core alone
  task automatic run_reset_core();
    int list [$];
    longint fall;
    longint rise;
    int edges;
    void'(indices_from(MAP_SINGLE, 8, list));
    void'(indices_from(MAP_MIXED, 6, list));
    load_map(list);
    set_run(1'b1);
    use_indices('{MAP_MIXED, MAP_MIXED + 1, MAP_MIXED + 2, MAP_MIXED + 3, MAP_MIXED + 4, MAP_MIXED + 5});

    for (int i = 0; i < 5; i++) begin
      note($sformatf("core reset %0d", i));
      traffic(1'b1, 30, 25);
      wait_core(150);

      fall = clear_time(now_ps() + 1);
      wait_until_ps(fall);
      set_pin("core_rst_n", 1'b0);
      traffic_on = 1'b0;
      for (int k = 0; k < 12; k++) plan_track(k % 2, random_cand(MAP_MIXED + k % 6));

      rise = clear_time(fall + 250_000 + phase_step(i));
      wait_until_ps(rise);
      set_pin("core_rst_n", 1'b1);

      // Write RUN at the first accepted edge
      cfg_we = 1'b1;
      cfg_addr = REG_CTRL;
      cfg_wdata = 32'h1;
      cfg_req = 1'b1;
      edges = 0;
      do begin
        @(posedge cfg_clk);
        edges++;
        if (cfg_ack === 1'b1 && edges <= 3) fail("cfg_ack", "0 before the third cfg_clk edge after reset", $sformatf("1 at edge %0d", edges));
      end while (cfg_ack !== 1'b1 && edges < 64);
      if (cfg_ack !== 1'b1) fail("cfg_ack", "1 for the first access after reset", "0");
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
      model.set_run(1'b1);
      note($sformatf("RUN written, acknowledged at cfg_clk edge %0d after release", edges));

      // Send one candidate per station
      plan_track(0, plain_cand(MAP_SINGLE + i, 4'b0011));
      plan_track(1, plain_cand(MAP_SINGLE + 7 - i, 4'b1100));
      plan_neighbor(0, plain_cand(MAP_SINGLE + 2, 4'b0101));
      plan_neighbor(1, plain_cand(MAP_SINGLE + 3, 4'b1010));
      wait_plans();
      traffic(1'b1, 30, 25);
      wait_core(100);
      traffic(1'b0);
      wait_drained($sformatf("core reset %0d", i));
      check_status(4'h0, 1'b0, "after core reset");
      check_counters($sformatf("core reset %0d", i));
    end

    // Leave chamber 2 as the last read of every station, then reset the core
    note("chamber order after a core reset");
    plan_track(0, plain_cand(MAP_SINGLE + 2, 4'hF));
    wait_drained("last read before the core reset");
    fall = clear_time(now_ps() + 1);
    wait_until_ps(fall);
    set_pin("core_rst_n", 1'b0);
    rise = clear_time(fall + 250_000);
    wait_until_ps(rise);
    set_pin("core_rst_n", 1'b1);
    wait_core(20);
    set_run(1'b1);
    check_chamber_order("after core reset");
    check_counters("chamber order");
  endtask

  // Reset the read side alone
  task automatic run_reset_rd();
    int list [$];
    longint fall;
    longint rise;
    longint anchor;
    logic [31:0] data;
    void'(indices_from(MAP_SINGLE, 8, list));
    void'(indices_from(MAP_MIXED, 6, list));
    load_map(list);
    map_write(MAP_SPARE, make_word(32'hDFDF_DFDF, 5, 25, 2, 12, 0, 0));
    set_run(1'b1);
    use_indices('{MAP_MIXED, MAP_MIXED + 1, MAP_MIXED + 2, MAP_MIXED + 3, MAP_MIXED + 4, MAP_MIXED + 5});

    for (int i = 0; i < 6; i++) begin
      note($sformatf("read reset %0d", i));
      traffic(1'b1, 30, 25);
      wait_core(150);

      fall = clear_time(now_ps() + 1);
      wait_until_ps(fall);
      set_pin("rd_rst_n", 1'b0);
      if (i == 0) begin
        reg_read(REG_STATUS, data);
        if (data[3:0] !== 4'hF) fail("STATUS[3:0] in read reset", "1111", $sformatf("%b", data[3:0]));
      end
      wait_until_ps(fall + 250_000);
      traffic(1'b0);
      wait_plans();

      // Send to every station across the release
      @(negedge core_clk);
      anchor = now_ps() + 8 * 2 * core_half;
      for (int k = 0; k < 16; k++) plan_track(0, plain_cand(MAP_SINGLE + k % 8, 4'hF));
      rise = clear_time(anchor + phase_step(i) / 4);
      wait_until_ps(rise);
      set_pin("rd_rst_n", 1'b1);
      wait_plans();

      traffic(1'b1, 30, 25);
      wait_core(100);
      traffic(1'b0);
      wait_drained($sformatf("read reset %0d", i));
      check_counters($sformatf("read reset %0d", i));
    end

    // Leave chamber 2 as the last read of every station, then reset the read side
    note("chamber order after a read reset");
    plan_track(0, plain_cand(MAP_SINGLE + 2, 4'hF));
    wait_drained("last read before the read reset");
    fall = clear_time(now_ps() + 1);
    wait_until_ps(fall);
    set_pin("rd_rst_n", 1'b0);
    rise = clear_time(fall + 250_000);
    wait_until_ps(rise);
    set_pin("rd_rst_n", 1'b1);
    wait_core(20);
    check_chamber_order("after read reset");
    check_counters("chamber order");

    first_read_after_reset();
  endtask

  // Time the first read after a read reset
  // With rd_clk at 200 ns the core side queues copies long before the read side leaves reset,
  // so every port must first offer one exactly after the ninth rd_clk edge. Chamber 5 has been
  // read 128 times before the reset and gets its first copies after the release, which must
  // all be queued.
  task automatic first_read_after_reset();
    localparam int FIRST_READ_EDGE = 9;
    longint fall;
    longint rise;
    longint base;
    longint anchor;
    int first [STATIONS];
    int edge_count;

    note("chamber 5 read 128 times");
    for (int k = 0; k < QUEUE_ENTRIES - 2; k++) plan_track(0, plain_cand(MAP_SINGLE + 5, 4'hF));
    wait_drained("chamber 5 loaded");

    note("read reset with rd_clk at 200 ns");
    fall = clear_time(now_ps() + 1);
    wait_until_ps(fall);
    set_pin("rd_rst_n", 1'b0);
    rd_half_next = 100_000;
    wait_until_ps(fall + 1_000_000);

    // Offer copies to every chamber but 5 across the core side's release
    @(negedge core_clk);
    anchor = now_ps() + 8 * 2 * core_half;
    for (int k = 0; k < 8; k++) plan_track(0, plain_cand(MAP_SPARE, 4'hF));
    rise = clear_time(anchor);
    wait_until_ps(rise);
    set_pin("rd_rst_n", 1'b1);
    base = rd_edges;

    // Watch each port after every rd_clk edge, and send chamber 5 its copies after the third
    first = '{default: -1};
    do begin
      @(negedge rd_clk);
      edge_count = int'(rd_edges - base);
      for (int s = 0; s < STATIONS; s++) if (first[s] < 0 && st_valid[s] === 1'b1) first[s] = edge_count;
      if (edge_count == 3) for (int k = 0; k < STAGE_DEPTH + 2; k++) plan_track(0, plain_cand(MAP_SINGLE + 5, 4'hF));
    end while (edge_count < FIRST_READ_EDGE + 3);
    for (int s = 0; s < STATIONS; s++) begin
      if (first[s] != FIRST_READ_EDGE)
        fail($sformatf("st%0d_valid after a read reset", s), $sformatf("1 first after rd_clk edge %0d", FIRST_READ_EDGE),
             first[s] < 0 ? "still 0" : $sformatf("1 after edge %0d", first[s]));
    end
    note($sformatf("first offers after rd_clk edges %0d %0d %0d %0d", first[0], first[1], first[2], first[3]));

    wait_drained("slow read clock", 60000);
    check_counters("first read after a read reset");
    rd_half_next = 6238;
    wait_core(40);
  endtask

  // Reset each neighbor alone
  task automatic run_reset_neighbor();
    int list [$];
    longint fall;
    longint rise;
    string pin;
    drive_t junk;
    void'(indices_from(MAP_SINGLE, 8, list));
    void'(indices_from(MAP_MIXED, 6, list));
    load_map(list);
    set_run(1'b1);
    use_indices('{MAP_MIXED, MAP_MIXED + 1, MAP_MIXED + 2, MAP_MIXED + 3, MAP_MIXED + 4, MAP_MIXED + 5});

    for (int w = 0; w < 2; w++) begin
      pin = w == 0 ? "nbrw_rst_n" : "nbre_rst_n";
      for (int i = 0; i < 3; i++) begin
        note($sformatf("%s %0d", pin, i));
        traffic(1'b1, 20, 60);
        wait_core(150);

        fall = clear_time(now_ps() + 1);
        wait_until_ps(fall);
        set_pin(pin, 1'b0);
        model.relax_lane(2 + w, model.edge_now - 12);
        traffic_on = 1'b0;
        nbr_plan[w].delete();

        // Keep the port busy past the release
        rise = clear_time(fall + 250_000 + phase_step(i + 3 * w));
        for (longint k = 0; k < (rise - now_ps()) / (2 * nbr_half[w]) + 6; k++)
          plan_neighbor(w, plain_cand(MAP_SINGLE + int'(k % 8), 4'hF));
        wait_until_ps(rise);
        set_pin(pin, 1'b1);
        wait_plans();
        traffic(1'b1, 20, 60);
        wait_core(100);
        traffic(1'b0);
        wait_drained($sformatf("%s %0d", pin, i));
        check_counters($sformatf("%s %0d", pin, i));
      end
    end
  endtask

  // Reset the register port alone
  task automatic run_reset_cfg();
    int list [$];
    longint fall;
    longint rise;
    int edges;
    logic [31:0] data;
    void'(indices_from(MAP_MIXED, 6, list));
    load_map(list);
    set_run(1'b1);
    use_indices('{MAP_MIXED, MAP_MIXED + 1, MAP_MIXED + 2, MAP_MIXED + 3, MAP_MIXED + 4, MAP_MIXED + 5});
    traffic(1'b1, 25, 25);

    for (int i = 0; i < 6; i++) begin
      note($sformatf("register port reset %0d", i));
      wait_core(60);

      // Cut a write short
      @(negedge cfg_clk);
      cfg_we = 1'b1;
      cfg_addr = REG_GATE_OVERRIDE;
      cfg_wdata = 32'h0000_0300;
      cfg_req = 1'b1;
      repeat (1 + i) @(posedge cfg_clk);
      fall = clear_time(now_ps() + 3_001);
      wait_until_ps(fall);
      set_pin("cfg_rst_n", 1'b0);

      // Hold a read through the reset
      cfg_we = 1'b0;
      cfg_addr = REG_CTRL;
      cfg_wdata = 32'h0;
      rise = clear_time(fall + 250_000 + phase_step(i));
      wait_until_ps(rise);
      set_pin("cfg_rst_n", 1'b1);
      edges = 0;
      do begin
        @(posedge cfg_clk);
        edges++;
        if (cfg_ack === 1'b1 && edges <= 3) fail("cfg_ack", "0 before the third cfg_clk edge after reset", $sformatf("1 at edge %0d", edges));
      end while (cfg_ack !== 1'b1 && edges < 64);
      if (cfg_ack !== 1'b1) fail("cfg_ack", "1 for the request held through reset", "0");
      if (cfg_rdata !== 32'h1) fail("cfg_rdata CTRL after register port reset", "0x00000001", $sformatf("0x%08h", cfg_rdata));
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      do @(posedge cfg_clk); while (cfg_ack !== 1'b0);

      reg_read(REG_GATE_OVERRIDE, data);
      if (data !== 32'h0 && data !== 32'h300) fail("GATE_OVERRIDE after a cut write", "0x00000000 or 0x00000300", $sformatf("0x%08h", data));
      reg_write(REG_GATE_OVERRIDE, 32'h0);
      reg_expect(REG_ID, ID_VALUE, "ID");
    end

    // Drop the request inside the reset
    // Nothing may be acknowledged after the release, because cfg_req is low by then. The
    // assertion ack_needs_request watches every edge, and the cut write may or may not land.
    reg_write(REG_MAP_WDATA_LO, 32'h0000_1111);
    for (int i = 0; i < 4; i++) begin
      note($sformatf("register port reset with the request dropped inside it, %0d", i));
      @(negedge cfg_clk);
      cfg_we = 1'b1;
      cfg_addr = REG_MAP_WDATA_LO;
      cfg_wdata = 32'h5A5A_0000 | 32'(i);
      cfg_req = 1'b1;
      repeat (1 + i) @(posedge cfg_clk);
      fall = clear_time(now_ps() + 3_001);
      wait_until_ps(fall);
      set_pin("cfg_rst_n", 1'b0);
      wait_until_ps(clear_time(fall + 60_000 + 40_000 * (i % 2)));
      cfg_req = 1'b0;
      cfg_we = 1'b0;
      cfg_addr = REG_ID;
      rise = clear_time(fall + 250_000 + phase_step(i));
      wait_until_ps(rise);
      set_pin("cfg_rst_n", 1'b1);
      edges = 0;
      repeat (24) begin
        @(posedge cfg_clk);
        edges++;
        if (cfg_ack !== 1'b0) fail("cfg_ack after a reset with cfg_req low", "0", $sformatf("1 at edge %0d", edges));
      end
      reg_read(REG_MAP_WDATA_LO, data);
      if (data !== 32'h0000_1111 && data !== (32'h5A5A_0000 | 32'(i)))
        fail("MAP_WDATA_LO after a cut write", $sformatf("0x00001111 or 0x%08h", 32'h5A5A_0000 | 32'(i)), $sformatf("0x%08h", data));
      reg_write(REG_MAP_WDATA_LO, 32'h0000_1111);
      reg_expect(REG_ID, ID_VALUE, "ID");
    end

    traffic(1'b0);
    wait_drained("register port reset");
    check_counters("register port reset");
    test_mode_reset();
  endtask

  // Reset the register port with test_mode at 1
  // The pin then drives the reset directly, so a read held through the reset must be
  // acknowledged exactly two cfg_clk edges earlier than in the functional mode.
  task automatic test_mode_reset();
    longint fall;
    longint rise;
    int edges [2];
    for (int mode = 0; mode < 2; mode++) begin
      note($sformatf("register port reset with test_mode %0d and scan_en 0", mode));
      @(negedge cfg_clk);
      test_mode = mode;
      @(negedge cfg_clk);
      fall = clear_time(now_ps() + 3_001);
      wait_until_ps(fall);
      set_pin("cfg_rst_n", 1'b0);
      cfg_we = 1'b0;
      cfg_addr = REG_CTRL;
      cfg_wdata = 32'h0;
      cfg_req = 1'b1;
      rise = clear_time(fall + 250_000);
      wait_until_ps(rise);
      set_pin("cfg_rst_n", 1'b1);
      edges[mode] = 0;
      do begin
        @(posedge cfg_clk);
        edges[mode]++;
      end while (cfg_ack !== 1'b1 && edges[mode] < 64);
      if (cfg_ack !== 1'b1 || cfg_rdata !== {31'h0, model.run})
        fail($sformatf("cfg_ack/cfg_rdata after a reset with test_mode %0d", mode), $sformatf("1/0x%08h for CTRL", model.run),
             $sformatf("%b/0x%08h", cfg_ack, cfg_rdata));
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
      wait_core(20);
      test_mode = 1'b0;
    end
    note($sformatf("read acknowledged at cfg_clk edge %0d in the functional mode, %0d with test_mode 1", edges[0], edges[1]));
    if (edges[1] != edges[0] - 2)
      fail("cfg_ack with test_mode 1", $sformatf("at edge %0d, two before the functional mode", edges[0] - 2), $sformatf("at edge %0d", edges[1]));
    reg_expect(REG_ID, ID_VALUE, "ID after the test-mode reset");
  endtask

  // Fill the FIFOs and queues
  task automatic run_full();
    int list [$];
    logic [39:0] cand;
    longint sample;
    longint expected_ps;
    int drops_before;
    int length;
    longint fall;
    longint rise;
    list = '{MAP_S0_C0, MAP_S0_C3, MAP_ALL, MAP_S0_ALL, MAP_OWNER_WEST, MAP_NO_STATION};
    load_map(list);
    set_run(1'b1);

    note("lane FIFO full");
    plan_track(1, plain_cand(MAP_ALL, 4'hF));
    wait_drained("priming");
    for (int k = 0; k < 40; k++) begin
      plan_track(0, plain_cand(k % 2 ? MAP_S0_C0 : MAP_S0_C3, 4'h1));
      plan_track(1, plain_cand(k % 2 ? MAP_S0_C3 : MAP_S0_C0, 4'h1));
    end
    wait_drained("lane FIFO full");
    if (model.count_low[CAUSE_LANE_FULL][0] == 0 || model.count_low[CAUSE_LANE_FULL][1] == 0)
      fail("model check: lane FIFO full", "drops on lanes 0 and 1", "none");
    check_counters("lane FIFO full");

    // Congest each lane in turn at station 0
    // A track-finder lane meets the other one at half rate, and a neighbor lane meets both at full
    // rate. The lengths differ so that every lane ends with its own count.
    note("lane FIFO full on each lane");
    for (int lane = 0; lane < LANES; lane++) begin
      length = 20 + 6 * lane;
      if (lane < 2) begin
        for (int k = 0; k < length; k++) begin
          plan_track(lane, plain_cand(k % 2 ? MAP_S0_C0 : MAP_S0_C3, 4'h1));
          if (k % 2 == 0) plan_track(1 - lane, plain_cand(MAP_S0_C3, 4'h1));
          else plan_track_gap(1 - lane, 1);
        end
      end else begin
        for (int k = 0; k < length; k++) plan_neighbor(lane - 2, plain_cand(k % 2 ? MAP_S0_C3 : MAP_S0_C0, 4'h1));
        for (int k = 0; k < 3 * length / 2 + 4; k++) begin
          plan_track(0, plain_cand(MAP_S0_C0, 4'h1));
          plan_track(1, plain_cand(MAP_S0_C3, 4'h1));
        end
      end
      wait_drained($sformatf("lane %0d FIFO full", lane));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (model.count_low[CAUSE_LANE_FULL][lane] == 0)
        fail("model check: lane FIFO full", $sformatf("drops on lane %0d", lane), "none");
    check_counters("lane FIFO full on each lane");

    note("queue and staging FIFO full");
    set_xoff(0, 8'hFF);
    wait_core(20);
    for (int k = 0; k < QUEUE_ENTRIES + STAGE_DEPTH + 6; k++) begin
      plan_track(0, plain_cand(MAP_S0_C0, 4'h1));
      plan_track_gap(0, 1);
    end
    wait_plans();
    wait_core(40);
    if (model.count_low[CAUSE_STAGE_FULL][0] != 6)
      fail("model check: chamber 0 full", "6 drops", $sformatf("%0d", model.count_low[CAUSE_STAGE_FULL][0]));
    check_counters("chamber 0 full");

    note("every chamber full");
    for (int k = 0; k < QUEUE_ENTRIES + STAGE_DEPTH + 2; k++) begin
      plan_track(0, plain_cand(MAP_S0_ALL, 4'h1));
      plan_track_gap(0, 5);
    end
    wait_plans();
    wait_core(40);
    check_counters("every chamber full");

    // Fill every chamber of every station to 128 queued and STAGE_DEPTH staged copies, twice
    // Station s then drops s + 1 more copies per chamber. The drain between the fills moves
    // every read pointer past the first lap.
    note("every chamber of every station full");
    set_xoff(0, 8'h00);
    wait_drained("station 0 before the fills", 60000);
    for (int s = 0; s < STATIONS; s++) begin
      reg_write(8'(REG_DROP_LANE_FULL + 4 * CAUSE_STAGE_FULL + s), 32'h0);
      model.clear_counter(CAUSE_STAGE_FULL, s);
    end
    for (int fill = 0; fill < 2; fill++) begin
      @(negedge rd_clk);
      for (int s = 0; s < STATIONS; s++) st_xoff[s] = 8'hFF;
      wait_core(20);
      for (int k = 0; k < QUEUE_ENTRIES + STAGE_DEPTH; k++) begin
        plan_track(0, plain_cand(MAP_ALL, 4'hF));
        plan_track_gap(0, 3);
      end
      for (int s = 0; s < STATIONS; s++) begin
        plan_track(0, plain_cand(MAP_ALL, 4'(4'hF << s)));
        plan_track_gap(0, 3);
      end
      wait_plans();
      wait_core(40);
      for (int s = 0; s < STATIONS; s++)
        if (model.count_low[CAUSE_STAGE_FULL][s] != CHAMBERS * (s + 1) * (fill + 1))
          fail($sformatf("model check: station %0d full, fill %0d", s, fill), $sformatf("%0d drops", CHAMBERS * (s + 1) * (fill + 1)),
               $sformatf("%0d", model.count_low[CAUSE_STAGE_FULL][s]));
      check_counters($sformatf("every chamber full, fill %0d", fill));
      if (fill == 0) begin
        @(negedge rd_clk);
        for (int s = 0; s < STATIONS; s++) st_xoff[s] = 8'h00;
        wait_drained("every chamber drained", 60000);
      end
    end

    // Drop on every lane for the other causes, each lane its own number of times
    note("owner, empty-mask and duplicate drops on each lane");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < lane + 1; k++) send_at(lane, plain_cand(MAP_OWNER_WEST, 4'hF), 1);
      for (int k = 0; k < LANES - lane; k++) send_at(lane, plain_cand(MAP_NO_STATION, 4'hF), 1);
      wait_core(30);
      cand = plain_cand(MAP_S0_C0, 4'h1);
      for (int k = 0; k < lane + 2; k++) send_at(lane, cand, 1);
      wait_core(30);
    end
    wait_plans();
    wait_core(40);

    // Offer s + 1 requests to station s while the read side is in reset
    note("requests offered to stations in reset");
    fall = clear_time(now_ps() + 1);
    wait_until_ps(fall);
    set_pin("rd_rst_n", 1'b0);
    wait_core(10);
    for (int s = 0; s < STATIONS; s++) plan_track(0, plain_cand(MAP_ALL, 4'(4'hF << s)));
    wait_plans();
    rise = clear_time(fall + 250_000);
    wait_until_ps(rise);
    set_pin("rd_rst_n", 1'b1);
    wait_core(20);
    expect_distinct_counts("every counter address");
    check_counters("every counter address");

    // Clear each counter with the filter gate closed
    note("counters cleared one by one while idle");
    wait_core(HISTORY_LIFETIME + 40);
    check_status(4'h0, 1'b1, "before the clears");
    clear_each_counter();
    check_counters("cleared while idle");

    note("counter saturation, eight copies dropped per cycle");
    for (int s = 1; s < STATIONS; s++) set_xoff(s, 8'hFF);
    for (int k = 0; k < QUEUE_ENTRIES + STAGE_DEPTH; k++) begin
      plan_track(0, plain_cand(MAP_ALL, 4'hF));
      plan_track_gap(0, 3);
    end
    for (int k = 0; k < 65536 / CHAMBERS + 8; k++) plan_track(0, plain_cand(MAP_ALL, 4'hF));
    wait_plans();
    wait_core(40);
    check_counters("saturated");
    for (int s = 0; s < STATIONS; s++) begin
      reg_write(8'(REG_DROP_LANE_FULL + 4 * CAUSE_STAGE_FULL + s), 32'h0);
      model.clear_counter(CAUSE_STAGE_FULL, s);
    end
    check_counters("cleared");
    for (int s = 1; s < STATIONS; s++) set_xoff(s, 8'h00);

    note("drain after idle");
    wait_core(2 * HISTORY_LIFETIME);
    set_xoff(0, 8'h00);
    wait_drained("drain", 60000);
    wait_core(2 * HISTORY_LIFETIME);

    note("one request after the drain");
    drops_before = model.count_low[CAUSE_STAGE_FULL][0];
    cand = plain_cand(MAP_S0_C0, 4'h1);
    plan_track(0, cand);
    wait_drained("request after drain");
    if (last_copy[0] == null || last_copy[0].request[31:0] != build_request(cand, std_word(MAP_S0_C0)).payload) begin
      fail("st0_req after drain", "the request sent after the drain", "another or none");
    end else begin
      sample = last_copy[0].sample_edge;
      expected_ps = rd_edge_after(core_edge_ps(sample + 7)) + 6 * 2 * rd_half;
      note($sformatf("request after the drain: sampled at edge %0d, first offered at %0d ps, nominal %0d ps",
                     sample, last_seen_ps[0], expected_ps));
      if (last_copy[0].write_edge != sample + 6)
        fail("model check: queue write after drain", $sformatf("edge %0d", sample + 6), $sformatf("%0d", last_copy[0].write_edge));
      if (last_seen_ps[0] < expected_ps || last_seen_ps[0] > expected_ps + 4 * 2 * rd_half)
        fail("st0_valid after drain", $sformatf("first seen %0d to %0d ps", expected_ps, expected_ps + 8 * rd_half),
             $sformatf("%0d ps", last_seen_ps[0]));
    end
    if (model.count_low[CAUSE_STAGE_FULL][0] != drops_before) fail("model check: drop after drain", "none", "a drop");
    check_counters("after drain");
  endtask

  // Exercise ready and xoff
  task automatic run_flow();
    int list [$];
    longint count_before;
    int waited;
    int pairs [4][2] = '{'{0, 3}, '{1, 0}, '{2, 7}, '{3, 4}};
    void'(indices_from(MAP_MIXED, 10, list));
    list.push_back(MAP_ALL);
    list.push_back(MAP_PAIR);
    load_map(list);
    set_run(1'b1);

    foreach (pairs[p]) begin
      int s;
      int c;
      s = pairs[p][0];
      c = pairs[p][1];
      note($sformatf("xoff on st%0d chamber %0d", s, c));
      for (int k = 0; k < 14; k++) begin
        plan_track(k % 2, plain_cand(MAP_ALL, 4'hF));
        plan_track_gap(k % 2, 9);
      end
      wait_core(40);
      set_xoff(s, 8'(1 << c));
      wait_plans();
      wait_core(150);
      count_before = chamber_transfers[s][c];
      wait_core(100);
      if (chamber_transfers[s][c] != count_before)
        fail($sformatf("st%0d chamber %0d under xoff", s, c), "no transfer", $sformatf("%0d", chamber_transfers[s][c] - count_before));
      set_xoff(s, 8'h00);
      waited = 0;
      while (chamber_transfers[s][c] == count_before && waited < 24) begin
        @(posedge rd_clk);
        waited++;
      end
      if (chamber_transfers[s][c] == count_before && model.outstanding(s, c) > 0)
        fail($sformatf("st%0d chamber %0d after xoff", s, c), "reads resumed within 24 rd_clk edges", "none");
      wait_drained($sformatf("xoff st%0d", s));
    end

    note("xoff on every chamber of every station");
    for (int k = 0; k < 10; k++) plan_track(k % 2, plain_cand(MAP_ALL, 4'hF));
    wait_core(30);
    for (int s = 0; s < STATIONS; s++) st_xoff[s] = 8'hFF;
    wait_core(200);
    for (int s = 0; s < STATIONS; s++) st_xoff[s] = 8'h00;
    wait_drained("xoff everywhere");

    note("ready low");
    for (int k = 0; k < 10; k++) plan_track(k % 2, plain_cand(MAP_ALL, 4'hF));
    wait_core(30);
    @(negedge rd_clk);
    set_ready(1'b0);
    count_before = transfers[0] + transfers[1] + transfers[2] + transfers[3];
    repeat (80) @(posedge rd_clk);
    if (transfers[0] + transfers[1] + transfers[2] + transfers[3] != count_before)
      fail("stN_ready low", "no transfer", "a transfer");
    @(negedge rd_clk);
    set_ready(1'b1);
    wait_drained("ready low");

    // Hold two copies per station in the port slices long after the partitions went idle
    note("ready low with the partitions idle");
    @(negedge rd_clk);
    set_ready(1'b0);
    plan_track(0, plain_cand(MAP_PAIR, 4'hF));
    wait_plans();
    count_before = transfers[0] + transfers[1] + transfers[2] + transfers[3];
    repeat (400) @(posedge rd_clk);
    for (int s = 0; s < STATIONS; s++)
      if (st_valid[s] !== 1'b1) fail($sformatf("st%0d_valid with two copies held", s), "1", $sformatf("%b", st_valid[s]));
    if (transfers[0] + transfers[1] + transfers[2] + transfers[3] != count_before)
      fail("stN_ready low", "no transfer", "a transfer");
    @(negedge rd_clk);
    set_ready(1'b1);
    wait_drained("ready low with the partitions idle");

    note("random ready and xoff");
    use_indices('{MAP_MIXED, MAP_MIXED + 1, MAP_MIXED + 2, MAP_MIXED + 4, MAP_MIXED + 6, MAP_MIXED + 8, MAP_MIXED + 9});
    traffic(1'b1, 8, 8);
    repeat (2500) begin
      @(negedge rd_clk);
      for (int s = 0; s < STATIONS; s++) begin
        st_ready[s] = chance(70);
        if (chance(10)) st_xoff[s] = 8'(random_next()) & 8'(random_next());
      end
    end
    traffic(1'b0);
    @(negedge rd_clk);
    for (int s = 0; s < STATIONS; s++) st_xoff[s] = 8'h00;
    set_ready(1'b1);
    wait_drained("random flow");
    check_counters("flow");
  endtask

  // Exercise the filter
  task automatic run_filter();
    int list [$];
    logic [39:0] keys [$];
    logic [39:0] oldest;
    logic [39:0] cand;
    logic [39:0] fill;
    logic [39:0] other;
    int full_seen;
    longint first_edge;
    logic [63:0] old_word;
    logic [63:0] new_word;
    void'(indices_from(MAP_SINGLE, 4, list));
    void'(indices_from(MAP_MIXED, 4, list));
    list.push_back(MAP_OWNER_WEST);
    list.push_back(MAP_OWNER_EAST);
    list.push_back(MAP_OWNER_NONE);
    list.push_back(MAP_NO_STATION);
    list.push_back(MAP_S0_C0);
    list.push_back(MAP_S0_C3);
    list.push_back(MAP_S3_C5);
    list.push_back(MAP_ALL);
    list.push_back(MAP_EDGES);
    list.push_back(MAP_EDGES + 1);
    load_map(list);
    set_run(1'b1);

    note("owner codes and empty masks on every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      send_at(lane, plain_cand(MAP_OWNER_WEST, 4'hF), 2);
      send_at(lane, plain_cand(MAP_OWNER_EAST, 4'hF), 6);
      send_at(lane, plain_cand(MAP_OWNER_NONE, 4'hF), 10);
      send_at(lane, plain_cand(MAP_NO_STATION, 4'hF), 14);
      other = plain_cand(MAP_MIXED + lane, 4'h0);
      send_at(lane, other, 18);
      send_at(lane, {other[39:19], 4'hF, other[14:0]}, 30);
      send_at(lane, random_cand(MAP_EDGES), 34);
      send_at(lane, random_cand(MAP_EDGES + 1), 38);
      wait_core(50);
    end
    wait_drained("owner");
    check_counters("owner and empty masks");

    note("a request with no station, then ten candidates");
    plan_track(0, plain_cand(MAP_NO_STATION, 4'hF));
    for (int k = 0; k < 10; k++) plan_track(0, plain_cand(MAP_SINGLE + k % 4, 4'hF));
    wait_drained("no station");
    check_counters("no station");

    note("one key at offsets of 0 to 4 cycles across every lane pair");
    for (int a = 0; a < LANES; a++) begin
      for (int b = 0; b < LANES; b++) begin
        if (a == b) continue;
        for (int offset = (a < b ? 0 : 1); offset <= 4; offset++) begin
          cand = plain_cand(MAP_MIXED + (a + b) % 4, 4'hF);
          send_at(a, cand, 0);
          send_at(b, cand, offset);
          wait_core(offset + 30);
        end
      end
    end
    wait_drained("offsets");
    check_counters("offsets");

    note("history lifetime and depth");
    cand = plain_cand(MAP_SINGLE, 4'hF);
    plan_track(0, cand);
    plan_track_gap(0, HISTORY_LIFETIME - 2);
    plan_track(0, cand);
    wait_plans();
    wait_core(8);
    expect_outcome("key 255 edges later", 0, cand, OUTCOME_DUPLICATE);
    cand = plain_cand(MAP_SINGLE + 1, 4'hF);
    plan_track(1, cand);
    plan_track_gap(1, HISTORY_LIFETIME - 1);
    plan_track(1, cand);
    wait_plans();
    wait_core(8);
    expect_outcome("key 256 edges later", 1, cand, OUTCOME_PUSH);
    for (int depth = HISTORY_DEPTH - 1; depth <= HISTORY_DEPTH; depth++) begin
      cand = plain_cand(MAP_SINGLE + 2, 4'hF);
      plan_track(0, cand);
      for (int k = 0; k < depth; k++) plan_track(0, plain_cand(MAP_SINGLE + 3, 4'hF));
      plan_track(0, cand);
      wait_plans();
      wait_core(8);
      expect_outcome($sformatf("key after %0d others", depth), 0, cand, depth < HISTORY_DEPTH ? OUTCOME_DUPLICATE : OUTCOME_PUSH);
      wait_drained("history depth");
    end
    cand = plain_cand(MAP_SINGLE + 2, 4'hF);
    other = plain_cand(MAP_SINGLE + 3, 4'hF);
    plan_track(0, cand);
    plan_track(0, other);
    for (int k = 0; k < HISTORY_DEPTH + 2; k++) plan_track(k % 2, other);
    plan_track(1, cand);
    wait_plans();
    wait_core(8);
    expect_outcome("key after repeated duplicates", 1, cand, OUTCOME_DUPLICATE);
    wait_drained("duplicates outside the history");
    cand = plain_cand(MAP_MIXED + 2, 4'hF);
    plan_track(0, cand);
    wait_drained("before idle");
    wait_core(300);
    plan_track(0, cand);
    wait_drained("after 300 idle cycles");
    expect_outcome("key after 300 idle cycles", 0, cand, OUTCOME_PUSH);
    check_counters("history");

    // Push sixteen keys, several at each edge over all four lanes, each lane to its own station
    note("sixteen keys pushed several to an edge, then sent again");
    oldest = plain_cand(MAP_SINGLE, 4'h1);
    plan_track(0, oldest);
    wait_plans();
    keys.delete();
    for (int k = 0; k < HISTORY_DEPTH; k++) keys.push_back(plain_cand(MAP_SINGLE + k % LANES, 4'(1 << (k % LANES))));
    for (int w = 0; w < 2; w++)
      for (int k = 0; k < HISTORY_DEPTH / LANES; k++) plan_neighbor(w, keys[LANES * k + 2 + w]);
    for (int lane = 0; lane < 2; lane++) begin
      plan_track_gap(lane, 4);
      for (int k = 0; k < HISTORY_DEPTH / LANES; k++) plan_track(lane, keys[LANES * k + lane]);
    end
    wait_plans();
    wait_core(30);
    foreach (keys[k]) expect_outcome($sformatf("key %0d of sixteen", k), k % LANES, keys[k], OUTCOME_PUSH);
    note($sformatf("sixteen keys decided at edges %s", decide_edges(keys)));

    // Send every key again on the track-finder lanes, then the oldest
    foreach (keys[k]) plan_track(k % 2, keys[k]);
    wait_plans();
    wait_core(8);
    foreach (keys[k]) expect_outcome($sformatf("key %0d of sixteen sent again", k), k % 2, keys[k], OUTCOME_DUPLICATE);
    plan_track(1, oldest);
    wait_plans();
    wait_core(8);
    expect_outcome("seventeenth-oldest key sent again", 1, oldest, OUTCOME_PUSH);
    wait_drained("sixteen keys");
    check_counters("sixteen keys");

    note("congested lane 0 and a copy on the west lane");
    plan_track(1, plain_cand(MAP_ALL, 4'hF));
    wait_drained("priming");
    full_seen = 0;
    for (int offset = 0; offset < 4; offset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        cand = plain_cand(MAP_S3_C5, 4'hF);
        for (int k = 0; k < 30; k++) begin
          fill = plain_cand(k % 2 ? MAP_S0_C0 : MAP_S0_C3, 4'h1);
          other = plain_cand(k % 2 ? MAP_S0_C3 : MAP_S0_C0, 4'h1);
          plan_track(0, k == 20 + parity ? cand : fill);
          plan_track(1, other);
        end
        wait_core(20 + parity + offset);
        plan_neighbor(0, cand);
        wait_drained("congestion");
        if (outcome_of(0, cand) == OUTCOME_LANE_FULL) full_seen++;
      end
    end
    if (full_seen == 0) fail("model check: congestion", "the key dropped at a full lane 0 at least once", "never");

    // Same key on both track-finder lanes at one edge while only lane 0 is full
    full_seen = 0;
    for (int parity = 0; parity < 4; parity++) begin
      cand = plain_cand(MAP_S3_C5, 4'hF);
      for (int k = 0; k < 30; k++) begin
        plan_track(0, k == 20 + parity ? cand : plain_cand(MAP_S0_C0, 4'h1));
        if (k == 20 + parity) plan_track(1, cand);
        else if (k % 2 == 0) plan_track(1, plain_cand(MAP_S0_C3, 4'h1));
        else plan_track_gap(1, 1);
      end
      wait_drained("same edge with a full lane 0");
      if (outcome_of(0, cand) == OUTCOME_LANE_FULL && outcome_of(1, cand) == OUTCOME_PUSH) full_seen++;
    end
    if (full_seen == 0) fail("model check: same edge", "lane 0 full and lane 1 pushed at least once", "never");
    check_counters("congestion");

    note("one segment per orbit");
    cand = plain_cand(MAP_MIXED + 3, 4'hF);
    for (int orbit = 0; orbit < 4; orbit++) begin
      plan_track(orbit % 2, cand);
      wait_drained($sformatf("orbit %0d", orbit));
      expect_outcome($sformatf("segment in orbit %0d", orbit), orbit % 2, cand, OUTCOME_PUSH);
      wait_core(ORBIT_CYCLES - 130);
    end

    note("RUN toggled inside the key's lifetime");
    cand = plain_cand(MAP_MIXED + 1, 4'hF);
    plan_track(0, cand);
    wait_plans();
    first_edge = model.edge_now;
    set_run(1'b0);
    set_run(1'b1);
    plan_track(0, cand);
    wait_plans();
    wait_core(8);
    if (model.edge_now - first_edge > HISTORY_LIFETIME - 20)
      fail("model check: RUN toggle", "a repeat inside the key's lifetime", $sformatf("%0d edges", model.edge_now - first_edge));
    expect_outcome("key after RUN rose", 0, cand, OUTCOME_PUSH);
    wait_drained("RUN toggle");

    note("RUN toggled with a map rewrite");
    cand = plain_cand(MAP_MIXED + 2, 4'hF);
    plan_track(1, cand);
    wait_drained("before rewrite");
    old_word = std_word(MAP_MIXED + 2);
    new_word = make_word(32'h4020_1008, 33, 50, 4, 12, 0, 10'h0F0);
    set_run(1'b0);
    map_write(MAP_MIXED + 2, new_word);
    set_run(1'b1);
    plan_track(1, cand);
    wait_drained("after rewrite");
    expect_outcome("key after rewrite", 1, cand, OUTCOME_PUSH);

    note("candidates while RUN is 0");
    set_run(1'b0);
    for (int k = 0; k < 6; k++) begin
      send_at(k % 4, plain_cand(MAP_MIXED + k % 4, 4'hF), k);
      send_at(k % 4, plain_cand(MAP_OWNER_NONE, 4'hF), k + 8);
    end
    wait_core(60);
    set_run(1'b1);
    map_write_running(MAP_MIXED + 2, old_word);
    wait_drained("RUN 0");
    check_counters("filter");
  endtask

  // Write the map while running
  task automatic map_write_running(int index, logic [63:0] word);
    reg_write(REG_MAP_INDEX, 32'(index));
    reg_write(REG_MAP_WDATA_LO, word[31:0]);
    reg_write(REG_MAP_WDATA_HI, word[63:32]);
    reg_write(REG_MAP_CMD, 32'h1);
  endtask

  // Exercise registers and map
  task automatic run_map();
    logic [63:0] words [4];
    logic [31:0] data;
    int addresses [$] = '{8'h0A, 8'h0B, 8'h0F, 8'h28, 8'h2F, 8'h40, 8'h80, 8'hFF};

    note("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_GATE_OVERRIDE, 32'h0, "GATE_OVERRIDE");
    check_status(4'h0, 1'b1, "reset");
    reg_expect(REG_MAP_INDEX, 32'h0, "MAP_INDEX");
    reg_expect(REG_MAP_WDATA_LO, 32'h0, "MAP_WDATA_LO");
    reg_expect(REG_MAP_WDATA_HI, 32'h0, "MAP_WDATA_HI");
    reg_expect(REG_MAP_CMD, 32'h0, "MAP_CMD");
    reg_expect(REG_MAP_RDATA_LO, 32'h0, "MAP_RDATA_LO");
    reg_expect(REG_MAP_RDATA_HI, 32'h0, "MAP_RDATA_HI");
    check_counters("reset");

    note("register widths");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_GATE_OVERRIDE, 32'hFFFF_FFFF);
    reg_expect(REG_GATE_OVERRIDE, 32'h0000_FFFF, "GATE_OVERRIDE");
    reg_write(REG_GATE_OVERRIDE, 32'h0);
    reg_write(REG_MAP_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_MAP_INDEX, 32'h0000_31FF, "MAP_INDEX");
    reg_write(REG_MAP_WDATA_LO, 32'hA5A5_5A5A);
    reg_expect(REG_MAP_WDATA_LO, 32'hA5A5_5A5A, "MAP_WDATA_LO");
    reg_write(REG_MAP_WDATA_HI, 32'h5A5A_A5A5);
    reg_expect(REG_MAP_WDATA_HI, 32'h5A5A_A5A5, "MAP_WDATA_HI");
    reg_write(REG_MAP_RDATA_LO, 32'h1234_5678);
    reg_expect(REG_MAP_RDATA_LO, 32'h0, "MAP_RDATA_LO after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    foreach (addresses[i]) begin
      reg_write(8'(addresses[i]), 32'hFFFF_FFFF);
      reg_expect(8'(addresses[i]), 32'h0, $sformatf("unlisted 0x%02h", addresses[i]));
    end
    reg_expect(REG_GATE_OVERRIDE, 32'h0, "GATE_OVERRIDE after unlisted writes");

    note("map write and read-back of every copy");
    words[0] = make_word(32'hDEAD_BEEF, 63, 0, 15, 0, 3, 10'h3FF);
    words[1] = 64'h0123_4567_89AB_CDEF;
    words[2] = 64'hFEDC_BA98_7654_3210;
    words[3] = std_word(MAP_MIXED);
    map_write(0, words[0]);
    map_write(511, words[1]);
    map_write(256, words[2]);
    map_write(MAP_MIXED, words[3]);
    for (int copy = 0; copy < 4; copy++) begin
      map_check(0, copy, words[0]);
      map_check(511, copy, words[1]);
      map_check(256, copy, words[2]);
      map_check(MAP_MIXED, copy, words[3]);
    end

    note("write and read in one command");
    reg_write(REG_MAP_INDEX, 32'd5);
    reg_write(REG_MAP_WDATA_LO, 32'h0000_0011);
    reg_write(REG_MAP_WDATA_HI, 32'h0000_0022);
    reg_write(REG_MAP_CMD, 32'h3);
    model.write_map(5, 64'h0000_0022_0000_0011);
    reg_expect(REG_MAP_RDATA_LO, words[3][31:0], "MAP_RDATA_LO after write and read");
    map_check(5, 2, 64'h0000_0022_0000_0011);

    note("map commands while RUN is 1");
    set_run(1'b1);
    map_write_running(0, 64'h1111_2222_3333_4444);
    reg_write(REG_MAP_INDEX, 32'd511);
    reg_write(REG_MAP_CMD, 32'h2);
    reg_expect(REG_MAP_RDATA_LO, 32'h0000_0011, "MAP_RDATA_LO, read while RUN");
    reg_expect(REG_MAP_RDATA_HI, 32'h0000_0022, "MAP_RDATA_HI, read while RUN");
    check_status(4'h0, 1'b1, "RUN");
    set_run(1'b0);
    map_check(0, 3, words[0]);

    note("lookups after the map writes");
    for (int i = 0; i < 6; i++) map_write(MAP_MIXED + 1 + i, std_word(MAP_MIXED + 1 + i));
    map_write(MAP_OWNER_EAST, std_word(MAP_OWNER_EAST));
    map_write(MAP_NO_STATION, std_word(MAP_NO_STATION));
    set_run(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      send_at(lane, random_cand(MAP_MIXED + lane), 1);
      send_at(lane, random_cand(MAP_MIXED + 4), 4);
      send_at(lane, plain_cand(MAP_OWNER_EAST, 4'hF), 7);
      send_at(lane, plain_cand(MAP_NO_STATION, 4'hF), 10);
      wait_core(20);
    end
    cand_dup();
    wait_drained("lookups");
    check_counters("lookups");

    note("counters clear on write");
    clear_each_counter();
    check_counters("cleared");
    check_status(4'h0, 1'b0, "end");
  endtask

  // Send a duplicate key
  task automatic cand_dup();
    logic [39:0] cand;
    cand = plain_cand(MAP_MIXED + 5, 4'hF);
    plan_track(0, cand);
    plan_track(0, cand);
    plan_track(1, cand);
    wait_plans();
  endtask

  // Override the clock gates
  task automatic run_override();
    int list [$];
    void'(indices_from(MAP_MIXED, 10, list));
    list.push_back(MAP_OWNER_NONE);
    load_map(list);
    set_run(1'b1);
    use_indices('{MAP_MIXED, MAP_MIXED + 2, MAP_MIXED + 3, MAP_MIXED + 5, MAP_MIXED + 7, MAP_MIXED + 9, MAP_OWNER_NONE});

    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] value;
      value = pass == 0 ? 32'h0000_FFFF : 32'h0;
      note($sformatf("GATE_OVERRIDE 0x%04h", value));
      reg_write(REG_GATE_OVERRIDE, value);
      reg_expect(REG_GATE_OVERRIDE, value, "GATE_OVERRIDE");
      traffic(1'b1, 30, 30);
      wait_core(700);
      traffic(1'b0);
      wait_drained($sformatf("override pass %0d", pass));
      wait_core(HISTORY_LIFETIME + 20);
      check_status(4'h0, 1'b1, "idle");
      check_counters($sformatf("override pass %0d", pass));
    end
  endtask

  // Start the selected run
  // Each run has its own process, which keeps the generated C++ functions
  // small enough to compile in seconds.
  bit run_started;
  bit run_done;

  initial begin wait (run_started); if (test_name == "workload") begin run_workload(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "latency") begin run_latency(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "idle") begin run_idle(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "reset_core") begin run_reset_core(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "reset_rd") begin run_reset_rd(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "reset_neighbor") begin run_reset_neighbor(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "reset_cfg") begin run_reset_cfg(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "full") begin run_full(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "flow") begin run_flow(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "filter") begin run_filter(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "map") begin run_map(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "override") begin run_override(); run_done = 1'b1; end end

  initial begin : main
    run_started = 1'b0;
    run_done = 1'b0;
    errors = 0;
    checks_armed = 1'b0;
    random_state = 32'h1F2E_3D4C;
    next_id = 0;
    next_bc = 0;
    traffic_on = 1'b0;
    traffic_tf_pct = 0;
    traffic_nbr_pct = 0;
    traffic_nbr_on = '{1'b1, 1'b1};
    workload_mode = 1'b0;
    workload_cap = 48;
    window_on = 1'b0;
    measure_latency = 1'b0;
    order_on = 1'b0;
    core_low_rd_edges = 0;
    core_low_cfg_edges = 0;
    rd_edges = 0;
    history_settling = 1'b0;
    rd_fall_ps = -1;
    cfg_fall_ps = -1;
    rd_edge_ps = -1;
    cfg_edge_ps = -1;
    core_pins_core = '0;
    rd_pins_core = '0;
    nbr_pins_nbr = '{4'h0, 4'h0};
    core_pins_nbr = '{4'h0, 4'h0};
    neighbor_fill = '{0, 0};
    for (int s = 0; s < STATIONS; s++) begin
      prev_valid[s] = 1'b0;
      prev_transfer[s] = 1'b0;
      hold[s] = 1'b0;
      held_req[s] = '0;
      first_seen_ps[s] = 0;
      stall_count[s] = 0;
      stall_reported[s] = 1'b0;
      window_cycles[s] = 0;
      window_transfers[s] = 0;
      transfers[s] = 0;
      last_seen_ps[s] = 0;
      for (int c = 0; c < CHAMBERS; c++) begin
        xoff_on[s][c] = 1'b0;
        xoff_after[s][c] = 0;
        chamber_transfers[s][c] = 0;
      end
    end
    tf_id = '{0, 0};
    nbr_id = '{0, 0};
    tf_optional = '{1'b0, 1'b0};
    nbr_optional = '{1'b0, 1'b0};
    model = new();

    // Hold every reset
    core_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    nbrw_rst_n = 1'b0;
    nbre_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tf_valid = '{1'b0, 1'b0};
    tf_cand = '{40'h0, 40'h0};
    nbr_valid = '{1'b0, 1'b0};
    nbr_cand = '{40'h0, 40'h0};
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    for (int s = 0; s < STATIONS; s++) begin
      st_ready[s] = 1'b1;
      st_xoff[s] = 8'h00;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    watchdog_ps = 64'd1_000_000_000;
    wait (clocks_set);
    if (test_name != "filter") watchdog_ps = 64'd400_000_000;
    note($sformatf("core_clk %0d ps, rd_clk %0d ps, neighbor clocks %0d ps, cfg_clk %0d ps",
                   2 * core_half, 2 * rd_half, 2 * nbr_half[0], 2 * cfg_half));
    start_up();

    if (!(test_name inside {"workload", "latency", "idle", "reset_core", "reset_rd", "reset_neighbor",
                            "reset_cfg", "full", "flow", "filter", "map", "override"})) begin
      fail("+test", "a known run", test_name);
      run_done = 1'b1;
    end
    run_started = 1'b1;
    wait (run_done);

    finished = 1'b1;
    note($sformatf("%0d candidates driven, transfers per station %0d %0d %0d %0d", next_id,
                   transfers[0], transfers[1], transfers[2], transfers[3]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("run %s failed", test_name);
    end
    $finish;
  end

endmodule
