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

  localparam int NEIGHBOR_ENTRIES = 8;
  longint nbr_entry_pulses [2][NEIGHBOR_ENTRIES] = '{default: '{default: 0}};
  int     nbr_entry_probes [2][NEIGHBOR_ENTRIES] = '{default: '{default: 0}};
  int     nbr_entry_strays = 0;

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

  // Read the number that follows a tag in a path, -1 if there is none
  function automatic int number_after(string text, string tag);
    int value;
    int digits;
    for (int i = 0; i + tag.len() <= text.len(); i++) begin
      if (text.substr(i, i + tag.len() - 1) == tag) begin
        value = 0;
        digits = 0;
        for (int k = i + tag.len(); k < text.len() && text[k] >= "0" && text[k] <= "9"; k++) begin
          value = 10 * value + int'(text[k] - "0");
          digits++;
        end
        if (digits > 0) return value;
      end
    end
    return -1;
  endfunction

  // Find the neighbor FIFO entry of a gate cell probe, side -1 for any other probe
  function automatic void register_entry(string path, bit on_cell, output int side, output int entry);
    side = -1;
    entry = -1;
    if (!on_cell || !contains(path, "g_entry[")) return;
    if (contains(path, "u_link_west.")) side = 0;
    else if (contains(path, "u_link_east.")) side = 1;
    else return;
    entry = number_after(path, "g_entry[");
    if (entry < 0 || entry >= NEIGHBOR_ENTRIES) begin
      nbr_entry_strays++;
      side = -1;
      return;
    end
    nbr_entry_probes[side][entry]++;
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
  int          traffic_nbr_index [$];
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
  bit          bc_log_on;
  bit          bc_seen [int];
  longint      port_transfers [STATIONS][CHAMBERS];

  // Time the chamber mask and lane disable writes
  longint      mask_write_edge;
  longint      lane_write_edge;
  longint      ack_rise_ps;

  // Watch the neighbor FIFO entry gates
  bit          nbr_entries_watched;
  bit          nbr_entries_on;
  longint      nbr_entry_seen [2][NEIGHBOR_ENTRIES];
  int          nbr_entry_next [2];
  int          nbr_entry_failures [2];
  longint      nbr_written [2];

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

  // Pick one of two texts
  // A ternary of string literals of unequal length pads the shorter one in Verilator.
  function automatic string either(bit condition, string yes, string no);
    return condition ? yes : no;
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
    bit mask_access;
    @(negedge cfg_clk);
    counts = pulses;
    map_access = write && addr == REG_MAP_CMD && data[1:0] != 2'b00 && !model.run;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cycles = 0;
    mask_access = 1'b0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles == 1) mask_access = take_mask_write(write, addr, data);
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
    if (mask_access) check_mask_ack(mask_write_edge, {write_name(addr), " write"});
  endtask

  // Name a register whose write edge the bench times
  function automatic string write_name(logic [7:0] addr);
    if (addr == REG_LANE_DISABLE) return "LANE_DISABLE";
    return $sformatf("CHAMBER_MASK[%0d]", addr - REG_CHAMBER_MASK);
  endfunction

  function automatic void schedule_write(logic [7:0] addr, logic [31:0] data, longint write_edge);
    if (addr == REG_LANE_DISABLE) begin
      lane_write_edge = write_edge;
      model.write_lane_disable(data[3:0], write_edge);
    end else begin
      model.write_chamber_mask(int'(addr - REG_CHAMBER_MASK), data[7:0], write_edge);
    end
  endfunction

  // Schedule a chamber mask or lane disable write in the model
  // Called at the cfg_clk edge that takes the access. No core edge coincides with it, so the
  // write edge is the fourth core edge after now.
  function automatic bit take_mask_write(bit write, logic [7:0] addr, logic [31:0] data);
    if (!write) return 1'b0;
    if (addr != REG_LANE_DISABLE && (addr < REG_CHAMBER_MASK || addr >= REG_CHAMBER_MASK + STATIONS)) return 1'b0;
    mask_write_edge = core_edges_by(now_ps()) + 4;
    ack_rise_ps = -1;
    schedule_write(addr, data, mask_write_edge);
    return 1'b1;
  endfunction

  // Find the k-th cfg_clk edge after t
  function automatic longint cfg_edge_after(longint t, int k);
    longint first;
    if (t < cfg_start) first = cfg_start;
    else first = cfg_start + ((t - cfg_start) / (2 * cfg_half) + 1) * 2 * cfg_half;
    return first + longint'(k - 1) * 2 * cfg_half;
  endfunction

  function automatic longint cfg_edges_between(longint from_ps, longint to_ps);
    longint count;
    count = 0;
    for (longint t = cfg_edge_after(from_ps, 1); t <= to_ps; t += 2 * cfg_half) count++;
    return count;
  endfunction

  // Check that cfg_ack rose at the third cfg_clk edge after the write edge
  function automatic void check_mask_ack(longint write_edge, string where);
    longint expected_ps;
    longint write_ps;
    write_ps = core_edge_ps(write_edge);
    expected_ps = cfg_edge_after(write_ps, 3);
    if (ack_rise_ps != expected_ps)
      fail($sformatf("cfg_ack (%s)", where),
           $sformatf("a rise at %0d ps, the third cfg_clk edge after write edge %0d", expected_ps, write_edge),
           ack_rise_ps < 0 ? "no rise" : $sformatf("a rise at %0d ps, cfg_clk edge %0d after it", ack_rise_ps,
                                                   cfg_edges_between(write_ps, ack_rise_ps)));
  endfunction

  // Serve long tasks from one process
  // The register port, counter checks and drain waits run here, so that they
  // are not inlined at every call and the C++ build stays short.
  typedef enum int {SERVICE_ACCESS, SERVICE_COUNTERS, SERVICE_DRAIN} service_e;

  bit          service_go;
  bit          service_done;
  service_e    service_kind;
  string       service_text;
  int          service_limit;
  int          service_first;
  int          service_last;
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
        SERVICE_COUNTERS: serve_counters(service_text, service_first, service_last);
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

  // Check the counters of causes first to last, every cause by default
  task automatic check_counters(string where, int first = 0, int last = CAUSES - 1);
    service_text = where;
    service_first = first;
    service_last = last;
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
  task automatic serve_counters(string where, int first, int last);
    logic [31:0] data;
    string range;
    string names [CAUSES] = '{"DROP_LANE_FULL", "DROP_OWNER", "DROP_DUPLICATE", "DROP_NO_STATION",
                              "DROP_STATION_RESET", "DROP_STAGE_FULL"};
    int sum_seen;
    int sum_low;
    int sum_high;
    string seen_text;
    seen_text = "";
    for (int cause = first; cause <= last; cause++) begin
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
    note($sformatf("%s checked (%s):%s", first == 0 && last == CAUSES - 1 ? "counters" :
                   first == last ? $sformatf("%s counters", names[first]) :
                   $sformatf("%s to %s counters", names[first], names[last]),
                   where, seen_text == "" ? " all zero" : seen_text));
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
    // Slow the neighbor clocks to 80.0 MHz in the lane edge run, so that their phase to core_clk and
    // cfg_clk drifts by a core cycle in about 4 us. At 80.16 MHz it takes about 100 us.
    if (test_name == "lane_edge") nbr_half = '{6250, 6250};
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
    end else if (lane >= 2 && traffic_nbr_index.size() > 0) begin
      index = traffic_nbr_index[random_range(0, traffic_nbr_index.size() - 1)];
      item.cand = random_cand(index);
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
    if (nbr_taken[w]) nbr_written[w]++;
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
    if (bc_log_on) bc_seen[s * 4096 + int'(req[11:0])] = 1'b1;
    for (int k = 0; k < CHAMBERS; k++) port_transfers[s][k] += req[32 + k];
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

  always @(posedge cfg_ack) ack_rise_ps = now_ps();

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
    nbr_entries_watched = 1'b0;
    if (cells == REGIONS) begin
      nbr_entries_watched = 1'b1;
      for (int w = 0; w < 2; w++)
        for (int e = 0; e < NEIGHBOR_ENTRIES; e++)
          if (nbr_entry_probes[w][e] != 1) begin
            fail($sformatf("%s FIFO entry %0d gate probe", w == 0 ? "nbrw" : "nbre", e), "one gate cell", $sformatf("%0d", nbr_entry_probes[w][e]));
            nbr_entries_watched = 1'b0;
          end
      if (nbr_entry_strays > 0) fail("neighbor FIFO entry gate probes", "every entry in range", $sformatf("%0d outside", nbr_entry_strays));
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
    if (gates_armed && nbr_entries_watched && nbr_entries_on) check_neighbor_entries(w);
  endfunction

  // Check the neighbor FIFO entry gates at each neighbor edge
  // An edge that writes a candidate opens exactly the next entry's gate, and any other edge none.
  // Only the first few failures of a side are reported one by one, and the rest in one line when
  // the checks stop, so that the other checks still show within the bench's print limit.
  function automatic void check_neighbor_entries(int w);
    int opened;
    longint count;
    string side;
    string expected;
    side = w == 0 ? "nbrw" : "nbre";
    opened = -1;
    count = 0;
    for (int e = 0; e < NEIGHBOR_ENTRIES; e++) begin
      if (nbr_entry_pulses[w][e] != nbr_entry_seen[w][e]) opened = e;
      count += nbr_entry_pulses[w][e] - nbr_entry_seen[w][e];
      nbr_entry_seen[w][e] = nbr_entry_pulses[w][e];
    end
    expected = "";
    if (nbr_need[w] && (count != 1 || (nbr_entry_next[w] >= 0 && opened != nbr_entry_next[w])))
      expected = $sformatf("one pulse%s for the write at the neighbor edge of %0d ps",
                           nbr_entry_next[w] >= 0 ? $sformatf(", at entry %0d,", nbr_entry_next[w]) : "", nbr_edge_at[w]);
    if (!nbr_need[w] && count != 0)
      expected = $sformatf("no pulse at the neighbor edge of %0d ps, which writes nothing", nbr_edge_at[w]);
    if (nbr_need[w] && count == 1) nbr_entry_next[w] = (opened + 1) % NEIGHBOR_ENTRIES;
    if (expected == "") return;
    nbr_entry_failures[w]++;
    if (nbr_entry_failures[w] <= 4)
      fail($sformatf("%s FIFO entry gates", side), expected, $sformatf("%0d pulses, the last at entry %0d", count, opened));
  endfunction

  // Start or stop the entry gate checks from the present counts
  function automatic void watch_neighbor_entries(bit on);
    nbr_entries_on = on;
    nbr_entry_seen = nbr_entry_pulses;
    nbr_entry_next = '{-1, -1};
    for (int w = 0; w < 2 && !on; w++)
      if (nbr_entry_failures[w] > 4)
        fail($sformatf("%s FIFO entry gates", w == 0 ? "nbrw" : "nbre"), "no failure beyond those shown",
             $sformatf("%0d more", nbr_entry_failures[w] - 4));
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
  // With check_each set, the four counters of a cause are read back after each write to one of
  // them, so that a write that leaves its own counter, or clears another of that cause, fails at
  // that write. After a cause's last write, the counters of the causes still to be cleared are read
  // back too. A write that clears a counter of a cause already cleared is not seen here. Used where
  // every counter holds an exact count of its own above zero.
  task automatic clear_each_counter(bit check_each = 1'b0);
    for (int cause = 0; cause < CAUSES; cause++) begin
      for (int i = 0; i < 4; i++) begin
        reg_write(8'(REG_DROP_LANE_FULL + 4 * cause + i), 32'h0);
        model.clear_counter(cause_e'(cause), i);
        if (check_each) check_counters($sformatf("after the write to counter %0d", i), cause, cause);
      end
      if (check_each && cause < CAUSES - 1) check_counters("after the cause's last write", cause + 1, CAUSES - 1);
    end
  endtask

  // Write a chamber mask
  task automatic mask_write(int s, logic [31:0] value);
    reg_write(8'(REG_CHAMBER_MASK + s), value);
  endtask

  // Find the latest candidate of a lane
  function automatic candidate_c find_candidate(int lane, logic [39:0] cand);
    candidate_c found;
    int best;
    found = null;
    best = -1;
    foreach (model.by_id[id]) begin
      if (model.by_id[id].lane == lane && model.by_id[id].cand == cand && id > best) begin
        best = id;
        found = model.by_id[id];
      end
    end
    return found;
  endfunction

  // Count every transfer at a station port, expected or not
  function automatic longint station_transfers(int s);
    longint total;
    total = 0;
    for (int c = 0; c < CHAMBERS; c++) total += port_transfers[s][c];
    return total;
  endfunction

  // Report copies still on their way to one station and chamber
  function automatic bit chamber_busy(int s, int c);
    if (model.outstanding(s, c) > 0 || model.staging[s][c].size() > 0) return 1'b1;
    foreach (model.granted[i]) if (model.granted[i].station == s && model.granted[i].chamber == c) return 1'b1;
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < model.lane_fifo[l].size(); i++)
        if (model.lane_fifo[l][i].cand.req.mask[s][c] && model.lane_fifo[l][i].pending[s]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_chamber_idle(int s, int c, string where);
    int cycles;
    cycles = 0;
    while (chamber_busy(s, c) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (chamber_busy(s, c)) fail($sformatf("st%0d chamber %0d (%s)", s, c, where), "earlier copies sent", "some still waiting");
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
    logic [7:0] kept_masks [3] = '{8'h0F, 8'h01, 8'h7E};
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

    // Measure requests to every chamber with some disabled, the same ones at every station
    foreach (kept_masks[m]) begin
      for (int s = 0; s < STATIONS; s++) mask_write(s, {24'h0, ~kept_masks[m]});
      for (int lane = 0; lane < 2; lane++) begin
        send_at(lane, plain_cand(MAP_ALL, 4'hF), 0);
        wait_drained($sformatf("latency lane %0d, chambers 0x%02h kept", lane, kept_masks[m]), 400);
      end
    end
    for (int s = 0; s < STATIONS; s++) mask_write(s, 32'h0);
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
    idle_all_masked();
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
    reset_masks();
    read_id_across_resets();
  endtask

  // Check every acknowledge of the ID reads
  // A zero-width acknowledge, raised and cleared by the entering reset in one time step, counts too.
  bit    id_reads_on;
  string id_read_where;

  always @(posedge cfg_ack) begin
    if (id_reads_on && cfg_rdata !== ID_VALUE)
      fail($sformatf("cfg_rdata (%s)", id_read_where), $sformatf("0x%08h at every acknowledge", ID_VALUE),
           $sformatf("0x%08h", cfg_rdata));
  end

  // Read ID with core_rst_n falling between the access edge W and the acknowledge
  // The read is held until an acknowledge, so a read that the reset loses is taken again after
  // the release and must then return ID.
  task automatic read_id_across_resets();
    localparam int PHASES = 9;
    longint take_ps;
    longint access_ps;
    longint ack_ps;
    longint fall;
    longint rise;
    longint seen_ps;
    int access_edge;
    int edges;

    note("ID read across core resets");
    id_reads_on = 1'b1;
    for (int i = 0; i < PHASES; i++) begin
      // Raise the read on an idle port
      repeat (2) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_we = 1'b0;
      cfg_addr = REG_ID;
      cfg_wdata = 32'h0;
      cfg_req = 1'b1;
      @(posedge cfg_clk);
      take_ps = now_ps();

      // Step the fall from just after W to just before the acknowledging edge
      access_edge = int'(core_edges_by(take_ps)) + 4;
      access_ps = core_edge_ps(access_edge);
      ack_ps = cfg_edge_after(access_ps, 3);
      fall = clear_time(access_ps + 1_000 + (ack_ps - access_ps - 2_000) * i / (PHASES - 1));
      rise = clear_time(fall + 210_000);
      id_read_where = $sformatf("ID read, core_rst_n falling %0d ps after core edge W %0d and %0d ps before the acknowledging edge",
                                fall - access_ps, access_edge, ack_ps - fall);

      // Pulse the reset while the handshake runs
      fork
        begin
          wait_until_ps(fall);
          set_pin("core_rst_n", 1'b0);
          wait_until_ps(rise);
          set_pin("core_rst_n", 1'b1);
        end
        begin
          edges = 0;
          do begin
            @(posedge cfg_clk);
            edges++;
          end while (cfg_ack !== 1'b1 && edges < 64);
          if (cfg_ack !== 1'b1) fail({"cfg_ack (", id_read_where, ")"}, "1 for the held read", "0");
          seen_ps = now_ps();
          @(negedge cfg_clk);
          cfg_req = 1'b0;
          do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
        end
      join
      note($sformatf("%s: acknowledge seen at cfg_clk edge %0d after the take, %s", id_read_where, edges,
                     either(seen_ps < rise, "before the release", "after the release")));
    end
    id_reads_on = 1'b0;

    // Run again after the last reset
    wait_core(20);
    set_run(1'b1);
    send_mask_probes("after the ID reads across core resets");
  endtask

  // Raise a write on the register port
  task automatic raise_write(logic [7:0] addr, logic [31:0] data);
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  // Write a chamber mask across a core reset
  task automatic mask_across_reset(int s, logic [7:0] value, int mode);
    write_across_reset("core_rst_n", 8'(REG_CHAMBER_MASK + s), {24'h0, value}, mode);
  endtask

  // Write a register across a reset of the core or of the register port
  // Mode 0 raises cfg_req inside the reset and mode 1 just after it. Modes 2 and 3 let the reset
  // cut a taken write two core edges before and after its write edge, holding cfg_req, and mode 4
  // cuts it before the write edge and drops cfg_req inside the reset.
  task automatic write_across_reset(string pin, logic [7:0] addr, logic [31:0] data, int mode);
    longint fall;
    longint rise;
    longint take_ps;
    longint write_edge;
    int edges;
    string what;
    what = $sformatf("%s write across a %s reset, mode %0d", write_name(addr), pin, mode);

    if (mode >= 2) begin
      raise_write(addr, data);
      @(posedge cfg_clk);
      write_edge = core_edges_by(now_ps()) + 4;
      schedule_write(addr, data, write_edge);
      fall = clear_time(core_edge_ps(write_edge + (mode == 3 ? 2 : -2)) + 1_000);
    end else begin
      fall = clear_time(now_ps() + 1);
    end
    wait_until_ps(fall);
    set_pin(pin, 1'b0);
    if (mode == 0) begin
      wait_until_ps(clear_time(fall + 60_000));
      raise_write(addr, data);
    end
    if (mode == 4) begin
      wait_until_ps(clear_time(fall + 60_000));
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      cfg_we = 1'b0;
    end
    rise = clear_time(fall + 250_000);
    wait_until_ps(rise);
    set_pin(pin, 1'b1);
    if (mode == 1) raise_write(addr, data);

    if (mode == 4) begin
      repeat (24) begin
        @(posedge cfg_clk);
        if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack after a %s reset with cfg_req low", pin), "0", "1");
      end
      return;
    end

    // Expect the access to be taken at the third cfg_clk edge after the release
    take_ps = cfg_edge_after(rise, 3);
    write_edge = core_edges_by(take_ps) + 4;
    ack_rise_ps = -1;
    schedule_write(addr, data, write_edge);
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 64);
    if (cfg_ack !== 1'b1) fail($sformatf("cfg_ack (%s)", what), "1", "0");
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
    check_mask_ack(write_edge, what);
    note($sformatf("%s: taken at %0d ps, write edge %0d, cfg_ack at %0d ps", what, take_ps, write_edge, ack_rise_ps));
  endtask

  // Send chamber c to every station, then chamber s to station s alone
  task automatic send_mask_probes(string where);
    for (int k = 0; k < 8; k++) plan_track(k % 2, plain_cand(MAP_SINGLE + k, 4'hF));
    for (int s = 0; s < STATIONS; s++) plan_track(s % 2, plain_cand(MAP_SINGLE + s, 4'(1 << s)));
    wait_drained(where);
    check_counters(where);
  endtask

  // Write chamber masks across core resets
  task automatic reset_masks();
    logic [7:0] values [STATIONS] = '{8'h81, 8'h42, 8'h24, 8'h18};
    longint fall;
    longint rise;
    logic [7:0] expected;

    note("chamber masks cleared by a core reset");
    for (int s = 0; s < STATIONS; s++) mask_write(s, {24'h0, values[s]});
    send_mask_probes("masks before the core reset");
    fall = clear_time(now_ps() + 1);
    wait_until_ps(fall);
    set_pin("core_rst_n", 1'b0);
    rise = clear_time(fall + 250_000);
    wait_until_ps(rise);
    set_pin("core_rst_n", 1'b1);
    wait_core(20);
    for (int s = 0; s < STATIONS; s++) reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0, $sformatf("CHAMBER_MASK[%0d] after a core reset", s));
    set_run(1'b1);
    send_mask_probes("masks cleared by a core reset");

    for (int mode = 0; mode < 5; mode++) begin
      note($sformatf("chamber mask write across a core reset, mode %0d", mode));
      mask_across_reset(mode % STATIONS, values[mode % STATIONS], mode);
      for (int s = 0; s < STATIONS; s++) begin
        expected = (s == mode % STATIONS && mode != 4) ? values[s] : 8'h00;
        reg_expect(8'(REG_CHAMBER_MASK + s), {24'h0, expected}, $sformatf("CHAMBER_MASK[%0d] after mode %0d", s, mode));
      end
      set_run(1'b1);
      send_mask_probes($sformatf("mask write across a core reset, mode %0d", mode));
    end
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
    cut_write_before_access();
    test_mode_reset();
  endtask

  // Cut a taken write a few ns before its access edge W
  // The foreign reset reaches the core side two core edges after the fall, so the core side still
  // performs the access at W. The write may land or be lost, so traffic stays off until
  // LANE_DISABLE is back at 0.
  task automatic cut_write_before_access();
    longint fall;
    longint rise;
    longint access_ps;
    longint access_edge;
    logic [31:0] data;

    note("LANE_DISABLE write cut by cfg_rst_n just before its access edge");
    raise_write(REG_LANE_DISABLE, 32'h0000_000F);
    @(posedge cfg_clk);
    access_edge = core_edges_by(now_ps()) + 4;
    access_ps = core_edge_ps(access_edge);
    fall = clear_time(access_ps - 3_000);
    wait_until_ps(fall);
    set_pin("cfg_rst_n", 1'b0);

    // Drop the request inside the reset
    wait_until_ps(clear_time(fall + 60_000));
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    rise = clear_time(fall + 250_000);
    wait_until_ps(rise);
    set_pin("cfg_rst_n", 1'b1);
    repeat (24) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b0) fail("cfg_ack after the cut LANE_DISABLE write", "0", "1");
    end

    // Accept either outcome, then enable every lane again
    reg_read(REG_LANE_DISABLE, data);
    if (data !== 32'h0 && data !== 32'hF)
      fail("LANE_DISABLE after a write cut before its access edge", "0x00000000 or 0x0000000f", $sformatf("0x%08h", data));
    note($sformatf("cfg_rst_n fell %0d ps before core edge W %0d: the cut write %s", access_ps - fall, access_edge,
                   either(data == 32'hF, "took effect", "was lost")));
    model.settle_lane_disable(data[3:0]);
    lane_write(4'h0);
    reg_expect(REG_LANE_DISABLE, 32'h0, "LANE_DISABLE after the cut write");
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
    clear_each_counter(1'b1);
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
    filter_masks();
  endtask

  // Stream one request per core edge across a chamber mask write to station 0
  // Lane 0 sends chamber 0 of station 0 alone and lane 1 chamber 0 of stations 0 and 2, on
  // alternate edges, so that the first decision edge with the new mask shows at station 0's port.
  task automatic mask_edge_stream(logic [7:0] value, string where);
    logic [39:0] stream [$];
    candidate_c item;
    bit old_off;
    bit seen;
    longint write_edge;
    longint first_edge;
    longint last_edge;
    longint last_old;
    longint first_new;
    int lane_at_write;
    bit mixed;

    old_off = model.chamber_mask[0][0];
    if (old_off == value[0]) fail($sformatf("model check: %s", where), "a change of chamber 0", "none");
    bc_seen.delete();
    bc_log_on = 1'b1;
    for (int k = 0; k < 28; k++) begin
      stream.push_back(k % 2 ? plain_cand(MAP_SINGLE, 4'b0101) : plain_cand(MAP_S0_C0, 4'h1));
      plan_track(k % 2, stream[k]);
      plan_track_gap(1 - k % 2, 1);
    end
    mask_write(0, {24'h0, value});
    write_edge = mask_write_edge;
    wait_drained(where);
    bc_log_on = 1'b0;

    // Read the boundary off station 0's port
    first_edge = -1;
    last_edge = -1;
    last_old = -1;
    first_new = -1;
    lane_at_write = -1;
    mixed = 1'b0;
    foreach (stream[k]) begin
      item = find_candidate(k % 2, stream[k]);
      if (item == null || item.decide_edge < 0) continue;
      if (item.decide_edge == write_edge) lane_at_write = k % 2;
      if (first_edge < 0) first_edge = item.decide_edge;
      last_edge = item.decide_edge;
      seen = bc_seen.exists(int'(stream[k][39:28]));
      if (seen == !old_off) begin
        if (first_new >= 0) mixed = 1'b1;
        last_old = item.decide_edge;
      end else if (first_new < 0) begin
        first_new = item.decide_edge;
      end
    end
    if (first_edge >= write_edge || last_edge <= write_edge + 1)
      fail($sformatf("model check: %s", where), $sformatf("decisions around write edge %0d", write_edge),
           $sformatf("edges %0d to %0d", first_edge, last_edge));
    note($sformatf("%s: write edge %0d (lane %0d decides there), old mask seen up to decision edge %0d, new from %0d",
                   where, write_edge, lane_at_write, last_old, first_new));
    if (mixed || last_old != write_edge || first_new != write_edge + 1)
      fail($sformatf("st0_req chamber mask edge (%s)", where),
           $sformatf("old mask up to decision edge %0d, new from %0d", write_edge, write_edge + 1),
           $sformatf("old up to %0d, new from %0d%s", last_old, first_new, mixed ? ", interleaved" : ""));
  endtask

  // Apply chamber masks at the filter
  task automatic filter_masks();
    logic [39:0] key;
    logic [39:0] fresh;
    logic [39:0] cand;
    candidate_c item;
    longint push_edge;
    longint masked_edge;
    int full_seen;

    note("chamber mask write edge with RUN at 1");
    mask_edge_stream(8'h01, "station 0 chamber 0 disabled");
    mask_edge_stream(8'h00, "station 0 chamber 0 enabled");
    mask_edge_stream(8'hFF, "station 0 disabled");
    mask_edge_stream(8'hFE, "station 0 chamber 0 enabled alone");
    mask_write(0, 32'h0);
    check_counters("mask write edge");

    // Send a live key, then again with its only chamber disabled, with sixteen other disabled keys
    note("disabled chambers of a key live in the history");
    key = plain_cand(MAP_S3_C5, 4'hF);
    plan_track(0, key);
    wait_plans();
    wait_core(8);
    expect_outcome("key before the mask", 0, key, OUTCOME_PUSH);
    push_edge = find_candidate(0, key).decide_edge;
    mask_write(3, 32'h20);
    fresh = plain_cand(MAP_S3_C5, 4'hF);
    plan_track(1, key);
    plan_track(0, fresh);
    for (int k = 0; k < HISTORY_DEPTH; k++) plan_track(k % 2, plain_cand(MAP_S3_C5, 4'hF));
    wait_plans();
    wait_core(8);
    expect_outcome("live key with its chambers disabled", 1, key, OUTCOME_NO_STATION);
    expect_outcome("new key with its chambers disabled", 0, fresh, OUTCOME_NO_STATION);
    masked_edge = find_candidate(1, key).decide_edge;
    mask_write(3, 32'h0);
    plan_track(0, key);
    plan_track(1, fresh);
    wait_plans();
    wait_core(8);
    if (model.edge_now - push_edge > HISTORY_LIFETIME - 20)
      fail("model check: masked key", "a repeat inside the key's lifetime", $sformatf("%0d edges", model.edge_now - push_edge));
    expect_outcome("live key after eighteen disabled requests", 0, key, OUTCOME_DUPLICATE);
    expect_outcome("disabled key sent again", 1, fresh, OUTCOME_PUSH);

    // Repeat the key once its push has expired but its disabled copy would still live
    while (model.edge_now < push_edge + HISTORY_LIFETIME - 3) @(posedge core_clk);
    plan_track(1, key);
    wait_plans();
    wait_core(8);
    item = find_candidate(1, key);
    if (item.decide_edge < push_edge + HISTORY_LIFETIME || item.decide_edge >= masked_edge + HISTORY_LIFETIME)
      fail("model check: key after its lifetime", $sformatf("a decision at edges %0d to %0d", push_edge + HISTORY_LIFETIME,
           masked_edge + HISTORY_LIFETIME - 1), $sformatf("%0d", item.decide_edge));
    expect_outcome("key after its push expired", 1, key, OUTCOME_PUSH);
    wait_drained("masked keys");
    check_counters("masked keys");

    // Fill lane 0 as in the same-edge check, with the key's only chamber disabled
    note("disabled chambers at a full lane FIFO");
    mask_write(3, 32'h20);
    full_seen = 0;
    for (int parity = 0; parity < 4; parity++) begin
      cand = plain_cand(MAP_S3_C5, 4'hF);
      for (int k = 0; k < 30; k++) begin
        plan_track(0, k == 20 + parity ? cand : plain_cand(MAP_S0_C0, 4'h1));
        if (k % 2 == 0) plan_track(1, plain_cand(MAP_S0_C3, 4'h1));
        else plan_track_gap(1, 1);
      end
      wait_drained("disabled key at a full lane");
      expect_outcome("disabled key at a full lane", 0, cand, OUTCOME_NO_STATION);
      item = find_candidate(0, cand);
      if (item != null && item.fifo_before >= LANE_FIFO_DEPTH) full_seen++;
    end
    if (full_seen == 0) fail("model check: disabled key at a full lane", "lane 0 full at its decision at least once", "never");
    mask_write(3, 32'h0);

    // Congest lane 0 across the write, so that requests decided with the old mask still wait in its FIFO
    note("lane FIFO backlog across a mask write");
    for (int k = 0; k < 40; k++) begin
      plan_track(0, plain_cand(MAP_S0_C0, 4'h1));
      if (k % 2 == 0) plan_track(1, plain_cand(MAP_S0_C3, 4'h1));
      else plan_track_gap(1, 1);
    end
    mask_write(0, 32'h01);
    item = null;
    foreach (model.by_id[id])
      if (model.by_id[id].lane == 0 && model.by_id[id].outcome == OUTCOME_PUSH && model.by_id[id].decide_edge <= mask_write_edge)
        item = model.by_id[id];
    if (item == null || item.fifo_before < 2)
      fail("model check: lane FIFO backlog", "two earlier requests in lane 0's FIFO at the write edge", "fewer");
    wait_drained("lane FIFO backlog");
    mask_write(0, 32'h0);

    // Hold copies in the queues with xoff, disable their chambers, then release them
    note("queued copies across a mask write");
    set_xoff(0, 8'hFF);
    for (int k = 0; k < 4; k++) plan_track(k % 2, plain_cand(MAP_ALL, 4'h1));
    wait_plans();
    wait_core(40);
    mask_write(0, 32'hFF);
    set_xoff(0, 8'h00);
    wait_drained("queued copies");
    mask_write(0, 32'h0);
    check_counters("chamber masks at the filter");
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
    int addresses [$] = '{8'h0A, 8'h0B, 8'h0F, 8'h2D, 8'h2E, 8'h2F, 8'h40, 8'h80, 8'hFF};
    logic [7:0] masks [STATIONS] = '{8'h3C, 8'hC3, 8'h5A, 8'hA5};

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
    for (int s = 0; s < STATIONS; s++) reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0, $sformatf("CHAMBER_MASK[%0d]", s));
    reg_expect(REG_LANE_DISABLE, 32'h0, "LANE_DISABLE");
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

    note("chamber mask read-back");
    for (int s = 0; s < STATIONS; s++) begin
      mask_write(s, 32'hFFFF_FFFF);
      reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0000_00FF, $sformatf("CHAMBER_MASK[%0d] after writing all ones", s));
      mask_write(s, 32'h0);
    end
    for (int s = 0; s < STATIONS; s++) mask_write(s, {24'hA5A5A5, masks[s]});
    for (int s = 0; s < STATIONS; s++)
      reg_expect(8'(REG_CHAMBER_MASK + s), {24'h0, masks[s]}, $sformatf("CHAMBER_MASK[%0d] with every mask written", s));
    reg_expect(REG_ID, ID_VALUE, "ID after the mask writes");
    reg_expect(REG_GATE_OVERRIDE, 32'h0, "GATE_OVERRIDE after the mask writes");
    for (int s = 0; s < STATIONS; s++) mask_write(s, 32'h0);
    for (int s = 0; s < STATIONS; s++) reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0, $sformatf("CHAMBER_MASK[%0d] cleared", s));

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
    mask_write(3, 32'hF0);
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
    mask_write(3, 32'h0);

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

  // Change chamber masks under random traffic
  // The neighbor lanes send only words without a chamber of stations 1 and 2, because their
  // requests reach the filter at a phase-dependent edge.
  task automatic traffic_masks();
    longint chamber_count;
    longint station_count;
    set_run(1'b0);
    load_map('{MAP_S0_C0, MAP_S0_C3, MAP_S3_C5});
    set_run(1'b1);
    use_indices('{MAP_MIXED, MAP_MIXED + 2, MAP_MIXED + 4, MAP_MIXED + 5, MAP_MIXED + 7, MAP_MIXED + 9});
    traffic_nbr_index = '{MAP_S0_C0, MAP_S0_C3, MAP_S3_C5};
    traffic(1'b1, 30, 30);
    wait_core(200);

    note("station 1 chamber 0 disabled in mid-traffic");
    mask_write(1, 32'h01);
    wait_chamber_idle(1, 0, "after the mask write");
    chamber_count = port_transfers[1][0];
    station_count = station_transfers(1);
    wait_core(400);
    if (port_transfers[1][0] != chamber_count)
      fail("st1_req chamber 0 disabled", "no transfer", $sformatf("%0d", port_transfers[1][0] - chamber_count));
    if (station_transfers(1) == station_count) fail("st1_req other chambers", "transfers", "none");

    note("station 2 disabled in mid-traffic");
    mask_write(2, 32'hFF);
    for (int c = 0; c < CHAMBERS; c++) wait_chamber_idle(2, c, "after the mask write");
    station_count = station_transfers(2);
    wait_core(400);
    if (station_transfers(2) != station_count) fail("st2_req disabled", "no transfer", $sformatf("%0d", station_transfers(2) - station_count));

    note("masks cleared in mid-traffic");
    chamber_count = port_transfers[1][0];
    station_count = station_transfers(2);
    mask_write(1, 32'h0);
    mask_write(2, 32'h0);
    wait_core(400);
    if (port_transfers[1][0] == chamber_count) fail("st1_req chamber 0 enabled again", "transfers", "none");
    if (station_transfers(2) == station_count) fail("st2_req enabled again", "transfers", "none");
    traffic(1'b0);
    traffic_nbr_index.delete();
    wait_drained("masks in traffic");
    check_counters("masks in traffic");
  endtask

  // Disable every chamber of every station
  // Every request but the owner's is then a no-station drop, and nothing reaches a station or
  // the history, so no station gate may open.
  task automatic idle_all_masked();
    logic [39:0] sent [LANES][$];
    logic [39:0] owners [LANES];
    logic [39:0] cand;
    logic [39:0] single;
    longint counts [REGIONS];
    longint count_start [STATIONS];

    set_run(1'b0);
    load_map('{MAP_S0_C0});
    set_run(1'b1);
    note("every chamber of every station disabled");
    for (int s = 0; s < STATIONS; s++) mask_write(s, 32'hFF);
    wait_core(40);
    counts = pulses;
    for (int s = 0; s < STATIONS; s++) count_start[s] = station_transfers(s);

    // Send each lane its own number of requests, a repeated key, and a key on both track-finder lanes at one edge
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < lane + 2; k++) begin
        sent[lane].push_back(plain_cand(MAP_MIXED + (lane + k) % 10, 4'hF));
        send_at(lane, sent[lane][k], 2 * k + 1);
      end
      cand = plain_cand(MAP_MIXED + 9 - lane, 4'hF);
      sent[lane].push_back(cand);
      send_at(lane, cand, 12);
      send_at(lane, cand, 3);
      owners[lane] = plain_cand(MAP_OWNER_WEST, 4'hF);
      send_at(lane, owners[lane], 16);
      wait_core(30);
    end
    wait_plans();
    cand = plain_cand(MAP_MIXED + 6, 4'hF);
    single = plain_cand(MAP_S0_C0, 4'h1);
    plan_track(0, cand);
    plan_track(1, cand);
    plan_track(0, single);
    sent[0].push_back(cand);
    sent[0].push_back(single);
    sent[1].push_back(cand);
    wait_plans();
    wait_core(40);

    foreach (sent[lane])
      foreach (sent[lane][k]) expect_outcome($sformatf("lane %0d request with every chamber disabled", lane), lane, sent[lane][k], OUTCOME_NO_STATION);
    foreach (owners[lane]) expect_outcome($sformatf("lane %0d owner word with every chamber disabled", lane), lane, owners[lane], OUTCOME_OWNER);
    for (int lane = 0; lane < LANES; lane++)
      if (model.count_low[CAUSE_NO_STATION][lane] == 0)
        fail("model check: every chamber disabled", $sformatf("no-station drops on lane %0d", lane), "none");
    if (model.history_live()) fail("model check: history with every chamber disabled", "empty", "a live key");
    check_status(4'h0, 1'b1, "every chamber disabled");
    for (int s = 0; s < STATIONS; s++)
      if (station_transfers(s) != count_start[s] || st_valid[s] !== 1'b0)
        fail($sformatf("st%0d_valid with every chamber disabled", s), "no transfer", $sformatf("%0d transfers", station_transfers(s) - count_start[s]));
    if (gates_armed) begin
      for (int s = 0; s < STATIONS; s++) begin
        if (watched[REGION_STATION + s] && pulses[REGION_STATION + s] != counts[REGION_STATION + s])
          fail($sformatf("clock gate %s with every chamber disabled", region_name(REGION_STATION + s)), "closed",
               $sformatf("%0d pulses", pulses[REGION_STATION + s] - counts[REGION_STATION + s]));
        if (watched[REGION_READ + s] && pulses[REGION_READ + s] != counts[REGION_READ + s])
          fail($sformatf("clock gate %s with every chamber disabled", region_name(REGION_READ + s)), "closed",
               $sformatf("%0d pulses", pulses[REGION_READ + s] - counts[REGION_READ + s]));
      end
      note("station gates closed while every chamber was disabled");
    end else begin
      note("station gates with every chamber disabled not checked: no gate probes");
    end
    check_counters("every chamber disabled");

    // Enable station 0 first and resend its key within the lifetime that a push would have given it
    note("every chamber enabled again");
    mask_write(0, 32'h0);
    plan_track(1, single);
    wait_plans();
    wait_core(8);
    expect_outcome("key that was disabled on lane 0", 1, single, OUTCOME_PUSH);
    for (int s = 1; s < STATIONS; s++) mask_write(s, 32'h0);
    for (int s = 0; s < STATIONS; s++) reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0, $sformatf("CHAMBER_MASK[%0d] cleared", s));
    for (int s = 0; s < STATIONS; s++) count_start[s] = station_transfers(s);
    foreach (sent[lane]) send_at(lane, sent[lane][0], 2 * lane + 1);
    wait_drained("every chamber enabled again");
    foreach (sent[lane]) expect_outcome($sformatf("lane %0d request with the masks cleared", lane), lane, sent[lane][0], OUTCOME_PUSH);
    for (int s = 0; s < STATIONS; s++)
      if (station_transfers(s) == count_start[s]) fail($sformatf("st%0d_req with the masks cleared", s), "transfers", "none");
    check_counters("masks cleared");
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
    traffic_masks();
  endtask

  // Write LANE_DISABLE
  task automatic lane_write(logic [3:0] value);
    reg_write(REG_LANE_DISABLE, {28'h0, value});
  endtask

  // Send one candidate on any lane at its next clock cycle
  function automatic void send_lane(int lane, logic [39:0] cand);
    if (lane < 2) plan_track(lane, cand);
    else plan_neighbor(lane - 2, cand);
  endfunction

  // Load the words of the lane disable runs
  task automatic load_lane_map();
    int list [$];
    void'(indices_from(MAP_SINGLE, 8, list));
    void'(indices_from(MAP_MIXED, 10, list));
    list.push_back(MAP_OWNER_WEST);
    list.push_back(MAP_OWNER_EAST);
    list.push_back(MAP_OWNER_NONE);
    list.push_back(MAP_NO_STATION);
    list.push_back(MAP_S0_C0);
    list.push_back(MAP_S0_C3);
    list.push_back(MAP_ALL);
    load_map(list);
    use_indices('{MAP_MIXED, MAP_MIXED + 1, MAP_MIXED + 2, MAP_MIXED + 3, MAP_MIXED + 5, MAP_MIXED + 7,
                  MAP_OWNER_NONE, MAP_NO_STATION});
  endtask

  // Build one candidate of an edge stream
  // Kind 0 asks for the lane's own station, kind 1 is an owner drop and kind 2 a no-station drop,
  // so that each candidate shows either at a port or in a counter.
  function automatic logic [39:0] stream_cand(int lane, int kind, int k);
    if (kind == 0) return plain_cand(MAP_SINGLE + k % CHAMBERS, 4'(1 << lane));
    if (kind == 1) return plain_cand(MAP_OWNER_WEST + k % 3, 4'hF);
    return plain_cand(MAP_NO_STATION, 4'hF);
  endfunction

  // Plan a candidate in every cycle of a lane's clock
  function automatic void plan_stream(int lane, int length, int shift, ref logic [39:0] stream [$], ref int kinds [$]);
    stream.delete();
    kinds.delete();
    for (int k = 0; k < length; k++) begin
      kinds.push_back((k + shift) % 3);
      stream.push_back(stream_cand(lane, kinds[k], k));
      send_lane(lane, stream[k]);
    end
  endfunction

  // Read a lane's disable edge off its stream
  // A candidate whose first lane edge is the write edge or earlier must be judged with the old bit,
  // and one from the next edge on with the new bit. Requests show at the lane's own station, and
  // the drops in the counters, which the caller compares with the model.
  function automatic void judge_stream(int lane, logic [39:0] stream [$], int kinds [$], longint write_edge,
                                       bit old_off, bit new_off, string where, output logic [2:0] kinds_at [2]);
    candidate_c item;
    bit off;
    bit expected_off;
    longint first_edge;
    longint last_edge;
    longint last_old;
    longint first_new;
    int wrong;

    first_edge = -1;
    last_edge = -1;
    last_old = -1;
    first_new = -1;
    wrong = 0;
    kinds_at[0] = 3'b000;
    kinds_at[1] = 3'b000;
    foreach (stream[k]) begin
      item = find_candidate(lane, stream[k]);
      if (item == null) begin
        fail($sformatf("model check: %s", where), $sformatf("candidate %0d of the stream sampled", k), "never");
        continue;
      end
      if (first_edge < 0) first_edge = item.sample_edge;
      last_edge = item.sample_edge;
      if (item.sample_edge == write_edge) kinds_at[0][kinds[k]] = 1'b1;
      if (item.sample_edge == write_edge + 1) kinds_at[1][kinds[k]] = 1'b1;
      expected_off = item.sample_edge <= write_edge ? old_off : new_off;
      if ((item.outcome == OUTCOME_DISABLED) != expected_off)
        fail($sformatf("model check: %s", where), $sformatf("the candidate of lane edge %0d %s", item.sample_edge,
             either(expected_off, "disabled", "taken")), item.outcome.name());
      if (kinds[k] != 0) continue;

      off = !bc_seen.exists(lane * 4096 + int'(stream[k][39:28]));
      if (off == old_off) last_old = item.sample_edge;
      else if (first_new < 0) first_new = item.sample_edge;
      if (off != expected_off) begin
        if (wrong == 0)
          fail($sformatf("st%0d_req, lane %0d %s at write edge %0d (%s)", lane, lane, either(new_off, "disabled", "enabled"),
                         write_edge, where),
               $sformatf("%s for candidates whose lane edge 1 is %0d or earlier, %s from edge %0d",
                         either(old_off, "no request", "requests"), write_edge, either(new_off, "none", "requests"), write_edge + 1),
               $sformatf("%s for the candidate of lane edge %0d", either(off, "no request", "a request"), item.sample_edge));
        wrong++;
      end
    end
    if (first_edge >= write_edge || last_edge <= write_edge + 1)
      fail($sformatf("model check: %s", where), $sformatf("lane edges around write edge %0d", write_edge),
           $sformatf("edges %0d to %0d", first_edge, last_edge));
    note($sformatf("%s: write edge %0d, old bit seen up to lane edge %0d, new from %0d, kinds at W and W+1 %b %b",
                   where, write_edge, last_old, first_new, kinds_at[0], kinds_at[1]));
  endfunction

  // Find the first rising edge of a clock after t
  function automatic longint rise_after(longint t, longint start, longint half);
    if (t < start) return start;
    return start + ((t - start) / (2 * half) + 1) * 2 * half;
  endfunction

  // Predict the write edge of a register write started at t
  // The access is raised at the next cfg_clk fall and taken at the rise after it.
  function automatic longint predict_write_edge(longint t);
    return core_edges_by(rise_after(t, cfg_start + cfg_half, cfg_half) + cfg_half) + 4;
  endfunction

  // Predict the lane edge 1 of each candidate of a stream planned at t
  function automatic void predict_stream(int lane, longint t, int length, ref longint edges [$]);
    longint sample;
    longint period;
    edges.delete();
    if (lane < 2) begin
      sample = core_edges_by(rise_after(t, core_start + core_half, core_half)) + 1;
      for (int k = 0; k < length; k++) edges.push_back(sample + k);
    end else begin
      period = 2 * nbr_half[lane - 2];
      sample = rise_after(t, nbr_start[lane - 2] + nbr_half[lane - 2], nbr_half[lane - 2]) + nbr_half[lane - 2];
      for (int k = 0; k < length; k++) edges.push_back(core_edges_by(sample + k * period + period) + 4);
    end
  endfunction

  // Stream one lane across a LANE_DISABLE write in mid-traffic
  // The stream and the write are timed so that consecutive candidates take lane edges W and W + 1,
  // the first of them of the given kind.
  task automatic lane_edge_stream(int lane, logic [3:0] value, int kind, string where, output logic [2:0] kinds_at [2]);
    localparam int LENGTH = 40;
    logic [39:0] stream [$];
    int kinds [$];
    longint edges [$];
    longint plan_ps;
    longint write_ps;
    longint write_edge;
    int at;
    int shift;
    bit old_off;

    old_off = model.lane_disable[lane];
    if (old_off == value[lane]) fail($sformatf("model check: %s", where), $sformatf("a change of lane %0d", lane), "none");
    traffic(1'b1, 25, 25);
    wait_plans();

    // Look ahead for a start with candidates at both edges
    at = -1;
    for (int j = 0; j < 200 && at < 0; j++) begin
      plan_ps = clear_time(now_ps() + 1_000 + longint'(j) * 2 * cfg_half);
      write_ps = clear_time(plan_ps + 4 * 2 * core_half);
      write_edge = predict_write_edge(write_ps);
      predict_stream(lane, plan_ps, LENGTH, edges);
      for (int k = 3; k < LENGTH - 4; k++)
        if (edges[k] == write_edge && edges[k + 1] == write_edge + 1) at = k;
    end
    if (at < 0) begin
      fail($sformatf("model check: %s", where), "a stream start with candidates at lane edges W and W + 1", "none within 10 us");
      at = 0;
    end
    shift = (kind - at % 3 + 3) % 3;

    bc_seen.delete();
    bc_log_on = 1'b1;
    wait_until_ps(plan_ps);
    plan_stream(lane, LENGTH, shift, stream, kinds);
    wait_until_ps(write_ps);
    lane_write(value);
    if (lane_write_edge != write_edge)
      fail($sformatf("model check: %s", where), $sformatf("write edge %0d as predicted", write_edge), $sformatf("%0d", lane_write_edge));
    wait_plans();
    traffic(1'b0);
    wait_drained(where);
    bc_log_on = 1'b0;
    judge_stream(lane, stream, kinds, lane_write_edge, old_off, value[lane], where, kinds_at);
    check_counters(where);
  endtask

  // Check LANE_DISABLE and ID at the register port
  task automatic lane_registers();
    note("LANE_DISABLE and ID");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_LANE_DISABLE, 32'h0, "LANE_DISABLE reset value");
    reg_write(REG_LANE_DISABLE, 32'hFFFF_FFFF);
    reg_expect(REG_LANE_DISABLE, 32'h0000_000F, "LANE_DISABLE after writing all ones");
    reg_write(REG_LANE_DISABLE, 32'hFFFF_FFF0);
    reg_expect(REG_LANE_DISABLE, 32'h0, "LANE_DISABLE after writing ones above bit 3");
    for (int l = 0; l < LANES; l++) begin
      reg_write(REG_LANE_DISABLE, 32'h5A5A_5A50 | 32'(1 << l));
      reg_expect(REG_LANE_DISABLE, 32'(1 << l), $sformatf("LANE_DISABLE with bit %0d written", l));
    end
    reg_write(REG_LANE_DISABLE, 32'h0000_000A);
    reg_expect(8'(REG_CHAMBER_MASK + 3), 32'h0, "CHAMBER_MASK[3] beside LANE_DISABLE");
    reg_expect(8'h2D, 32'h0, "unlisted 0x2d beside LANE_DISABLE");
    reg_expect(REG_ID, ID_VALUE, "ID with lanes disabled");
    reg_expect(REG_LANE_DISABLE, 32'h0000_000A, "LANE_DISABLE read back");
    lane_write(4'h0);
    reg_expect(REG_LANE_DISABLE, 32'h0, "LANE_DISABLE cleared");
  endtask

  // Send each lane a request and an owner drop, and check them against the register value
  task automatic send_lane_probes(logic [3:0] disabled, string where);
    logic [39:0] probes [LANES];
    logic [39:0] owners [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      probes[lane] = plain_cand(MAP_SINGLE + 2 * lane, 4'(1 << lane));
      owners[lane] = plain_cand(MAP_OWNER_EAST, 4'hF);
      send_lane(lane, probes[lane]);
      send_lane(lane, owners[lane]);
    end
    wait_plans();
    wait_core(30);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_outcome($sformatf("lane %0d request, LANE_DISABLE 0x%h (%s)", lane, disabled, where), lane, probes[lane],
                     disabled[lane] ? OUTCOME_DISABLED : OUTCOME_PUSH);
      expect_outcome($sformatf("lane %0d owner word, LANE_DISABLE 0x%h (%s)", lane, disabled, where), lane, owners[lane],
                     disabled[lane] ? OUTCOME_DISABLED : OUTCOME_OWNER);
    end
    wait_drained(where);
    check_counters(where);
  endtask

  // Disable a congested lane, so that requests decided before the write still wait in its FIFO
  task automatic lane_backlog(int lane);
    candidate_c pushed;
    candidate_c item;
    int in_flight;
    string where;
    where = $sformatf("lane %0d FIFO backlog across a disable", lane);
    note(where);
    for (int k = 0; k < (lane < 2 ? 40 : 30); k++) begin
      if (lane < 2) begin
        plan_track(lane, plain_cand(k % 2 ? MAP_S0_C0 : MAP_S0_C3, 4'h1));
        if (k % 2 == 0) plan_track(1 - lane, plain_cand(MAP_S0_C3, 4'h1));
        else plan_track_gap(1 - lane, 1);
      end else begin
        plan_neighbor(lane - 2, plain_cand(k % 2 ? MAP_S0_C3 : MAP_S0_C0, 4'h1));
      end
    end
    if (lane >= 2)
      for (int k = 0; k < 49; k++) begin
        plan_track(0, plain_cand(MAP_S0_C0, 4'h1));
        plan_track(1, plain_cand(MAP_S0_C3, 4'h1));
      end
    wait_core(16);
    lane_write(4'(1 << lane));

    // Find the last push before the write edge and the candidates still in the lookup at it
    pushed = null;
    in_flight = 0;
    foreach (model.by_id[id]) begin
      item = model.by_id[id];
      if (item.lane != lane || item.outcome == OUTCOME_PENDING || item.sample_edge > lane_write_edge) continue;
      if (item.outcome == OUTCOME_DISABLED) continue;
      if (item.decide_edge > lane_write_edge) in_flight++;
      else if (item.outcome == OUTCOME_PUSH && (pushed == null || item.decide_edge > pushed.decide_edge)) pushed = item;
    end
    if (pushed == null || pushed.fifo_before < 2)
      fail($sformatf("model check: %s", where), "two earlier requests in the lane FIFO at the write edge", "fewer");
    if (in_flight == 0)
      fail($sformatf("model check: %s", where), "candidates taken by the write edge and decided after it", "none");
    note($sformatf("%s: write edge %0d, %0d requests in the FIFO at the last push before it, %0d candidates in the lookup",
                   where, lane_write_edge, pushed == null ? 0 : pushed.fifo_before + 1, in_flight));
    wait_drained(where);
    lane_write(4'h0);
    check_counters(where);
  endtask

  // Hold copies of every lane in the queues while every lane is disabled
  task automatic lane_queued();
    note("queued copies across a disable of every lane");
    for (int s = 0; s < STATIONS; s++) set_xoff(s, 8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      send_lane(lane, plain_cand(MAP_ALL, 4'hF));
      send_lane(lane, plain_cand(MAP_MIXED + lane, 4'hF));
    end
    wait_plans();
    wait_core(60);
    lane_write(4'hF);
    for (int s = 0; s < STATIONS; s++) set_xoff(s, 8'h00);
    wait_drained("queued copies across a disable");
    lane_write(4'h0);
    check_counters("queued copies across a disable");
  endtask

  // Keep a lane's keys in the history across its disable
  task automatic lane_history(int lane);
    logic [39:0] key;
    logic [39:0] fresh;
    longint push_edge;
    int other;
    other = lane == 0 ? 1 : 0;
    note($sformatf("lane %0d: history across a disable", lane));
    key = plain_cand(MAP_SINGLE + lane, 4'hF);
    fresh = plain_cand(MAP_SINGLE + 4 + lane, 4'hF);
    send_lane(lane, key);
    wait_plans();
    wait_core(24);
    expect_outcome($sformatf("lane %0d key before the disable", lane), lane, key, OUTCOME_PUSH);
    push_edge = find_candidate(lane, key).decide_edge;

    lane_write(4'(1 << lane));
    send_lane(lane, key);
    send_lane(lane, fresh);
    wait_plans();
    wait_core(24);
    expect_outcome($sformatf("lane %0d key while disabled", lane), lane, key, OUTCOME_DISABLED);
    expect_outcome($sformatf("lane %0d new key while disabled", lane), lane, fresh, OUTCOME_DISABLED);

    lane_write(4'h0);
    send_lane(lane, key);
    wait_plans();
    wait_core(24);
    if (model.edge_now - push_edge > HISTORY_LIFETIME - 20)
      fail($sformatf("model check: lane %0d history", lane), "a repeat inside the key's lifetime",
           $sformatf("%0d edges", model.edge_now - push_edge));
    expect_outcome($sformatf("lane %0d key pushed before the disable, enabled again", lane), lane, key, OUTCOME_DUPLICATE);
    send_lane(other, fresh);
    wait_plans();
    wait_core(24);
    expect_outcome($sformatf("key sent only while lane %0d was disabled, on lane %0d", lane, other), other, fresh, OUTCOME_PUSH);
    wait_drained($sformatf("lane %0d history", lane));
    check_counters($sformatf("lane %0d history", lane));
  endtask

  // Write LANE_DISABLE with RUN at 0
  task automatic lane_run_zero();
    logic [39:0] cands [LANES];
    note("LANE_DISABLE written with RUN at 0");
    set_run(1'b0);
    lane_write(4'h5);
    reg_expect(REG_LANE_DISABLE, 32'h5, "LANE_DISABLE written with RUN at 0");
    for (int lane = 0; lane < LANES; lane++) begin
      cands[lane] = plain_cand(MAP_SINGLE + lane, 4'hF);
      send_lane(lane, cands[lane]);
    end
    wait_plans();
    wait_core(30);
    for (int lane = 0; lane < LANES; lane++)
      expect_outcome($sformatf("lane %0d candidate with RUN at 0", lane), lane, cands[lane], OUTCOME_IGNORED);
    set_run(1'b1);
    send_lane_probes(4'h5, "RUN raised with lanes 0 and 2 disabled");
    lane_write(4'h0);
  endtask

  // Disable and enable each lane at its exact edge in mid-traffic
  task automatic run_lane_edge();
    logic [2:0] kinds_at [2];
    logic [2:0] covered [2][2];
    int streams;
    string where;
    load_lane_map();
    lane_registers();
    set_run(1'b1);
    watch_neighbor_entries(1'b1);

    streams = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d disabled and enabled again in mid-traffic", lane));
      covered = '{default: '{default: 3'b000}};
      for (int kind = 0; kind < 3; kind++) begin
        for (int dir = 0; dir < 2; dir++) begin
          where = $sformatf("lane %0d %s, kind %0d at W", lane, either(dir == 0, "disabled", "enabled again"), kind);
          lane_edge_stream(lane, dir == 0 ? 4'(1 << lane) : 4'h0, kind, where, kinds_at);
          covered[dir][0] |= kinds_at[0];
          covered[dir][1] |= kinds_at[1];
          streams++;
        end
      end
      if (covered[0][0] != 3'b111 || covered[0][1] != 3'b111 || covered[1][0] != 3'b111 || covered[1][1] != 3'b111)
        fail($sformatf("model check: lane %0d edge coverage", lane), "every candidate kind at lane edges W and W+1 of both writes",
             $sformatf("disable %b %b, enable %b %b", covered[0][0], covered[0][1], covered[1][0], covered[1][1]));
    end
    $display("FIGURE lane_edge_streams %0d", streams);

    for (int lane = 0; lane < LANES; lane++) lane_backlog(lane);
    lane_queued();
    for (int lane = 0; lane < LANES; lane++) lane_history(lane);
    lane_run_zero();
    watch_neighbor_entries(1'b0);
    reg_expect(REG_LANE_DISABLE, 32'h0, "LANE_DISABLE at the end");
    check_counters("lane edges");
  endtask

  // Access LANE_DISABLE in the first cfg_clk cycle after a reset pin rose
  // A register port that the reset held takes the access at the third cfg_clk edge after the
  // rise, and any other port at the first edge that samples the request.
  task automatic first_lane_access(string pin, longint rise, bit write, logic [3:0] value, logic [3:0] expected);
    longint take_ps;
    longint write_edge;
    int edges;
    string what;
    what = $sformatf("LANE_DISABLE %s in the first cfg_clk cycle after %s rose", either(write, "write", "read"), pin);
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = REG_LANE_DISABLE;
    cfg_wdata = {28'h5A5_A5A5, value};
    cfg_req = 1'b1;
    take_ps = (pin == "core_rst_n" || pin == "cfg_rst_n") ? cfg_edge_after(rise, 3) : cfg_edge_after(now_ps(), 1);
    ack_rise_ps = -1;
    write_edge = core_edges_by(take_ps) + 4;
    if (write) schedule_write(REG_LANE_DISABLE, {28'h0, value}, write_edge);
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 64);
    if (cfg_ack !== 1'b1) fail($sformatf("cfg_ack (%s)", what), "1", "0");
    else if (!write && cfg_rdata !== {28'h0, expected})
      fail($sformatf("cfg_rdata (%s)", what), $sformatf("0x%08h", {28'h0, expected}), $sformatf("0x%08h", cfg_rdata));
    else if (write && cfg_rdata !== 32'h0) fail($sformatf("cfg_rdata (%s)", what), "0 after a write", $sformatf("0x%08h", cfg_rdata));
    if (ack_rise_ps >= 0 && ack_rise_ps <= take_ps)
      fail($sformatf("cfg_ack (%s)", what), $sformatf("a rise after the access is taken at %0d ps", take_ps),
           $sformatf("a rise at %0d ps", ack_rise_ps));
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b0 && edges < 64);
    if (write) check_mask_ack(write_edge, what);
    note($sformatf("%s: taken at %0d ps%s, cfg_ack at %0d ps", what, take_ps,
                   write ? $sformatf(", write edge %0d", write_edge) : "", ack_rise_ps));
  endtask

  // Check that every candidate since an id was ignored
  // A candidate still pending after the drain was lost in a reset.
  function automatic void expect_all_ignored(int first_id, string where);
    int taken [LANES];
    int seen [LANES];
    taken = '{default: 0};
    seen = '{default: 0};
    for (int id = first_id; id < next_id; id++) begin
      if (!model.by_id.exists(id)) continue;
      seen[model.by_id[id].lane]++;
      if (!(model.by_id[id].outcome inside {OUTCOME_DISABLED, OUTCOME_IGNORED, OUTCOME_PENDING})) taken[model.by_id[id].lane]++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (seen[lane] == 0) fail($sformatf("model check: %s", where), $sformatf("candidates on lane %0d", lane), "none");
      if (taken[lane] != 0)
        fail($sformatf("model check: %s", where), $sformatf("every lane %0d candidate ignored", lane), $sformatf("%0d taken", taken[lane]));
    end
  endfunction

  // Reset one domain alone with every lane disabled and candidates at every pin
  task automatic reset_all_disabled(string pin, int p);
    longint fall;
    longint rise;
    int first_id;
    bit core;
    string where;
    core = pin == "core_rst_n";
    where = $sformatf("%s alone with every lane disabled", pin);
    note(where);
    if (!model.run) set_run(1'b1);
    lane_write(4'hF);
    first_id = next_id;
    traffic(1'b1, 40, 40);
    wait_core(100);
    fall = clear_time(now_ps() + 1);
    wait_until_ps(fall);
    set_pin(pin, 1'b0);
    rise = clear_time(fall + 250_000 + phase_step(p));
    wait_until_ps(rise);
    set_pin(pin, 1'b1);
    first_lane_access(pin, rise, 1'b0, 4'h0, core ? 4'h0 : 4'hF);
    wait_core(100);
    traffic(1'b0);
    wait_drained(where);
    expect_all_ignored(first_id, where);
    reg_expect(REG_ID, ID_VALUE, $sformatf("ID after %s", pin));
    if (core) set_run(1'b1);
    send_lane_probes(core ? 4'h0 : 4'hF, $sformatf("after %s with every lane disabled", pin));
  endtask

  // Reset one domain alone with some lanes disabled, and write LANE_DISABLE first after it
  task automatic reset_first_write(string pin, int p);
    logic [39:0] stream [$];
    int kinds [$];
    logic [2:0] kinds_at [2];
    logic [3:0] old_value;
    logic [3:0] new_value;
    longint fall;
    longint rise;
    int w;
    bit core;
    string where;
    core = pin == "core_rst_n";
    old_value = p % 2 ? 4'h6 : 4'h9;
    new_value = old_value ^ 4'h3;
    where = $sformatf("LANE_DISABLE 0x%h to 0x%h, written first after %s", old_value, new_value, pin);
    note(where);
    if (!model.run) set_run(1'b1);
    lane_write(old_value);
    traffic(1'b1, 30, 30);
    wait_core(100);
    fall = clear_time(now_ps() + 1);
    wait_until_ps(fall);
    set_pin(pin, 1'b0);
    traffic_on = 1'b0;
    if (pin == "nbrw_rst_n" || pin == "nbre_rst_n") begin
      w = pin == "nbrw_rst_n" ? 0 : 1;
      model.relax_lane(2 + w, model.edge_now - 12);
      nbr_plan[w].delete();
    end
    rise = clear_time(fall + 250_000 + phase_step(p + 5));
    wait_until_ps(rise);
    set_pin(pin, 1'b1);

    // Stream lane 0 across the write, which is taken only once the port leaves reset
    bc_seen.delete();
    bc_log_on = 1'b1;
    plan_stream(0, 48, p, stream, kinds);
    first_lane_access(pin, rise, 1'b1, new_value, 4'h0);
    wait_plans();
    wait_drained(where);
    bc_log_on = 1'b0;
    if (core) note("lane 0 stream not judged: RUN is 0 after a core reset");
    else judge_stream(0, stream, kinds, lane_write_edge, old_value[0], new_value[0], where, kinds_at);
    reg_expect(REG_LANE_DISABLE, {28'h0, new_value}, $sformatf("LANE_DISABLE (%s)", where));
    if (core) set_run(1'b1);
    traffic(1'b1, 30, 30);
    wait_core(100);
    traffic(1'b0);
    wait_drained(where);
    send_lane_probes(new_value, where);
  endtask

  // Write LANE_DISABLE across resets of the core and of the register port
  task automatic writes_across_resets();
    string pins [2] = '{"core_rst_n", "cfg_rst_n"};
    logic [3:0] old_value;
    logic [3:0] value;
    logic [3:0] expected;
    logic [31:0] data;
    string where;
    foreach (pins[p]) begin
      for (int mode = 0; mode < 5; mode++) begin
        old_value = 4'(mode + 3 + 5 * p);
        value = ~old_value;
        where = $sformatf("LANE_DISABLE 0x%h written across %s, mode %0d", value, pins[p], mode);
        note(where);
        if (!model.run) set_run(1'b1);
        lane_write(old_value);
        write_across_reset(pins[p], REG_LANE_DISABLE, {28'hA5A_5A5A, value}, mode);
        reg_read(REG_LANE_DISABLE, data);
        if (pins[p] == "core_rst_n") expected = mode == 4 ? 4'h0 : value;
        else expected = mode == 4 && data == {28'h0, old_value} ? old_value : value;
        if (data !== {28'h0, expected})
          fail($sformatf("cfg_rdata LANE_DISABLE (%s)", where),
               pins[p] == "cfg_rst_n" && mode == 4 ? $sformatf("0x%08h or 0x%08h", {28'h0, old_value}, {28'h0, value}) :
               $sformatf("0x%08h", {28'h0, expected}), $sformatf("0x%08h", data));
        if (pins[p] == "cfg_rst_n" && mode == 4) begin
          note($sformatf("%s: the cut write %s", where, either(data[3:0] == value, "took effect", "was lost")));
          model.settle_lane_disable(data[3:0]);
        end
        if (!model.run) set_run(1'b1);
        send_lane_probes(data[3:0], where);
      end
    end
  endtask

  // Reset each domain alone with lanes disabled
  task automatic run_lane_reset();
    string pins [5] = '{"core_rst_n", "rd_rst_n", "nbrw_rst_n", "nbre_rst_n", "cfg_rst_n"};
    load_lane_map();
    set_run(1'b1);
    foreach (pins[p]) begin
      reset_all_disabled(pins[p], p);
      reset_first_write(pins[p], p);
    end
    writes_across_resets();
    lane_write(4'h0);
    reg_expect(REG_LANE_DISABLE, 32'h0, "LANE_DISABLE at the end");
    check_counters("lane disable across resets");
    $display("FIGURE lane_reset_cases %0d", 2 * 5 + 2 * 5);
  endtask

  // Disable every lane while candidates arrive at all four pins
  // Nothing may pass a lane, so no request, no count and no gate behind a lane. The neighbor
  // FIFOs are still written, so their storage gates and entry gates open for each candidate.
  task automatic run_lane_idle();
    logic [39:0] keys [LANES][$];
    logic [39:0] cand;
    longint counts [REGIONS];
    longint written [2];
    longint entries [2];
    longint count_start [STATIONS];
    longint last_push;
    longint closed_pulses;
    longint total;
    int first_id;
    int length;
    logic [31:0] data;

    note("map written with every lane disabled");
    lane_write(4'hF);
    load_lane_map();
    map_check(MAP_ALL, 1, std_word(MAP_ALL));
    lane_write(4'h0);
    set_run(1'b1);
    watch_neighbor_entries(1'b1);

    note("one request per lane, then every lane disabled");
    for (int lane = 0; lane < LANES; lane++) send_lane(lane, plain_cand(MAP_SINGLE + lane, 4'hF));
    wait_drained("before the disable");
    lane_write(4'hF);
    reg_expect(REG_LANE_DISABLE, 32'hF, "LANE_DISABLE with every lane disabled");
    check_counters("before the disable");

    // Let the last key expire and the register gate close
    last_push = -1;
    foreach (model.history[i]) if (model.history[i].push_edge > last_push) last_push = model.history[i].push_edge;
    while (model.edge_now < last_push + HISTORY_LIFETIME + 8) @(posedge core_clk);
    wait_core(16);
    counts = pulses;
    written = nbr_written;
    for (int w = 0; w < 2; w++) begin
      entries[w] = 0;
      for (int e = 0; e < NEIGHBOR_ENTRIES; e++) entries[w] += nbr_entry_pulses[w][e];
    end
    for (int s = 0; s < STATIONS; s++) count_start[s] = station_transfers(s);
    first_id = next_id;

    // Send what would push, count every cause and fill the lane FIFOs, then random traffic
    note("candidates at all four pins with every lane disabled");
    for (int lane = 0; lane < LANES; lane++) begin
      length = lane < 2 ? 60 : 40;
      for (int k = 0; k < length; k++) begin
        case (k % 5)
          0: begin
            cand = plain_cand(MAP_ALL, 4'hF);
            keys[lane].push_back(cand);
          end
          1: cand = plain_cand(MAP_OWNER_WEST + k % 3, 4'hF);
          2: cand = plain_cand(MAP_NO_STATION, 4'hF);
          3: cand = keys[lane][keys[lane].size() - 1];
          default: cand = plain_cand(MAP_S0_C0, 4'h1);
        endcase
        send_lane(lane, cand);
      end
    end
    wait_plans();
    traffic(1'b1, 50, 50);
    wait_core(300);
    traffic(1'b0);
    wait_core(40);
    expect_all_ignored(first_id, "every lane disabled");
    $display("FIGURE lane_idle_candidates %0d", next_id - first_id);

    // Check the gates
    if (gates_armed) begin
      closed_pulses = 0;
      for (int r = 0; r < REGION_NEIGHBOR; r++) begin
        if (!watched[r]) continue;
        closed_pulses += pulses[r] - counts[r];
        if (pulses[r] != counts[r])
          fail($sformatf("clock gate %s with every lane disabled", region_name(r)), "closed while disabled lanes' candidates arrive",
               $sformatf("%0d pulses", pulses[r] - counts[r]));
      end
      for (int w = 0; w < 2; w++) begin
        if (nbr_written[w] == written[w])
          fail($sformatf("model check: %s candidates with every lane disabled", w == 0 ? "nbrw" : "nbre"), "some written", "none");
        if (watched[REGION_NEIGHBOR + w] && pulses[REGION_NEIGHBOR + w] - counts[REGION_NEIGHBOR + w] < nbr_written[w] - written[w])
          fail($sformatf("clock gate %s with every lane disabled", region_name(REGION_NEIGHBOR + w)),
               $sformatf("open for each of the %0d candidates written", nbr_written[w] - written[w]),
               $sformatf("%0d pulses", pulses[REGION_NEIGHBOR + w] - counts[REGION_NEIGHBOR + w]));
        if (nbr_entries_watched) begin
          total = -entries[w];
          for (int e = 0; e < NEIGHBOR_ENTRIES; e++) total += nbr_entry_pulses[w][e];
          if (total != nbr_written[w] - written[w])
            fail($sformatf("%s FIFO entry gates with every lane disabled", w == 0 ? "nbrw" : "nbre"),
                 $sformatf("%0d pulses, one per candidate written", nbr_written[w] - written[w]), $sformatf("%0d", total));
        end
      end
      $display("FIGURE lane_idle_closed_gate_pulses %0d", closed_pulses);
      note($sformatf("lane, filter, register, station and read gates %0d pulses; nbrw gate %0d and nbre %0d for %0d and %0d candidates written",
                     closed_pulses, pulses[REGION_NEIGHBOR] - counts[REGION_NEIGHBOR], pulses[REGION_NEIGHBOR + 1] - counts[REGION_NEIGHBOR + 1],
                     nbr_written[0] - written[0], nbr_written[1] - written[1]));
    end else begin
      note("gates with every lane disabled not checked: no gate probes");
    end

    // Check the ports, the counters and the history
    for (int s = 0; s < STATIONS; s++)
      if (station_transfers(s) != count_start[s] || st_valid[s] !== 1'b0)
        fail($sformatf("st%0d_valid with every lane disabled", s), "no transfer", $sformatf("%0d transfers", station_transfers(s) - count_start[s]));
    for (int cause = 0; cause < CAUSES; cause++)
      for (int i = 0; i < 4; i++) begin
        reg_read(8'(REG_DROP_LANE_FULL + 4 * cause + i), data);
        if (data !== 32'h0)
          fail($sformatf("cfg_rdata counter 0x%02h with every lane disabled", REG_DROP_LANE_FULL + 4 * cause + i), "0", $sformatf("%0d", data));
      end
    check_status(4'h0, 1'b1, "every lane disabled");
    check_counters("every lane disabled");

    // Send keys that only the disabled lanes saw
    note("lane 0 enabled again");
    lane_write(4'hE);
    send_lane(0, keys[1][0]);
    send_lane(1, keys[0][0]);
    send_lane(3, keys[2][0]);
    wait_plans();
    wait_core(30);
    expect_outcome("lane 1 key on lane 0 enabled again", 0, keys[1][0], OUTCOME_PUSH);
    expect_outcome("lane 0 key on lane 1 still disabled", 1, keys[0][0], OUTCOME_DISABLED);
    expect_outcome("lane 2 key on lane 3 still disabled", 3, keys[2][0], OUTCOME_DISABLED);
    wait_drained("lane 0 enabled again");

    note("every lane enabled again");
    lane_write(4'h0);
    traffic(1'b1, 30, 30);
    wait_core(300);
    traffic(1'b0);
    wait_drained("every lane enabled again");
    check_counters("every lane enabled again");
    watch_neighbor_entries(1'b0);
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
  initial begin wait (run_started); if (test_name == "lane_edge") begin run_lane_edge(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "lane_reset") begin run_lane_reset(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test_name == "lane_idle") begin run_lane_idle(); run_done = 1'b1; end end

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
    bc_log_on = 1'b0;
    mask_write_edge = -1;
    lane_write_edge = -1;
    ack_rise_ps = -1;
    id_reads_on = 1'b0;
    nbr_entries_watched = 1'b0;
    nbr_entries_on = 1'b0;
    nbr_entry_failures = '{0, 0};
    nbr_written = '{0, 0};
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
        port_transfers[s][c] = 0;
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
    if (!(test_name inside {"filter", "lane_edge"})) watchdog_ps = 64'd400_000_000;
    note($sformatf("core_clk %0d ps, rd_clk %0d ps, neighbor clocks %0d ps, cfg_clk %0d ps",
                   2 * core_half, 2 * rd_half, 2 * nbr_half[0], 2 * cfg_half));
    start_up();

    if (!(test_name inside {"workload", "latency", "idle", "reset_core", "reset_rd", "reset_neighbor",
                            "reset_cfg", "full", "flow", "filter", "map", "override", "lane_edge", "lane_reset",
                            "lane_idle"})) begin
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
