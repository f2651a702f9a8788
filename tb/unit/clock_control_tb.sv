// Clock control unit testbench

module clock_control_tb;

  timeunit 1ns;
  timeprecision 10fs;

  import router_pkg::*;

  localparam int GATES = OVR_BITS;
  localparam int HISTORY = 256;
  localparam real CORE_PERIOD = 8.3167;
  localparam real READ_PERIOD = 12.475;
  localparam real WEST_PERIOD = 12.475;
  localparam real EAST_PERIOD = 12.475;
  localparam real CFG_PERIOD = 49.9;
  localparam real RESET_HOLD = 200.0;
  localparam int TAIL = 40;
  localparam int OVERRIDE_HOLD = 12;

  // An override reaches a read or neighbor gate through a two-flop synchronizer on that gate's
  // clock. The gate must run within 4 of its own edges after the bit is set and stop within 4
  // edges after it is cleared: two stages, one edge for the asynchronous sample, one hold-over.
  localparam int SYNC_EDGES = 4;

  typedef enum int {CORE, READ, WEST, EAST, CFG} domain_t;

  typedef enum int {
    OUT_VALID, STATION_BUSY, STAGE_CLEAR, LANE_BUSY, READ_VALID, XBAR_BUSY, HISTORY_CLEAR,
    HISTORY_LIVE, COUNT_CLEAR, ACCESS_PENDING, MAP_BUSY, RD_BUSY, SLICE_HOLDING, WEST_VALID,
    EAST_VALID
  } signal_t;

  typedef struct {
    string name;
    signal_t signal;
    int index;
    domain_t domain;
    logic [GATES-1:0] opens;
    logic [GATES-1:0] unspecified;
    int latency;
    int slack;
  } source_t;

  logic core_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic nbrw_clk = 1'b0;
  logic nbre_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rd_rst_n = 1'b1;
  logic nbrw_rst_n = 1'b1;
  logic nbre_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [OVR_BITS-1:0] gate_override = '0;
  logic [STATIONS-1:0] station_out_valid = '0;
  logic [STATIONS-1:0] station_busy = '0;
  logic [STATIONS-1:0] station_rd_busy = '0;
  logic [STATIONS-1:0] slice_holding = '0;
  logic [LANES-1:0] lane_busy = '0;
  logic [LANES-1:0] lane_read_valid = '0;
  logic xbar_busy = 1'b0;
  logic map_busy = 1'b0;
  logic access_pending = 1'b0;
  logic history_clear = 1'b0;
  logic history_live = 1'b0;
  logic filter_count_clear = 1'b0;
  logic [STATIONS-1:0] stage_full_clear = '0;
  logic nbrw_input_valid = 1'b0;
  logic nbre_input_valid = 1'b0;

  logic [STATIONS-1:0] station_core_clk;
  logic [STATIONS-1:0] station_rd_clk;
  logic [LANES-1:0] lane_clk;
  logic filter_clk;
  logic regs_clk;
  logic nbrw_storage_clk;
  logic nbre_storage_clk;
  logic core_side_rst_n;
  logic core_aligned_rst_n;
  logic west_core_rst_n;
  logic east_core_rst_n;
  logic west_write_rst_n;
  logic east_write_rst_n;
  logic west_pointer_rst_n;
  logic east_pointer_rst_n;
  logic cfg_core_rst_n;
  logic cfg_side_rst_n;
  logic [STATIONS-1:0] station_core_rst_n;
  logic [STATIONS-1:0] station_rd_rst_n;

  clock_control dut (.*);

  // Run the clocks
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(READ_PERIOD / 2) rd_clk = ~rd_clk;
  end

  initial begin
    #2.9;
    forever #(WEST_PERIOD / 2) nbrw_clk = ~nbrw_clk;
  end

  initial begin
    #4.4;
    forever #(EAST_PERIOD / 2) nbre_clk = ~nbre_clk;
  end

  initial begin
    #0.7;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Number the gates by their override bit
  wire [GATES-1:0] gated_clk;
  wire [GATES-1:0] source_clk;
  wire [GATES-1:0] region_rst_n;

  assign gated_clk[OVR_STATION_CORE +: STATIONS] = station_core_clk;
  assign gated_clk[OVR_LANE +: LANES] = lane_clk;
  assign gated_clk[OVR_FILTER] = filter_clk;
  assign gated_clk[OVR_REGS] = regs_clk;
  assign gated_clk[OVR_STATION_RD +: STATIONS] = station_rd_clk;
  assign gated_clk[OVR_NBRW] = nbrw_storage_clk;
  assign gated_clk[OVR_NBRE] = nbre_storage_clk;

  assign source_clk[OVR_STATION_CORE +: STATIONS] = {STATIONS{core_clk}};
  assign source_clk[OVR_LANE +: LANES] = {LANES{core_clk}};
  assign source_clk[OVR_FILTER] = core_clk;
  assign source_clk[OVR_REGS] = core_clk;
  assign source_clk[OVR_STATION_RD +: STATIONS] = {STATIONS{rd_clk}};
  assign source_clk[OVR_NBRW] = nbrw_clk;
  assign source_clk[OVR_NBRE] = nbre_clk;

  assign region_rst_n[OVR_STATION_CORE +: STATIONS] = station_core_rst_n;
  assign region_rst_n[OVR_LANE +: LANES] = {LANES{core_side_rst_n}};
  assign region_rst_n[OVR_FILTER] = core_side_rst_n;
  assign region_rst_n[OVR_REGS] = core_side_rst_n;
  assign region_rst_n[OVR_STATION_RD +: STATIONS] = station_rd_rst_n;
  assign region_rst_n[OVR_NBRW] = west_write_rst_n;
  assign region_rst_n[OVR_NBRE] = east_write_rst_n;

  function automatic domain_t gate_domain(int gate);
    if (gate >= OVR_STATION_RD && gate < OVR_STATION_RD + STATIONS) return READ;
    if (gate == OVR_NBRW) return WEST;
    if (gate == OVR_NBRE) return EAST;
    return CORE;
  endfunction

  function automatic string gate_name(int gate);
    if (gate >= OVR_STATION_CORE && gate < OVR_STATION_CORE + STATIONS)
      return $sformatf("station_core_clk[%0d]", gate - OVR_STATION_CORE);
    if (gate >= OVR_LANE && gate < OVR_LANE + LANES) return $sformatf("lane_clk[%0d]", gate - OVR_LANE);
    if (gate == OVR_FILTER) return "filter_clk";
    if (gate == OVR_REGS) return "regs_clk";
    if (gate >= OVR_STATION_RD && gate < OVR_STATION_RD + STATIONS)
      return $sformatf("station_rd_clk[%0d]", gate - OVR_STATION_RD);
    if (gate == OVR_NBRW) return "nbrw_storage_clk";
    return "nbre_storage_clk";
  endfunction

  // Record each gate per cycle of its source clock
  // A cycle starts at a rising edge of the source clock and is closed at the falling edge that
  // follows, so no record is taken at the edge where a gated clock rises. The region's reset is
  // sampled before the flops of that rising edge update.
  int unsigned cycles [GATES];
  int unsigned double_edges [GATES];
  bit pulsed [GATES];
  bit reset_before [GATES];
  bit unknown_before [GATES];
  bit [HISTORY-1:0] pulse_history [GATES];
  bit [HISTORY-1:0] reset_history [GATES] = '{default: '1};
  bit [HISTORY-1:0] unknown_history [GATES] = '{default: '0};

  for (genvar g = 0; g < GATES; g++) begin : g_monitor
    always @(posedge gated_clk[g]) begin
      if (pulsed[g]) double_edges[g]++;
      pulsed[g] = 1'b1;
    end

    always @(posedge source_clk[g]) begin
      reset_before[g] = region_rst_n[g];
      unknown_before[g] = $isunknown(region_rst_n[g]);
    end

    always @(negedge source_clk[g]) begin
      pulse_history[g] = {pulse_history[g][HISTORY-2:0], pulsed[g]};
      reset_history[g] = {reset_history[g][HISTORY-2:0], reset_before[g]};
      unknown_history[g] = {unknown_history[g][HISTORY-2:0], unknown_before[g]};
      pulsed[g] = 1'b0;
      cycles[g]++;
    end
  end

  // Count checks per group
  int checks [string];
  int failures [string];
  string groups [$];

  function automatic void tally(string group, bit passed);
    if (!checks.exists(group)) begin
      checks[group] = 0;
      failures[group] = 0;
      groups.push_back(group);
    end
    checks[group]++;
    if (!passed) failures[group]++;
  endfunction

  function automatic void report_group(string group);
    $display("clock control: %s, %0d checks, %0d failed", group, checks[group], failures[group]);
  endfunction

  // Step to the middle of the low phase of a clock, away from both of its edges
  task automatic wait_cycles(domain_t domain, int count);
    repeat (count) begin
      case (domain)
        CORE: @(negedge core_clk);
        READ: @(negedge rd_clk);
        WEST: @(negedge nbrw_clk);
        EAST: @(negedge nbre_clk);
        CFG: @(negedge cfg_clk);
      endcase
    end
    case (domain)
      CORE: #(CORE_PERIOD / 4);
      READ: #(READ_PERIOD / 4);
      WEST: #(WEST_PERIOD / 4);
      EAST: #(EAST_PERIOD / 4);
      CFG: #(CFG_PERIOD / 4);
    endcase
  endtask

  // Windows of source cycles
  int unsigned window_start [GATES];

  function automatic void open_window();
    foreach (window_start[gate]) window_start[gate] = cycles[gate];
  endfunction

  function automatic int window_length(int gate);
    return cycles[gate] - window_start[gate];
  endfunction

  // Show the window oldest cycle first, 1 for a cycle in which the gated clock rose
  function automatic string pulses(int gate);
    string text = "";
    for (int k = window_length(gate) - 1; k >= 0; k--) text = {text, pulse_history[gate][k] ? "1" : "0"};
    return text;
  endfunction

  // Tell whether the region was in reset before the rising edge of cycle k of the window
  function automatic bit in_reset(int gate, int k);
    int age = window_length(gate) - 1 - k;
    if (age >= HISTORY) return 1'b0;
    return !reset_history[gate][age];
  endfunction

  // Tell whether the region's reset was still unknown before the rising edge of cycle k
  // A region whose synchronizer asserts on its clock holds an unknown reset from power-up until
  // the synchronizer has taken the pin, and such a cycle is neither in reset nor out of it.
  function automatic bit reset_unknown(int gate, int k);
    int age = window_length(gate) - 1 - k;
    if (age >= HISTORY || age < 0) return 1'b0;
    return unknown_history[gate][age];
  endfunction

  // Expect one run of pulses that starts in [first_min, first_max] and ends in [last_min, last_max]
  // The pattern has 1 where a pulse is required, 0 where none is allowed and - where either is.
  function automatic string span(int length, int first_min, int first_max, int last_min, int last_max);
    string text = "";
    for (int k = 0; k < length; k++) begin
      if (k < first_min || k > last_max) text = {text, "0"};
      else if (k < first_max || k > last_min) text = {text, "-"};
      else text = {text, "1"};
    end
    return text;
  endfunction

  function automatic string quiet(int length);
    return span(length, length, length, length, length);
  endfunction

  // Compare a window with its pattern
  // Pulses must form a single run, and with count given the run must have exactly that length.
  // The first settle cycles, whose region reset was still unknown, take no part in the run.
  function automatic void compare(string group, int gate, string cause, string expected, int count = -1,
                                  int settle = 0);
    string seen = pulses(gate);
    int runs = 0;
    int ones = 0;
    bit passed = (window_length(gate) <= HISTORY);

    for (int k = 0; k < seen.len(); k++) begin
      if (seen[k] == "1" && k >= settle) begin
        ones++;
        if (k == settle || seen[k-1] == "0") runs++;
      end
      if (expected[k] != "-" && expected[k] != seen[k]) passed = 1'b0;
    end
    if (runs > 1) passed = 1'b0;
    if (count >= 0 && ones != count) passed = 1'b0;

    tally(group, passed);
    if (!passed) begin
      $error("%s: %s %s: saw %s, expected %s%s", group, gate_name(gate), cause, seen, expected,
             (seen.len() > 0 && seen[seen.len()-1] == "1") ? ", still running at the end of the window" : "");
    end
  endfunction

  // Work sources and the gates that each one opens
  source_t sources [$];

  function automatic logic [GATES-1:0] gate_bit(int gate);
    return GATES'(1) << gate;
  endfunction

  function automatic void add_source(string name, signal_t signal, int index, domain_t domain,
                                     logic [GATES-1:0] opens, logic [GATES-1:0] unspecified = '0,
                                     int latency = 0, int slack = 0);
    source_t source;
    source.name = name;
    source.signal = signal;
    source.index = index;
    source.domain = domain;
    source.opens = opens;
    source.unspecified = unspecified;
    source.latency = latency;
    source.slack = slack;
    sources.push_back(source);
  endfunction

  function automatic void list_sources();
    logic [GATES-1:0] all_lanes = '0;

    for (int lane = 0; lane < LANES; lane++) all_lanes |= gate_bit(OVR_LANE + lane);

    // The filter sees the output registers through the crossbar's busy, and a single core cycle
    // of a partition's busy can fall between two read edges, so neither response is fixed here.
    for (int s = 0; s < STATIONS; s++) begin
      add_source($sformatf("station_out_valid[%0d]", s), OUT_VALID, s, CORE, gate_bit(OVR_STATION_CORE + s),
                 gate_bit(OVR_FILTER));
      add_source($sformatf("station_busy[%0d]", s), STATION_BUSY, s, CORE, gate_bit(OVR_STATION_CORE + s),
                 gate_bit(OVR_STATION_RD + s));
      add_source($sformatf("stage_full_clear[%0d]", s), STAGE_CLEAR, s, CORE, gate_bit(OVR_STATION_CORE + s));
    end

    // The decision stage registers the lane's read valid, so the filter runs one cycle later
    for (int lane = 0; lane < LANES; lane++) begin
      add_source($sformatf("lane_busy[%0d]", lane), LANE_BUSY, lane, CORE, gate_bit(OVR_LANE + lane));
      add_source($sformatf("lane_read_valid[%0d]", lane), READ_VALID, lane, CORE, gate_bit(OVR_FILTER), '0, 1);
    end

    add_source("xbar_busy", XBAR_BUSY, 0, CORE, gate_bit(OVR_FILTER));
    add_source("history_clear", HISTORY_CLEAR, 0, CORE, gate_bit(OVR_FILTER));
    add_source("history_live", HISTORY_LIVE, 0, CORE, gate_bit(OVR_FILTER));
    add_source("filter_count_clear", COUNT_CLEAR, 0, CORE, gate_bit(OVR_FILTER));

    // A map command reaches the lanes through their own busy
    add_source("access_pending", ACCESS_PENDING, 0, CORE, gate_bit(OVR_REGS));
    add_source("map_busy", MAP_BUSY, 0, CORE, gate_bit(OVR_REGS), all_lanes);

    // Busy driven for whole read cycles passes the synchronizer in two or three edges
    for (int s = 0; s < STATIONS; s++) begin
      add_source($sformatf("station_busy[%0d] on rd_clk", s), STATION_BUSY, s, READ, gate_bit(OVR_STATION_RD + s),
                 gate_bit(OVR_STATION_CORE + s), 2, 1);
      add_source($sformatf("station_rd_busy[%0d]", s), RD_BUSY, s, READ, gate_bit(OVR_STATION_RD + s));
      add_source($sformatf("slice_holding[%0d]", s), SLICE_HOLDING, s, READ, gate_bit(OVR_STATION_RD + s));
    end

    add_source("nbrw_input_valid", WEST_VALID, 0, WEST, gate_bit(OVR_NBRW));
    add_source("nbre_input_valid", EAST_VALID, 0, EAST, gate_bit(OVR_NBRE));
  endfunction

  task automatic drive(source_t source, logic value);
    case (source.signal)
      OUT_VALID: station_out_valid[source.index] = value;
      STATION_BUSY: station_busy[source.index] = value;
      STAGE_CLEAR: stage_full_clear[source.index] = value;
      LANE_BUSY: lane_busy[source.index] = value;
      READ_VALID: lane_read_valid[source.index] = value;
      XBAR_BUSY: xbar_busy = value;
      HISTORY_CLEAR: history_clear = value;
      HISTORY_LIVE: history_live = value;
      COUNT_CLEAR: filter_count_clear = value;
      ACCESS_PENDING: access_pending = value;
      MAP_BUSY: map_busy = value;
      RD_BUSY: station_rd_busy[source.index] = value;
      SLICE_HOLDING: slice_holding[source.index] = value;
      WEST_VALID: nbrw_input_valid = value;
      EAST_VALID: nbre_input_valid = value;
    endcase
  endtask

  // Run one source for some cycles and check every gate
  task automatic run_work(source_t source, int length);
    string cause = $sformatf("after %s high for %0d cycle%s", source.name, length, length == 1 ? "" : "s");

    wait_cycles(source.domain, 1);
    open_window();
    drive(source, 1'b1);
    wait_cycles(source.domain, length);
    drive(source, 1'b0);
    wait_cycles(source.domain, TAIL);

    for (int gate = 0; gate < GATES; gate++) begin
      int first = source.latency;
      int last = source.latency + length;
      if (source.opens[gate]) begin
        compare("work sources", gate, cause,
                span(window_length(gate), first, first + source.slack, last, last + source.slack), length + 1);
      end else if (!source.unspecified[gate]) begin
        compare("other regions", gate, cause, quiet(window_length(gate)));
      end
    end
  endtask

  // Hold one override bit and check every gate
  task automatic run_override(int gate);
    domain_t domain = gate_domain(gate);
    string cause = $sformatf("with gate_override[%0d] set for %0d cycles", gate, OVERRIDE_HOLD);

    wait_cycles(domain, 1);
    open_window();
    gate_override[gate] = 1'b1;
    wait_cycles(domain, OVERRIDE_HOLD);
    gate_override[gate] = 1'b0;
    wait_cycles(domain, TAIL);

    for (int other = 0; other < GATES; other++) begin
      if (other != gate) begin
        compare("override", other, cause, quiet(window_length(other)));
      end else if (domain == CORE) begin
        compare("override", gate, cause, span(window_length(gate), 0, 0, OVERRIDE_HOLD - 1, OVERRIDE_HOLD));
      end else begin
        compare("override", gate, cause, span(window_length(gate), 0, SYNC_EDGES - 1, OVERRIDE_HOLD - 1,
                                              OVERRIDE_HOLD - 1 + SYNC_EDGES));
      end
    end
  endtask

  // Check every gate against its region's synchronized reset
  // A gate must run at every edge taken in reset and at the first edge after the release. It may
  // run at one more edge, for a hold-over that counts the reset among its sources, and must then stop.
  function automatic void check_reset(string group, string cause, logic [GATES-1:0] must_open,
                                      logic [GATES-1:0] unspecified);
    for (int gate = 0; gate < GATES; gate++) begin
      string expected = "";
      bit reached = 1'b0;
      int settle = 0;

      if (unspecified[gate]) continue;

      for (int k = 0; k < window_length(gate); k++) begin
        reached |= in_reset(gate, k) && !reset_unknown(gate, k);
        if (reset_unknown(gate, k) || reset_unknown(gate, k - 1)) begin
          expected = {expected, "-"};
          if (settle == k) settle = k + 1;
        end
        else if (in_reset(gate, k) || in_reset(gate, k - 1)) expected = {expected, "1"};
        else if (in_reset(gate, k - 2)) expected = {expected, "-"};
        else expected = {expected, "0"};
      end

      if (must_open[gate]) begin
        tally(group, reached);
        if (!reached) $error("%s: %s %s: the region never entered reset", group, gate_name(gate), cause);
      end
      compare(group, gate, cause, expected, -1, settle);
    end
  endfunction

  function automatic string reset_pin(domain_t domain);
    case (domain)
      CORE: return "core_rst_n";
      READ: return "rd_rst_n";
      WEST: return "nbrw_rst_n";
      EAST: return "nbre_rst_n";
      default: return "cfg_rst_n";
    endcase
  endfunction

  task automatic set_reset(domain_t domain, logic value);
    case (domain)
      CORE: core_rst_n = value;
      READ: rd_rst_n = value;
      WEST: nbrw_rst_n = value;
      EAST: nbre_rst_n = value;
      CFG: cfg_rst_n = value;
    endcase
  endtask

  task automatic pulse_reset(domain_t domain);
    wait_cycles(domain, 1);
    set_reset(domain, 1'b0);
    #(RESET_HOLD);
    wait_cycles(domain, 1);
    set_reset(domain, 1'b1);
  endtask

  task automatic run_reset(domain_t domain, logic [GATES-1:0] must_open, logic [GATES-1:0] unspecified = '0);
    string cause = $sformatf("around %s alone", reset_pin(domain));

    wait_cycles(READ, 1);
    open_window();
    pulse_reset(domain);
    wait_cycles(READ, TAIL);
    check_reset("domain resets", cause, must_open, unspecified);
  endtask

  // Give up on a hung run
  initial begin
    #2ms;
    $fatal(1, "clock control: time-out");
  end

  initial begin
    logic [GATES-1:0] core_gates;
    logic [GATES-1:0] station_gates;
    int total_checks;
    int total_failures;

    core_gates = '0;
    station_gates = '0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_domain(gate) == CORE) core_gates |= gate_bit(gate);
    end
    for (int s = 0; s < STATIONS; s++) begin
      station_gates |= gate_bit(OVR_STATION_CORE + s) | gate_bit(OVR_STATION_RD + s);
    end
    list_sources();

    // Reset every domain from power-up
    $display("clock control: power-up reset");
    open_window();
    #1;
    {core_rst_n, rd_rst_n, nbrw_rst_n, nbre_rst_n, cfg_rst_n} = '0;
    #(RESET_HOLD);
    fork
      begin wait_cycles(CORE, 1); core_rst_n = 1'b1; end
      begin wait_cycles(READ, 1); rd_rst_n = 1'b1; end
      begin wait_cycles(WEST, 1); nbrw_rst_n = 1'b1; end
      begin wait_cycles(EAST, 1); nbre_rst_n = 1'b1; end
      begin wait_cycles(CFG, 1); cfg_rst_n = 1'b1; end
    join
    wait_cycles(READ, TAIL);
    check_reset("power-up reset", "around the power-up reset", '1, '0);
    report_group("power-up reset");

    // Stay closed while idle
    $display("clock control: idle");
    open_window();
    wait_cycles(CORE, 200);
    for (int gate = 0; gate < GATES; gate++) compare("idle", gate, "while idle", quiet(window_length(gate)));
    report_group("idle");

    // Open for each work source, single and long
    $display("clock control: %0d work sources, 1 and 40 cycles each", sources.size());
    foreach (sources[i]) begin
      run_work(sources[i], 1);
      run_work(sources[i], 40);
    end
    report_group("work sources");
    report_group("other regions");

    // Hold open by override
    $display("clock control: override bits");
    for (int gate = 0; gate < GATES; gate++) run_override(gate);
    report_group("override");

    // Run every gate in scan
    $display("clock control: scan enable");
    wait_cycles(CORE, 1);
    scan_en = 1'b1;
    wait_cycles(READ, 8);
    open_window();
    wait_cycles(READ, 32);
    for (int gate = 0; gate < GATES; gate++) begin
      compare("scan", gate, "with scan_en high", span(window_length(gate), 0, 0, window_length(gate) - 1,
                                                      window_length(gate) - 1));
    end
    scan_en = 1'b0;
    wait_cycles(READ, 4);
    open_window();
    wait_cycles(READ, TAIL);
    for (int gate = 0; gate < GATES; gate++) compare("scan", gate, "after scan_en falls", quiet(window_length(gate)));
    report_group("scan");

    // Reset one domain at a time
    // Which core gate serves the core side of a neighbor FIFO is not fixed, so those are left out.
    $display("clock control: reset of one domain");
    run_reset(CORE, '1);
    run_reset(READ, station_gates);
    run_reset(WEST, gate_bit(OVR_NBRW), core_gates);
    run_reset(EAST, gate_bit(OVR_NBRE), core_gates);
    run_reset(CFG, '0);
    report_group("domain resets");

    // Check for a second edge within one source cycle
    for (int gate = 0; gate < GATES; gate++) begin
      tally("single edges", double_edges[gate] == 0);
      if (double_edges[gate] != 0) begin
        $error("single edges: %s rose twice within a cycle %0d times", gate_name(gate), double_edges[gate]);
      end
    end
    report_group("single edges");

    total_checks = 0;
    total_failures = 0;
    foreach (groups[i]) begin
      total_checks += checks[groups[i]];
      total_failures += failures[groups[i]];
    end
    if (total_failures == 0) begin
      $display("clock control: %0d checks passed", total_checks);
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL: %0d of %0d checks failed", total_failures, total_checks);
      $fatal(1, "clock control: unit test failed");
    end
  end

endmodule
