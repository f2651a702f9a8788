// Router reference model

package router_model_pkg;

  // Name the drop causes
  typedef enum int {
    CAUSE_LANE_FULL     = 0,
    CAUSE_OWNER         = 1,
    CAUSE_DUPLICATE     = 2,
    CAUSE_NO_STATION    = 3,
    CAUSE_STATION_RESET = 4,
    CAUSE_STAGE_FULL    = 5
  } cause_e;

  // Fix the interface sizes
  // Only the staging depth is taken from the design's package.
  localparam int LANES = 4;
  localparam int STATIONS = 4;
  localparam int CHAMBERS = 8;
  localparam int HISTORY_DEPTH = 16;
  localparam int HISTORY_LIFETIME = 256;
  localparam int LANE_FIFO_DEPTH = 4;
  localparam int NEIGHBOR_FIFO_DEPTH = 8;
  localparam int QUEUE_ENTRIES = 128;
  localparam int STAGE_DEPTH = router_pkg::STAGE_DEPTH;
  localparam logic [1:0] OWNER_THIS = 2'd0;

  localparam int SCAN_CHAINS = 11;

  // Map the registers
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CTRL = 8'h01;
  localparam logic [7:0]  REG_GATE_OVERRIDE = 8'h02;
  localparam logic [7:0]  REG_STATUS = 8'h03;
  localparam logic [7:0]  REG_MAP_INDEX = 8'h04;
  localparam logic [7:0]  REG_MAP_WDATA_LO = 8'h05;
  localparam logic [7:0]  REG_MAP_WDATA_HI = 8'h06;
  localparam logic [7:0]  REG_MAP_CMD = 8'h07;
  localparam logic [7:0]  REG_MAP_RDATA_LO = 8'h08;
  localparam logic [7:0]  REG_MAP_RDATA_HI = 8'h09;
  localparam logic [7:0]  REG_DROP_LANE_FULL = 8'h10;
  localparam logic [7:0]  REG_CHAMBER_MASK = 8'h28;
  localparam logic [7:0]  REG_LANE_DISABLE = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h5252_0003;

  localparam int CAUSES = 6;
  localparam int COUNTER_MAX = 16'hFFFF;

  // Name the filter outcomes
  typedef enum int {
    OUTCOME_PENDING,
    OUTCOME_PUSH,
    OUTCOME_OWNER,
    OUTCOME_NO_STATION,
    OUTCOME_DUPLICATE,
    OUTCOME_LANE_FULL,
    OUTCOME_IGNORED,
    OUTCOME_DISABLED
  } outcome_e;

  // Name the station states at a grant
  typedef enum int {
    STATION_RUN,
    STATION_LOST,
    STATION_LOST_OR_COUNT,
    STATION_RESET,
    STATION_DELIVER_OR_COUNT
  } station_state_e;

  // Name the copy kinds
  typedef enum int {
    COPY_REQUIRED,
    COPY_OPTIONAL,
    COPY_DELIVER_OR_COUNT
  } copy_kind_e;

  // Neighbor copies reach the filter at a phase-dependent edge, so a
  // duplicate decided within this many edges of a neighbor copy may fall
  // on either lane.
  localparam int NEIGHBOR_ORDER_WINDOW = 8;

  typedef struct packed {
    logic [3:0][7:0] mask;
    logic [31:0]     payload;
    logic [1:0]      owner;
    logic [20:0]     key;
  } request_t;

  typedef struct {
    logic [20:0] key;
    longint      push_edge;
    int          lane;
  } history_t;

  typedef struct {
    longint      write_edge;
    int          station;
    logic [7:0]  value;
  } mask_write_t;

  typedef struct {
    longint      write_edge;
    logic [3:0]  value;
  } lane_write_t;

  // Saturate a bound
  function automatic logic [5:0] saturate(int value, int high);
    if (value < 0) return '0;
    if (value > high) return 6'(high);
    return 6'(value);
  endfunction

  // Build a request
  function automatic request_t build_request(logic [39:0] cand, logic [63:0] word);
    request_t req;
    int strip_shift;
    int strip_widen;
    int wire_shift;
    int wire_widen;
    int first_strip;
    int last_strip;
    int first_wire;
    int last_wire;

    strip_shift = $signed(cand[14:9]);
    strip_widen = int'(cand[8:6]);
    wire_shift = $signed(cand[5:2]);
    wire_widen = int'(cand[1:0]);

    for (int s = 0; s < STATIONS; s++) begin
      req.mask[s] = cand[15 + s] ? word[8*s +: 8] : 8'h00;
    end

    first_strip = int'(word[37:32]) + strip_shift - strip_widen;
    last_strip = int'(word[43:38]) + strip_shift + strip_widen;
    first_wire = int'(word[47:44]) + wire_shift - wire_widen;
    last_wire = int'(word[51:48]) + wire_shift + wire_widen;

    req.payload[31:26] = saturate(first_strip, 63);
    req.payload[25:20] = saturate(last_strip, 63);
    req.payload[19:16] = 4'(saturate(first_wire, 15));
    req.payload[15:12] = 4'(saturate(last_wire, 15));
    req.payload[11:0] = cand[39:28];
    req.owner = word[53:52];
    req.key = cand[39:19];
    return req;
  endfunction

  // Hold one chamber copy
  class copy_c;
    logic [39:0] request;
    int          station;
    int          chamber;
    int          lane;
    int          id;
    int          group;
    longint      sample_edge;
    longint      grant_edge;
    longint      stage_edge;
    longint      write_edge;
    copy_kind_e  kind;
  endclass

  // Hold one candidate
  class candidate_c;
    logic [39:0] cand;
    int          lane;
    int          id;
    longint      sample_edge;
    bit          optional;
    request_t    req;
    outcome_e    outcome;
    longint      decide_edge;
    int          fifo_before;
  endclass

  // Hold one lane FIFO entry
  class lane_entry_c;
    candidate_c  cand;
    logic [3:0]  pending;
  endclass

  class router_model;

    // Keep the map, RUN, the chamber masks and the lane disables
    logic [63:0] map_word [512];
    bit          map_written [512];
    bit          run;
    logic [7:0]  chamber_mask [STATIONS];
    mask_write_t mask_writes [$];
    logic [3:0]  lane_disable;
    lane_write_t lane_writes [$];

    // Keep each counter as a range
    longint      count_low [CAUSES][4];
    longint      count_high [CAUSES][4];
    int          duplicate_flex_out [LANES];
    int          duplicate_flex_in [LANES];

    // Keep lanes, filter and crossbar
    history_t    history [$];
    candidate_c  pipeline [$];
    candidate_c  neighbor_wait [$];
    longint      neighbor_due [$];
    lane_entry_c lane_fifo [LANES][$];
    int          last_grant [STATIONS];
    station_state_e station_state [STATIONS];

    // Keep the stations
    copy_c       granted [$];
    copy_c       staging [STATIONS][CHAMBERS][$];
    int          queue_fill [STATIONS][CHAMBERS];
    int          last_write [STATIONS][2];

    // Expect transfers per station, chamber and lane
    copy_c       expected [STATIONS][CHAMBERS][LANES][$];
    bit          group_delivered [int];
    int          group_station [int];
    int          next_group;

    // Index candidates
    candidate_c  by_id [int];
    longint      edge_now;

    function new();
      for (int i = 0; i < 512; i++) begin
        map_word[i] = '0;
        map_written[i] = 1'b0;
      end
      next_group = 0;
      reset_core();
    endfunction

    // Reset all but the map
    function void reset_core();
      run = 1'b0;
      clear_counters();
      for (int s = 0; s < STATIONS; s++) chamber_mask[s] = 8'h00;
      mask_writes.delete();
      lane_disable = 4'h0;
      lane_writes.delete();
      history.delete();
      pipeline.delete();
      neighbor_wait.delete();
      neighbor_due.delete();
      for (int l = 0; l < LANES; l++) lane_fifo[l].delete();
      for (int s = 0; s < STATIONS; s++) begin
        last_grant[s] = LANES - 1;
        station_state[s] = STATION_RUN;
      end
      empty_stations();
    endfunction

    // Empty every station
    function void empty_stations();
      granted.delete();
      for (int s = 0; s < STATIONS; s++) begin
        for (int c = 0; c < CHAMBERS; c++) begin
          staging[s][c].delete();
          queue_fill[s][c] = 0;
        end
        last_write[s][0] = CHAMBERS / 2 - 1;
        last_write[s][1] = CHAMBERS / 2 - 1;
      end
    endfunction

    function void clear_counters();
      for (int k = 0; k < CAUSES; k++) begin
        for (int i = 0; i < 4; i++) clear_counter(cause_e'(k), i);
      end
    endfunction

    function void clear_counter(cause_e cause, int index);
      count_low[cause][index] = 0;
      count_high[cause][index] = 0;
      if (cause == CAUSE_DUPLICATE) begin
        duplicate_flex_out[index] = 0;
        duplicate_flex_in[index] = 0;
      end
    endfunction

    function void count(cause_e cause, int index, int low_step, int high_step);
      count_low[cause][index] += low_step;
      count_high[cause][index] += high_step;
    endfunction

    // Write the map and RUN
    function void write_map(int index, logic [63:0] word);
      map_word[index] = word;
      map_written[index] = 1'b1;
    endfunction

    function void set_run(bit value);
      if (value && !run) history.delete();
      run = value;
    endfunction

    // Write a chamber mask at core edge write_edge
    // Requests decided at that edge still see the old mask.
    function void write_chamber_mask(int s, logic [7:0] value, longint write_edge);
      mask_write_t item;
      item.write_edge = write_edge;
      item.station = s;
      item.value = value;
      mask_writes.push_back(item);
    endfunction

    function void apply_masks(longint n);
      for (int i = 0; i < mask_writes.size(); i++) begin
        if (mask_writes[i].write_edge < n) begin
          chamber_mask[mask_writes[i].station] = mask_writes[i].value;
          mask_writes.delete(i);
          i--;
        end
      end
    endfunction

    // Write LANE_DISABLE at core edge write_edge
    // A candidate whose lane's first edge is the write edge still sees the old value.
    function void write_lane_disable(logic [3:0] value, longint write_edge);
      lane_write_t item;
      item.write_edge = write_edge;
      item.value = value;
      lane_writes.push_back(item);
    endfunction

    function void apply_lane_writes(longint n);
      for (int i = 0; i < lane_writes.size(); i++) begin
        if (lane_writes[i].write_edge < n) begin
          lane_disable = lane_writes[i].value;
          lane_writes.delete(i);
          i--;
        end
      end
    endfunction

    // Take the value that a cut write left, read back with the lanes quiet
    function void settle_lane_disable(logic [3:0] value);
      lane_writes.delete();
      lane_disable = value;
    endfunction

    // Judge a candidate at its lane's first edge
    function outcome_e lane_verdict(int lane, longint n);
      apply_lane_writes(n);
      if (!run) return OUTCOME_IGNORED;
      if (lane_disable[lane]) return OUTCOME_DISABLED;
      return OUTCOME_PENDING;
    endfunction

    // Flush one station
    function void flush_station(int s);
      for (int c = 0; c < CHAMBERS; c++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int i = 0; i < expected[s][c][l].size(); i++) release_group(expected[s][c][l][i]);
          expected[s][c][l].delete();
        end
        staging[s][c].delete();
        queue_fill[s][c] = 0;
      end
      for (int i = granted.size() - 1; i >= 0; i--) begin
        if (granted[i].station == s) granted.delete(i);
      end
    endfunction

    // Count an undelivered copy
    function void release_group(copy_c copy);
      if (copy.kind == COPY_DELIVER_OR_COUNT && group_delivered.exists(copy.group)) begin
        group_delivered.delete(copy.group);
      end
    endfunction

    // Relax every expectation
    function void relax_all();
      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CHAMBERS; c++)
          for (int l = 0; l < LANES; l++)
            for (int i = 0; i < expected[s][c][l].size(); i++)
              if (expected[s][c][l][i].kind == COPY_REQUIRED) expected[s][c][l][i].kind = COPY_OPTIONAL;
    endfunction

    function void forget_all();
      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CHAMBERS; c++)
          for (int l = 0; l < LANES; l++)
            expected[s][c][l].delete();
      group_delivered.delete();
    endfunction

    // Register a candidate
    function candidate_c make_candidate(int lane, logic [39:0] cand, int id, bit optional);
      candidate_c item = new();
      item.cand = cand;
      item.lane = lane;
      item.id = id;
      item.optional = optional;
      item.outcome = OUTCOME_PENDING;
      item.decide_edge = -1;
      by_id[id] = item;
      return item;
    endfunction

    // Take a track-finder candidate
    // The bench calls this before core_edge() of the edge that samples it.
    function void sample_track(int lane, logic [39:0] cand, int id, bit optional);
      candidate_c item = make_candidate(lane, cand, id, optional);
      item.sample_edge = edge_now + 1;
      item.outcome = lane_verdict(lane, item.sample_edge);
      if (item.outcome == OUTCOME_PENDING) pipeline.push_back(item);
    endfunction

    // Take a neighbor candidate
    function void sample_neighbor(int lane, logic [39:0] cand, int id, bit optional, longint due_edge);
      candidate_c item = make_candidate(lane, cand, id, optional);
      neighbor_wait.push_back(item);
      neighbor_due.push_back(due_edge);
    endfunction

    // Lose waiting neighbor candidates
    function void drop_neighbor_waiting(int lane);
      for (int i = neighbor_wait.size() - 1; i >= 0; i--) begin
        if (neighbor_wait[i].lane == lane) begin
          neighbor_wait[i].outcome = OUTCOME_IGNORED;
          neighbor_wait.delete(i);
          neighbor_due.delete(i);
        end
      end
    endfunction

    // Report a live history key
    function bit history_live();
      foreach (history[i]) if (edge_now - history[i].push_edge < HISTORY_LIFETIME) return 1'b1;
      return 1'b0;
    endfunction

    // Advance one core edge
    function void core_edge();
      int stage_size [STATIONS][CHAMBERS];
      int fifo_size [LANES];
      longint n;

      edge_now++;
      n = edge_now;
      apply_lane_writes(n);

      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CHAMBERS; c++)
          stage_size[s][c] = staging[s][c].size();
      for (int l = 0; l < LANES; l++) fifo_size[l] = lane_fifo[l].size();

      write_queues(n);
      write_staging(n, stage_size);
      grant(n);
      apply_masks(n);
      decide(n, fifo_size);
      admit_neighbors(n);
    endfunction

    // Write the queues
    function void write_queues(longint n);
      for (int s = 0; s < STATIONS; s++) begin
        for (int ram = 0; ram < 2; ram++) begin
          for (int step = 1; step <= CHAMBERS / 2; step++) begin
            int slot;
            int c;
            slot = (last_write[s][ram] + step) % (CHAMBERS / 2);
            c = 2 * slot + ram;
            if (staging[s][c].size() > 0 && staging[s][c][0].stage_edge < n && queue_fill[s][c] < QUEUE_ENTRIES) begin
              copy_c copy = staging[s][c].pop_front();
              copy.write_edge = n;
              queue_fill[s][c]++;
              last_write[s][ram] = slot;
              break;
            end
          end
        end
      end
    endfunction

    // Write the staging FIFOs
    function void write_staging(longint n, int stage_size [STATIONS][CHAMBERS]);
      copy_c keep [$];
      foreach (granted[i]) begin
        copy_c copy = granted[i];
        if (copy.grant_edge >= n) begin
          keep.push_back(copy);
          continue;
        end
        copy.stage_edge = n;
        if (stage_size[copy.station][copy.chamber] >= STAGE_DEPTH) begin
          count(CAUSE_STAGE_FULL, copy.station, 1, 1);
          continue;
        end
        stage_size[copy.station][copy.chamber]++;
        staging[copy.station][copy.chamber].push_back(copy);
        expected[copy.station][copy.chamber][copy.lane].push_back(copy);
      end
      granted = keep;
    endfunction

    // Grant at each station
    function void grant(longint n);
      for (int s = 0; s < STATIONS; s++) begin
        bit take_all;
        take_all = station_state[s] inside {STATION_RESET, STATION_LOST_OR_COUNT};
        for (int step = 1; step <= LANES; step++) begin
          int l;
          lane_entry_c head;
          l = (last_grant[s] + step) % LANES;
          if (lane_fifo[l].size() == 0) continue;
          head = lane_fifo[l][0];
          if (!head.pending[s]) continue;
          head.pending[s] = 1'b0;
          offer(n, s, head.cand);
          if (!take_all) begin
            last_grant[s] = l;
            break;
          end
        end
      end

      for (int l = 0; l < LANES; l++) begin
        if (lane_fifo[l].size() > 0 && lane_fifo[l][0].pending == '0) void'(lane_fifo[l].pop_front());
      end
    endfunction

    // Take one request at a station
    function void offer(longint n, int s, candidate_c item);
      copy_kind_e kind;
      int group;

      case (station_state[s])
        STATION_RESET: begin
          count(CAUSE_STATION_RESET, s, 1, 1);
          return;
        end
        STATION_LOST_OR_COUNT: begin
          count(CAUSE_STATION_RESET, s, 0, 1);
          return;
        end
        STATION_LOST: return;
        default: ;
      endcase

      kind = item.optional ? COPY_OPTIONAL : COPY_REQUIRED;
      group = next_group++;
      if (station_state[s] == STATION_DELIVER_OR_COUNT) begin
        kind = COPY_DELIVER_OR_COUNT;
        count(CAUSE_STATION_RESET, s, 1, 1);
        group_delivered[group] = 1'b0;
        group_station[group] = s;
      end

      for (int c = 0; c < CHAMBERS; c++) begin
        if (item.req.mask[s][c]) begin
          copy_c copy = new();
          copy.request = {8'(1 << c), item.req.payload};
          copy.station = s;
          copy.chamber = c;
          copy.lane = item.lane;
          copy.id = item.id;
          copy.group = group;
          copy.sample_edge = item.sample_edge;
          copy.grant_edge = n;
          copy.stage_edge = -1;
          copy.write_edge = -1;
          copy.kind = kind;
          granted.push_back(copy);
        end
      end
    endfunction

    // Decide at the fourth edge
    function void decide(longint n, int fifo_size [LANES]);
      candidate_c done [$];
      candidate_c keep [$];

      foreach (pipeline[i]) begin
        if (pipeline[i].sample_edge + 3 == n) done.push_back(pipeline[i]);
        else keep.push_back(pipeline[i]);
      end
      pipeline = keep;
      done.sort(item) with (item.lane);

      foreach (done[i]) begin
        candidate_c item = done[i];
        int match;
        item.req = build_request(item.cand, map_word[item.cand[27:19]]);
        item.decide_edge = n;
        item.fifo_before = fifo_size[item.lane];

        // Keep only the enabled chambers
        for (int s = 0; s < STATIONS; s++) item.req.mask[s] &= ~chamber_mask[s];

        match = -1;
        foreach (history[h]) begin
          if (history[h].key == item.req.key && n - history[h].push_edge < HISTORY_LIFETIME) match = h;
        end

        if (item.req.owner != OWNER_THIS) begin
          item.outcome = OUTCOME_OWNER;
          count(CAUSE_OWNER, item.lane, 1, 1);
        end else if (item.req.mask == '0) begin
          item.outcome = OUTCOME_NO_STATION;
          count(CAUSE_NO_STATION, item.lane, 1, 1);
        end else if (match >= 0) begin
          item.outcome = OUTCOME_DUPLICATE;
          count(CAUSE_DUPLICATE, item.lane, 1, 1);
          if ((item.lane >= 2 || history[match].lane >= 2) && history[match].lane != item.lane &&
              n - history[match].push_edge <= NEIGHBOR_ORDER_WINDOW) begin
            duplicate_flex_out[item.lane]++;
            duplicate_flex_in[history[match].lane]++;
          end
        end else if (fifo_size[item.lane] >= LANE_FIFO_DEPTH) begin
          item.outcome = OUTCOME_LANE_FULL;
          count(CAUSE_LANE_FULL, item.lane, 1, 1);
        end else begin
          lane_entry_c entry = new();
          history_t record;
          item.outcome = OUTCOME_PUSH;
          entry.cand = item;
          for (int s = 0; s < STATIONS; s++) entry.pending[s] = item.req.mask[s] != 8'h00;
          lane_fifo[item.lane].push_back(entry);
          record.key = item.req.key;
          record.push_edge = n;
          record.lane = item.lane;
          history.push_back(record);
          if (history.size() > HISTORY_DEPTH) void'(history.pop_front());
        end
      end
    endfunction

    // Admit neighbor entries
    function void admit_neighbors(longint n);
      for (int i = 0; i < neighbor_wait.size(); i++) begin
        if (neighbor_due[i] <= n) begin
          candidate_c item = neighbor_wait[i];
          neighbor_wait.delete(i);
          neighbor_due.delete(i);
          i--;
          item.sample_edge = n;
          item.outcome = lane_verdict(item.lane, n);
          if (item.outcome == OUTCOME_PENDING) pipeline.push_back(item);
        end
      end
    endfunction

    // Match a port transfer
    function copy_c match_transfer(int s, logic [39:0] request);
      int c;
      c = -1;
      for (int k = 0; k < CHAMBERS; k++) if (request[32 + k]) c = k;
      if ($countones(request[39:32]) != 1) return null;

      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < expected[s][c][l].size(); i++) begin
          copy_c copy = expected[s][c][l][i];
          if (copy.request == request) begin
            for (int k = 0; k < i; k++) void'(expected[s][c][l].pop_front());
            void'(expected[s][c][l].pop_front());
            if (copy.kind == COPY_DELIVER_OR_COUNT && group_delivered.exists(copy.group) &&
                !group_delivered[copy.group]) begin
              group_delivered[copy.group] = 1'b1;
              count(CAUSE_STATION_RESET, s, -1, -1);
              require_group(s, copy.group);
            end
            if (queue_fill[s][c] > 0) queue_fill[s][c]--;
            return copy;
          end
          if (copy.kind == COPY_REQUIRED) break;
        end
      end
      return null;
    endfunction

    // Require the rest of a group
    function void require_group(int s, int group);
      for (int c = 0; c < CHAMBERS; c++)
        for (int l = 0; l < LANES; l++)
          for (int i = 0; i < expected[s][c][l].size(); i++)
            if (expected[s][c][l][i].group == group) expected[s][c][l][i].kind = COPY_REQUIRED;
    endfunction

    // Describe a chamber's heads
    function string describe_heads(int s, logic [39:0] request);
      string text;
      int c;
      c = 0;
      for (int k = 0; k < CHAMBERS; k++) if (request[32 + k]) c = k;
      text = "";
      for (int l = 0; l < LANES; l++) begin
        if (expected[s][c][l].size() == 0) continue;
        text = {text, $sformatf(" lane %0d: 0x%010h (%0d waiting)", l, expected[s][c][l][0].request, expected[s][c][l].size())};
      end
      if (text == "") text = " nothing";
      return text;
    endfunction

    // Count missing copies
    function int missing(int s);
      int total = 0;
      for (int c = 0; c < CHAMBERS; c++)
        for (int l = 0; l < LANES; l++)
          for (int i = 0; i < expected[s][c][l].size(); i++)
            if (expected[s][c][l][i].kind == COPY_REQUIRED) total++;
      return total;
    endfunction

    function copy_c first_missing(int s);
      for (int c = 0; c < CHAMBERS; c++)
        for (int l = 0; l < LANES; l++)
          for (int i = 0; i < expected[s][c][l].size(); i++)
            if (expected[s][c][l][i].kind == COPY_REQUIRED) return expected[s][c][l][i];
      return null;
    endfunction

    function int outstanding(int s, int c);
      int total = 0;
      for (int l = 0; l < LANES; l++) total += expected[s][c][l].size();
      return total;
    endfunction

    // Find an overdue copy
    function bit overdue(int s, logic [7:0] xoff, int age);
      for (int c = 0; c < CHAMBERS; c++) begin
        if (xoff[c]) continue;
        for (int l = 0; l < LANES; l++) begin
          if (expected[s][c][l].size() == 0) continue;
          if (expected[s][c][l][0].kind == COPY_REQUIRED && expected[s][c][l][0].write_edge >= 0 &&
              edge_now - expected[s][c][l][0].write_edge > age) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Count waiting neighbor candidates
    function int neighbor_waiting(int lane);
      int total = 0;
      foreach (neighbor_wait[i]) if (neighbor_wait[i].lane == lane) total++;
      return total;
    endfunction

    // Relax one neighbor lane
    // A neighbor reset may lose what its lane took in recently, at a phase-dependent edge.
    function void relax_lane(int lane, longint since_edge);
      foreach (neighbor_wait[i]) if (neighbor_wait[i].lane == lane) neighbor_wait[i].optional = 1'b1;
      foreach (pipeline[i]) if (pipeline[i].lane == lane && pipeline[i].sample_edge >= since_edge) pipeline[i].optional = 1'b1;
      for (int i = 0; i < lane_fifo[lane].size(); i++) if (lane_fifo[lane][i].cand.sample_edge >= since_edge) lane_fifo[lane][i].cand.optional = 1'b1;
      foreach (granted[i]) if (granted[i].lane == lane && granted[i].sample_edge >= since_edge && granted[i].kind == COPY_REQUIRED) granted[i].kind = COPY_OPTIONAL;
      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CHAMBERS; c++)
          for (int i = 0; i < expected[s][c][lane].size(); i++)
            if (expected[s][c][lane][i].sample_edge >= since_edge && expected[s][c][lane][i].kind == COPY_REQUIRED)
              expected[s][c][lane][i].kind = COPY_OPTIONAL;
    endfunction

    // Drop optional leftovers
    function void settle();
      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CHAMBERS; c++)
          for (int l = 0; l < LANES; l++)
            for (int i = expected[s][c][l].size() - 1; i >= 0; i--)
              if (expected[s][c][l][i].kind != COPY_REQUIRED) expected[s][c][l].delete(i);
      group_delivered.delete();
    endfunction

    function bit lanes_idle();
      if (pipeline.size() > 0 || neighbor_wait.size() > 0 || granted.size() > 0) return 1'b0;
      foreach (lane_fifo[l]) if (lane_fifo[l].size() > 0) return 1'b0;
      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CHAMBERS; c++)
          if (staging[s][c].size() > 0) return 1'b0;
      return 1'b1;
    endfunction

    // Fit a counter value
    function bit counter_fits(cause_e cause, int index, int seen, output string range);
      longint low;
      longint high;
      low = count_low[cause][index];
      high = count_high[cause][index];
      if (cause == CAUSE_DUPLICATE) begin
        low -= duplicate_flex_out[index];
        high += duplicate_flex_in[index];
      end
      if (low < 0) low = 0;
      if (low > COUNTER_MAX) low = COUNTER_MAX;
      if (high > COUNTER_MAX) high = COUNTER_MAX;
      if (low == high) range = $sformatf("%0d", low);
      else range = $sformatf("%0d to %0d", low, high);
      return seen >= low && seen <= high;
    endfunction

    function int total_count(cause_e cause, bit high);
      int total = 0;
      for (int i = 0; i < 4; i++) begin
        longint value;
        value = high ? count_high[cause][i] : count_low[cause][i];
        total += value > COUNTER_MAX ? COUNTER_MAX : int'(value);
      end
      return total;
    endfunction

  endclass

endpackage
