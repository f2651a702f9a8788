diff -ruN a/tb/readout_router_tb.sv b/tb/readout_router_tb.sv
--- a/tb/readout_router_tb.sv
+++ b/tb/readout_router_tb.sv
@@ -187,6 +187,7 @@
   int          traffic_tf_pct;
   int          traffic_nbr_pct;
   int          traffic_index [$];
+  int          traffic_nbr_index [$];
   bit          traffic_nbr_on [2];
   bit          workload_mode;
   int          workload_cap;
@@ -240,6 +241,13 @@
   int          latency_of [int];
   bit          order_on;
   int          order_log [STATIONS][$];
+  bit          bc_log_on;
+  bit          bc_seen [int];
+  longint      port_transfers [STATIONS][CHAMBERS];
+
+  // Time the chamber mask writes
+  longint      mask_write_edge;
+  longint      ack_rise_ps;
 
   // Convert times
   // Copy $realtime to a real first, because Verilator drops its fraction inside a cast.
@@ -402,6 +410,7 @@
     int cycles;
     longint counts [REGIONS];
     bit map_access;
+    bit mask_access;
     @(negedge cfg_clk);
     counts = pulses;
     map_access = write && addr == REG_MAP_CMD && data[1:0] != 2'b00 && !model.run;
@@ -410,9 +419,11 @@
     cfg_wdata = data;
     cfg_req = 1'b1;
     cycles = 0;
+    mask_access = 1'b0;
     do begin
       @(posedge cfg_clk);
       cycles++;
+      if (cycles == 1) mask_access = take_mask_write(write, addr, data);
       if (cycles > 64) begin
         fail("cfg_ack", "1 within 64 cfg_clk cycles", $sformatf("0 (address 0x%02h)", addr));
         break;
@@ -441,8 +452,48 @@
         break;
       end
     end while (cfg_ack !== 1'b0);
+    if (mask_access) check_mask_ack(mask_write_edge, $sformatf("CHAMBER_MASK[%0d] write", addr - REG_CHAMBER_MASK));
   endtask
 
+  // Schedule a chamber mask write in the model
+  // Called at the cfg_clk edge that takes the access. No core edge coincides with it, so the
+  // write edge is the fourth core edge after now.
+  function automatic bit take_mask_write(bit write, logic [7:0] addr, logic [31:0] data);
+    if (!write || addr < REG_CHAMBER_MASK || addr >= REG_CHAMBER_MASK + STATIONS) return 1'b0;
+    mask_write_edge = core_edges_by(now_ps()) + 4;
+    ack_rise_ps = -1;
+    model.write_chamber_mask(int'(addr - REG_CHAMBER_MASK), data[7:0], mask_write_edge);
+    return 1'b1;
+  endfunction
+
+  // Find the k-th cfg_clk edge after t
+  function automatic longint cfg_edge_after(longint t, int k);
+    longint first;
+    if (t < cfg_start) first = cfg_start;
+    else first = cfg_start + ((t - cfg_start) / (2 * cfg_half) + 1) * 2 * cfg_half;
+    return first + longint'(k - 1) * 2 * cfg_half;
+  endfunction
+
+  function automatic longint cfg_edges_between(longint from_ps, longint to_ps);
+    longint count;
+    count = 0;
+    for (longint t = cfg_edge_after(from_ps, 1); t <= to_ps; t += 2 * cfg_half) count++;
+    return count;
+  endfunction
+
+  // Check that cfg_ack rose at the third cfg_clk edge after the write edge
+  function automatic void check_mask_ack(longint write_edge, string where);
+    longint expected_ps;
+    longint write_ps;
+    write_ps = core_edge_ps(write_edge);
+    expected_ps = cfg_edge_after(write_ps, 3);
+    if (ack_rise_ps != expected_ps)
+      fail($sformatf("cfg_ack (%s)", where),
+           $sformatf("a rise at %0d ps, the third cfg_clk edge after write edge %0d", expected_ps, write_edge),
+           ack_rise_ps < 0 ? "no rise" : $sformatf("a rise at %0d ps, cfg_clk edge %0d after it", ack_rise_ps,
+                                                   cfg_edges_between(write_ps, ack_rise_ps)));
+  endfunction
+
   // Serve long tasks from one process
   // The register port, counter checks and drain waits run here, so that they
   // are not inlined at every call and the C++ build stays short.
@@ -744,6 +795,9 @@
       next_bc = (next_bc + 1) % 4096;
       item.cand = make_cand(next_bc, index, 4'hF, random_range(-4, 4), random_range(0, 3),
                             random_range(-2, 2), random_range(0, 1));
+    end else if (lane >= 2 && traffic_nbr_index.size() > 0) begin
+      index = traffic_nbr_index[random_range(0, traffic_nbr_index.size() - 1)];
+      item.cand = random_cand(index);
     end else begin
       if (traffic_index.size() == 0) return item;
       index = traffic_index[random_range(0, traffic_index.size() - 1)];
@@ -953,6 +1007,8 @@
   function automatic void take_transfer(int s, logic [39:0] req, logic [7:0] xoff);
     copy_c copy;
     int c;
+    if (bc_log_on) bc_seen[s * 4096 + int'(req[11:0])] = 1'b1;
+    for (int k = 0; k < CHAMBERS; k++) port_transfers[s][k] += req[32 + k];
     copy = model.match_transfer(s, req);
     if (copy == null) begin
       fail($sformatf("st%0d_req", s), {"a request the model expects next in its chamber and lane, heads:",
@@ -1019,6 +1075,8 @@
   ack_needs_request : assert property (@(posedge cfg_clk) disable iff (!checks_armed) $rose(cfg_ack) |-> $past(cfg_req))
     else fail("cfg_ack", "a rise only at an edge where cfg_req is 1", "a rise with cfg_req at 0");
 
+  always @(posedge cfg_ack) ack_rise_ps = now_ps();
+
   always @(posedge cfg_clk) begin
     cfg_edge_ps = now_ps();
     if (core_rst_n !== 1'b1) core_low_cfg_edges++;
@@ -1426,6 +1484,54 @@
     end
   endtask
 
+  // Write a chamber mask
+  task automatic mask_write(int s, logic [31:0] value);
+    reg_write(8'(REG_CHAMBER_MASK + s), value);
+  endtask
+
+  // Find the latest candidate of a lane
+  function automatic candidate_c find_candidate(int lane, logic [39:0] cand);
+    candidate_c found;
+    int best;
+    found = null;
+    best = -1;
+    foreach (model.by_id[id]) begin
+      if (model.by_id[id].lane == lane && model.by_id[id].cand == cand && id > best) begin
+        best = id;
+        found = model.by_id[id];
+      end
+    end
+    return found;
+  endfunction
+
+  // Count every transfer at a station port, expected or not
+  function automatic longint station_transfers(int s);
+    longint total;
+    total = 0;
+    for (int c = 0; c < CHAMBERS; c++) total += port_transfers[s][c];
+    return total;
+  endfunction
+
+  // Report copies still on their way to one station and chamber
+  function automatic bit chamber_busy(int s, int c);
+    if (model.outstanding(s, c) > 0 || model.staging[s][c].size() > 0) return 1'b1;
+    foreach (model.granted[i]) if (model.granted[i].station == s && model.granted[i].chamber == c) return 1'b1;
+    for (int l = 0; l < LANES; l++)
+      for (int i = 0; i < model.lane_fifo[l].size(); i++)
+        if (model.lane_fifo[l][i].cand.req.mask[s][c] && model.lane_fifo[l][i].pending[s]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic wait_chamber_idle(int s, int c, string where);
+    int cycles;
+    cycles = 0;
+    while (chamber_busy(s, c) && cycles < 2000) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (chamber_busy(s, c)) fail($sformatf("st%0d chamber %0d (%s)", s, c, where), "earlier copies sent", "some still waiting");
+  endtask
+
   // Run the sustained load
   task automatic run_workload();
     int list [$];
@@ -1497,6 +1603,7 @@
     int odd;
     logic [39:0] cand;
     logic [7:0] mask;
+    logic [7:0] kept_masks [3] = '{8'h0F, 8'h01, 8'h7E};
     void'(indices_from(MAP_SINGLE, 8, list));
     void'(indices_from(MAP_PAIR, 5, list));
     list.push_back(MAP_LOW4);
@@ -1513,6 +1620,16 @@
         wait_drained($sformatf("latency lane %0d index %0d", lane, list[i]), 400);
       end
     end
+
+    // Measure requests to every chamber with some disabled, the same ones at every station
+    foreach (kept_masks[m]) begin
+      for (int s = 0; s < STATIONS; s++) mask_write(s, {24'h0, ~kept_masks[m]});
+      for (int lane = 0; lane < 2; lane++) begin
+        send_at(lane, plain_cand(MAP_ALL, 4'hF), 0);
+        wait_drained($sformatf("latency lane %0d, chambers 0x%02h kept", lane, kept_masks[m]), 400);
+      end
+    end
+    for (int s = 0; s < STATIONS; s++) mask_write(s, 32'h0);
     measure_latency = 1'b0;
 
     worst = 0;
@@ -1595,6 +1712,7 @@
     expect_outcome("repeated key", 1, repeat_cand, OUTCOME_PUSH);
     wait_core(2 * HISTORY_LIFETIME);
     check_counters("end");
+    idle_all_masked();
   endtask
 
   // Step the release phase
@@ -1675,6 +1793,121 @@
     set_run(1'b1);
     check_chamber_order("after core reset");
     check_counters("chamber order");
+    reset_masks();
+  endtask
+
+  // Raise a chamber mask write on the register port
+  task automatic raise_mask_write(int s, logic [7:0] value);
+    @(negedge cfg_clk);
+    cfg_we = 1'b1;
+    cfg_addr = 8'(REG_CHAMBER_MASK + s);
+    cfg_wdata = {24'h0, value};
+    cfg_req = 1'b1;
+  endtask
+
+  // Write a chamber mask across a core reset
+  // Mode 0 raises cfg_req inside the reset and mode 1 just after it. Modes 2 and 3 let the reset
+  // cut a taken write two core edges before and after its write edge, holding cfg_req, and mode 4
+  // cuts it before the write edge and drops cfg_req inside the reset.
+  task automatic mask_across_reset(int s, logic [7:0] value, int mode);
+    longint fall;
+    longint rise;
+    longint take_ps;
+    longint write_edge;
+    int edges;
+
+    if (mode >= 2) begin
+      raise_mask_write(s, value);
+      @(posedge cfg_clk);
+      write_edge = core_edges_by(now_ps()) + 4;
+      model.write_chamber_mask(s, value, write_edge);
+      fall = clear_time(core_edge_ps(write_edge + (mode == 3 ? 2 : -2)) + 1_000);
+    end else begin
+      fall = clear_time(now_ps() + 1);
+    end
+    wait_until_ps(fall);
+    set_pin("core_rst_n", 1'b0);
+    if (mode == 0) begin
+      wait_until_ps(clear_time(fall + 60_000));
+      raise_mask_write(s, value);
+    end
+    if (mode == 4) begin
+      wait_until_ps(clear_time(fall + 60_000));
+      @(negedge cfg_clk);
+      cfg_req = 1'b0;
+      cfg_we = 1'b0;
+    end
+    rise = clear_time(fall + 250_000);
+    wait_until_ps(rise);
+    set_pin("core_rst_n", 1'b1);
+    if (mode == 1) raise_mask_write(s, value);
+
+    if (mode == 4) begin
+      repeat (24) begin
+        @(posedge cfg_clk);
+        if (cfg_ack !== 1'b0) fail("cfg_ack after a core reset with cfg_req low", "0", "1");
+      end
+      return;
+    end
+
+    // Expect the access to be taken at the third cfg_clk edge after the release
+    take_ps = cfg_edge_after(rise, 3);
+    write_edge = core_edges_by(take_ps) + 4;
+    ack_rise_ps = -1;
+    model.write_chamber_mask(s, value, write_edge);
+    edges = 0;
+    do begin
+      @(posedge cfg_clk);
+      edges++;
+    end while (cfg_ack !== 1'b1 && edges < 64);
+    if (cfg_ack !== 1'b1) fail($sformatf("cfg_ack (mask write across a core reset, mode %0d)", mode), "1", "0");
+    @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
+    check_mask_ack(write_edge, $sformatf("CHAMBER_MASK[%0d] write across a core reset, mode %0d", s, mode));
+    note($sformatf("mask write across a core reset, mode %0d: taken at %0d ps, write edge %0d, cfg_ack at %0d ps",
+                   mode, take_ps, write_edge, ack_rise_ps));
+  endtask
+
+  // Send chamber c to every station, then chamber s to station s alone
+  task automatic send_mask_probes(string where);
+    for (int k = 0; k < 8; k++) plan_track(k % 2, plain_cand(MAP_SINGLE + k, 4'hF));
+    for (int s = 0; s < STATIONS; s++) plan_track(s % 2, plain_cand(MAP_SINGLE + s, 4'(1 << s)));
+    wait_drained(where);
+    check_counters(where);
+  endtask
+
+  // Write chamber masks across core resets
+  task automatic reset_masks();
+    logic [7:0] values [STATIONS] = '{8'h81, 8'h42, 8'h24, 8'h18};
+    longint fall;
+    longint rise;
+    logic [7:0] expected;
+
+    note("chamber masks cleared by a core reset");
+    for (int s = 0; s < STATIONS; s++) mask_write(s, {24'h0, values[s]});
+    send_mask_probes("masks before the core reset");
+    fall = clear_time(now_ps() + 1);
+    wait_until_ps(fall);
+    set_pin("core_rst_n", 1'b0);
+    rise = clear_time(fall + 250_000);
+    wait_until_ps(rise);
+    set_pin("core_rst_n", 1'b1);
+    wait_core(20);
+    for (int s = 0; s < STATIONS; s++) reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0, $sformatf("CHAMBER_MASK[%0d] after a core reset", s));
+    set_run(1'b1);
+    send_mask_probes("masks cleared by a core reset");
+
+    for (int mode = 0; mode < 5; mode++) begin
+      note($sformatf("chamber mask write across a core reset, mode %0d", mode));
+      mask_across_reset(mode % STATIONS, values[mode % STATIONS], mode);
+      for (int s = 0; s < STATIONS; s++) begin
+        expected = (s == mode % STATIONS && mode != 4) ? values[s] : 8'h00;
+        reg_expect(8'(REG_CHAMBER_MASK + s), {24'h0, expected}, $sformatf("CHAMBER_MASK[%0d] after mode %0d", s, mode));
+      end
+      set_run(1'b1);
+      send_mask_probes($sformatf("mask write across a core reset, mode %0d", mode));
+    end
   endtask
 
   // Reset the read side alone
@@ -2483,6 +2716,177 @@
     map_write_running(MAP_MIXED + 2, old_word);
     wait_drained("RUN 0");
     check_counters("filter");
+    filter_masks();
+  endtask
+
+  // Stream one request per core edge across a chamber mask write to station 0
+  // Lane 0 sends chamber 0 of station 0 alone and lane 1 chamber 0 of stations 0 and 2, on
+  // alternate edges, so that the first decision edge with the new mask shows at station 0's port.
+  task automatic mask_edge_stream(logic [7:0] value, string where);
+    logic [39:0] stream [$];
+    candidate_c item;
+    bit old_off;
+    bit seen;
+    longint write_edge;
+    longint first_edge;
+    longint last_edge;
+    longint last_old;
+    longint first_new;
+    int lane_at_write;
+    bit mixed;
+
+    old_off = model.chamber_mask[0][0];
+    if (old_off == value[0]) fail($sformatf("model check: %s", where), "a change of chamber 0", "none");
+    bc_seen.delete();
+    bc_log_on = 1'b1;
+    for (int k = 0; k < 28; k++) begin
+      stream.push_back(k % 2 ? plain_cand(MAP_SINGLE, 4'b0101) : plain_cand(MAP_S0_C0, 4'h1));
+      plan_track(k % 2, stream[k]);
+      plan_track_gap(1 - k % 2, 1);
+    end
+    mask_write(0, {24'h0, value});
+    write_edge = mask_write_edge;
+    wait_drained(where);
+    bc_log_on = 1'b0;
+
+    // Read the boundary off station 0's port
+    first_edge = -1;
+    last_edge = -1;
+    last_old = -1;
+    first_new = -1;
+    lane_at_write = -1;
+    mixed = 1'b0;
+    foreach (stream[k]) begin
+      item = find_candidate(k % 2, stream[k]);
+      if (item == null || item.decide_edge < 0) continue;
+      if (item.decide_edge == write_edge) lane_at_write = k % 2;
+      if (first_edge < 0) first_edge = item.decide_edge;
+      last_edge = item.decide_edge;
+      seen = bc_seen.exists(int'(stream[k][39:28]));
+      if (seen == !old_off) begin
+        if (first_new >= 0) mixed = 1'b1;
+        last_old = item.decide_edge;
+      end else if (first_new < 0) begin
+        first_new = item.decide_edge;
+      end
+    end
+    if (first_edge >= write_edge || last_edge <= write_edge + 1)
+      fail($sformatf("model check: %s", where), $sformatf("decisions around write edge %0d", write_edge),
+           $sformatf("edges %0d to %0d", first_edge, last_edge));
+    note($sformatf("%s: write edge %0d (lane %0d decides there), old mask seen up to decision edge %0d, new from %0d",
+                   where, write_edge, lane_at_write, last_old, first_new));
+    if (mixed || last_old != write_edge || first_new != write_edge + 1)
+      fail($sformatf("st0_req chamber mask edge (%s)", where),
+           $sformatf("old mask up to decision edge %0d, new from %0d", write_edge, write_edge + 1),
+           $sformatf("old up to %0d, new from %0d%s", last_old, first_new, mixed ? ", interleaved" : ""));
+  endtask
+
+  // Apply chamber masks at the filter
+  task automatic filter_masks();
+    logic [39:0] key;
+    logic [39:0] fresh;
+    logic [39:0] cand;
+    candidate_c item;
+    longint push_edge;
+    longint masked_edge;
+    int full_seen;
+
+    note("chamber mask write edge with RUN at 1");
+    mask_edge_stream(8'h01, "station 0 chamber 0 disabled");
+    mask_edge_stream(8'h00, "station 0 chamber 0 enabled");
+    mask_edge_stream(8'hFF, "station 0 disabled");
+    mask_edge_stream(8'hFE, "station 0 chamber 0 enabled alone");
+    mask_write(0, 32'h0);
+    check_counters("mask write edge");
+
+    // Send a live key, then again with its only chamber disabled, with sixteen other disabled keys
+    note("disabled chambers of a key live in the history");
+    key = plain_cand(MAP_S3_C5, 4'hF);
+    plan_track(0, key);
+    wait_plans();
+    wait_core(8);
+    expect_outcome("key before the mask", 0, key, OUTCOME_PUSH);
+    push_edge = find_candidate(0, key).decide_edge;
+    mask_write(3, 32'h20);
+    fresh = plain_cand(MAP_S3_C5, 4'hF);
+    plan_track(1, key);
+    plan_track(0, fresh);
+    for (int k = 0; k < HISTORY_DEPTH; k++) plan_track(k % 2, plain_cand(MAP_S3_C5, 4'hF));
+    wait_plans();
+    wait_core(8);
+    expect_outcome("live key with its chambers disabled", 1, key, OUTCOME_NO_STATION);
+    expect_outcome("new key with its chambers disabled", 0, fresh, OUTCOME_NO_STATION);
+    masked_edge = find_candidate(1, key).decide_edge;
+    mask_write(3, 32'h0);
+    plan_track(0, key);
+    plan_track(1, fresh);
+    wait_plans();
+    wait_core(8);
+    if (model.edge_now - push_edge > HISTORY_LIFETIME - 20)
+      fail("model check: masked key", "a repeat inside the key's lifetime", $sformatf("%0d edges", model.edge_now - push_edge));
+    expect_outcome("live key after eighteen disabled requests", 0, key, OUTCOME_DUPLICATE);
+    expect_outcome("disabled key sent again", 1, fresh, OUTCOME_PUSH);
+
+    // Repeat the key once its push has expired but its disabled copy would still live
+    while (model.edge_now < push_edge + HISTORY_LIFETIME - 3) @(posedge core_clk);
+    plan_track(1, key);
+    wait_plans();
+    wait_core(8);
+    item = find_candidate(1, key);
+    if (item.decide_edge < push_edge + HISTORY_LIFETIME || item.decide_edge >= masked_edge + HISTORY_LIFETIME)
+      fail("model check: key after its lifetime", $sformatf("a decision at edges %0d to %0d", push_edge + HISTORY_LIFETIME,
+           masked_edge + HISTORY_LIFETIME - 1), $sformatf("%0d", item.decide_edge));
+    expect_outcome("key after its push expired", 1, key, OUTCOME_PUSH);
+    wait_drained("masked keys");
+    check_counters("masked keys");
+
+    // Fill lane 0 as in the same-edge check, with the key's only chamber disabled
+    note("disabled chambers at a full lane FIFO");
+    mask_write(3, 32'h20);
+    full_seen = 0;
+    for (int parity = 0; parity < 4; parity++) begin
+      cand = plain_cand(MAP_S3_C5, 4'hF);
+      for (int k = 0; k < 30; k++) begin
+        plan_track(0, k == 20 + parity ? cand : plain_cand(MAP_S0_C0, 4'h1));
+        if (k % 2 == 0) plan_track(1, plain_cand(MAP_S0_C3, 4'h1));
+        else plan_track_gap(1, 1);
+      end
+      wait_drained("disabled key at a full lane");
+      expect_outcome("disabled key at a full lane", 0, cand, OUTCOME_NO_STATION);
+      item = find_candidate(0, cand);
+      if (item != null && item.fifo_before >= LANE_FIFO_DEPTH) full_seen++;
+    end
+    if (full_seen == 0) fail("model check: disabled key at a full lane", "lane 0 full at its decision at least once", "never");
+    mask_write(3, 32'h0);
+
+    // Congest lane 0 across the write, so that requests decided with the old mask still wait in its FIFO
+    note("lane FIFO backlog across a mask write");
+    for (int k = 0; k < 40; k++) begin
+      plan_track(0, plain_cand(MAP_S0_C0, 4'h1));
+      if (k % 2 == 0) plan_track(1, plain_cand(MAP_S0_C3, 4'h1));
+      else plan_track_gap(1, 1);
+    end
+    mask_write(0, 32'h01);
+    item = null;
+    foreach (model.by_id[id])
+      if (model.by_id[id].lane == 0 && model.by_id[id].outcome == OUTCOME_PUSH && model.by_id[id].decide_edge <= mask_write_edge)
+        item = model.by_id[id];
+    if (item == null || item.fifo_before < 2)
+      fail("model check: lane FIFO backlog", "two earlier requests in lane 0's FIFO at the write edge", "fewer");
+    wait_drained("lane FIFO backlog");
+    mask_write(0, 32'h0);
+
+    // Hold copies in the queues with xoff, disable their chambers, then release them
+    note("queued copies across a mask write");
+    set_xoff(0, 8'hFF);
+    for (int k = 0; k < 4; k++) plan_track(k % 2, plain_cand(MAP_ALL, 4'h1));
+    wait_plans();
+    wait_core(40);
+    mask_write(0, 32'hFF);
+    set_xoff(0, 8'h00);
+    wait_drained("queued copies");
+    mask_write(0, 32'h0);
+    check_counters("chamber masks at the filter");
   endtask
 
   // Write the map while running
@@ -2497,7 +2901,8 @@
   task automatic run_map();
     logic [63:0] words [4];
     logic [31:0] data;
-    int addresses [$] = '{8'h0A, 8'h0B, 8'h0F, 8'h28, 8'h2F, 8'h40, 8'h80, 8'hFF};
+    int addresses [$] = '{8'h0A, 8'h0B, 8'h0F, 8'h2C, 8'h2F, 8'h40, 8'h80, 8'hFF};
+    logic [7:0] masks [STATIONS] = '{8'h3C, 8'hC3, 8'h5A, 8'hA5};
 
     note("reset values");
     reg_expect(REG_ID, ID_VALUE, "ID");
@@ -2510,6 +2915,7 @@
     reg_expect(REG_MAP_CMD, 32'h0, "MAP_CMD");
     reg_expect(REG_MAP_RDATA_LO, 32'h0, "MAP_RDATA_LO");
     reg_expect(REG_MAP_RDATA_HI, 32'h0, "MAP_RDATA_HI");
+    for (int s = 0; s < STATIONS; s++) reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0, $sformatf("CHAMBER_MASK[%0d]", s));
     check_counters("reset");
 
     note("register widths");
@@ -2534,6 +2940,20 @@
     end
     reg_expect(REG_GATE_OVERRIDE, 32'h0, "GATE_OVERRIDE after unlisted writes");
 
+    note("chamber mask read-back");
+    for (int s = 0; s < STATIONS; s++) begin
+      mask_write(s, 32'hFFFF_FFFF);
+      reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0000_00FF, $sformatf("CHAMBER_MASK[%0d] after writing all ones", s));
+      mask_write(s, 32'h0);
+    end
+    for (int s = 0; s < STATIONS; s++) mask_write(s, {24'hA5A5A5, masks[s]});
+    for (int s = 0; s < STATIONS; s++)
+      reg_expect(8'(REG_CHAMBER_MASK + s), {24'h0, masks[s]}, $sformatf("CHAMBER_MASK[%0d] with every mask written", s));
+    reg_expect(REG_ID, ID_VALUE, "ID after the mask writes");
+    reg_expect(REG_GATE_OVERRIDE, 32'h0, "GATE_OVERRIDE after the mask writes");
+    for (int s = 0; s < STATIONS; s++) mask_write(s, 32'h0);
+    for (int s = 0; s < STATIONS; s++) reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0, $sformatf("CHAMBER_MASK[%0d] cleared", s));
+
     note("map write and read-back of every copy");
     words[0] = make_word(32'hDEAD_BEEF, 63, 0, 15, 0, 3, 10'h3FF);
     words[1] = 64'h0123_4567_89AB_CDEF;
@@ -2574,6 +2994,7 @@
     for (int i = 0; i < 6; i++) map_write(MAP_MIXED + 1 + i, std_word(MAP_MIXED + 1 + i));
     map_write(MAP_OWNER_EAST, std_word(MAP_OWNER_EAST));
     map_write(MAP_NO_STATION, std_word(MAP_NO_STATION));
+    mask_write(3, 32'hF0);
     set_run(1'b1);
     for (int lane = 0; lane < LANES; lane++) begin
       send_at(lane, random_cand(MAP_MIXED + lane), 1);
@@ -2585,6 +3006,7 @@
     cand_dup();
     wait_drained("lookups");
     check_counters("lookups");
+    mask_write(3, 32'h0);
 
     note("counters clear on write");
     clear_each_counter();
@@ -2602,6 +3024,141 @@
     wait_plans();
   endtask
 
+  // Change chamber masks under random traffic
+  // The neighbor lanes send only words without a chamber of stations 1 and 2, because their
+  // requests reach the filter at a phase-dependent edge.
+  task automatic traffic_masks();
+    longint chamber_count;
+    longint station_count;
+    set_run(1'b0);
+    load_map('{MAP_S0_C0, MAP_S0_C3, MAP_S3_C5});
+    set_run(1'b1);
+    use_indices('{MAP_MIXED, MAP_MIXED + 2, MAP_MIXED + 4, MAP_MIXED + 5, MAP_MIXED + 7, MAP_MIXED + 9});
+    traffic_nbr_index = '{MAP_S0_C0, MAP_S0_C3, MAP_S3_C5};
+    traffic(1'b1, 30, 30);
+    wait_core(200);
+
+    note("station 1 chamber 0 disabled in mid-traffic");
+    mask_write(1, 32'h01);
+    wait_chamber_idle(1, 0, "after the mask write");
+    chamber_count = port_transfers[1][0];
+    station_count = station_transfers(1);
+    wait_core(400);
+    if (port_transfers[1][0] != chamber_count)
+      fail("st1_req chamber 0 disabled", "no transfer", $sformatf("%0d", port_transfers[1][0] - chamber_count));
+    if (station_transfers(1) == station_count) fail("st1_req other chambers", "transfers", "none");
+
+    note("station 2 disabled in mid-traffic");
+    mask_write(2, 32'hFF);
+    for (int c = 0; c < CHAMBERS; c++) wait_chamber_idle(2, c, "after the mask write");
+    station_count = station_transfers(2);
+    wait_core(400);
+    if (station_transfers(2) != station_count) fail("st2_req disabled", "no transfer", $sformatf("%0d", station_transfers(2) - station_count));
+
+    note("masks cleared in mid-traffic");
+    chamber_count = port_transfers[1][0];
+    station_count = station_transfers(2);
+    mask_write(1, 32'h0);
+    mask_write(2, 32'h0);
+    wait_core(400);
+    if (port_transfers[1][0] == chamber_count) fail("st1_req chamber 0 enabled again", "transfers", "none");
+    if (station_transfers(2) == station_count) fail("st2_req enabled again", "transfers", "none");
+    traffic(1'b0);
+    traffic_nbr_index.delete();
+    wait_drained("masks in traffic");
+    check_counters("masks in traffic");
+  endtask
+
+  // Disable every chamber of every station
+  // Every request but the owner's is then a no-station drop, and nothing reaches a station or
+  // the history, so no station gate may open.
+  task automatic idle_all_masked();
+    logic [39:0] sent [LANES][$];
+    logic [39:0] owners [LANES];
+    logic [39:0] cand;
+    logic [39:0] single;
+    longint counts [REGIONS];
+    longint count_start [STATIONS];
+
+    set_run(1'b0);
+    load_map('{MAP_S0_C0});
+    set_run(1'b1);
+    note("every chamber of every station disabled");
+    for (int s = 0; s < STATIONS; s++) mask_write(s, 32'hFF);
+    wait_core(40);
+    counts = pulses;
+    for (int s = 0; s < STATIONS; s++) count_start[s] = station_transfers(s);
+
+    // Send each lane its own number of requests, a repeated key, and a key on both track-finder lanes at one edge
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int k = 0; k < lane + 2; k++) begin
+        sent[lane].push_back(plain_cand(MAP_MIXED + (lane + k) % 10, 4'hF));
+        send_at(lane, sent[lane][k], 2 * k + 1);
+      end
+      cand = plain_cand(MAP_MIXED + 9 - lane, 4'hF);
+      sent[lane].push_back(cand);
+      send_at(lane, cand, 12);
+      send_at(lane, cand, 3);
+      owners[lane] = plain_cand(MAP_OWNER_WEST, 4'hF);
+      send_at(lane, owners[lane], 16);
+      wait_core(30);
+    end
+    wait_plans();
+    cand = plain_cand(MAP_MIXED + 6, 4'hF);
+    single = plain_cand(MAP_S0_C0, 4'h1);
+    plan_track(0, cand);
+    plan_track(1, cand);
+    plan_track(0, single);
+    sent[0].push_back(cand);
+    sent[0].push_back(single);
+    sent[1].push_back(cand);
+    wait_plans();
+    wait_core(40);
+
+    foreach (sent[lane])
+      foreach (sent[lane][k]) expect_outcome($sformatf("lane %0d request with every chamber disabled", lane), lane, sent[lane][k], OUTCOME_NO_STATION);
+    foreach (owners[lane]) expect_outcome($sformatf("lane %0d owner word with every chamber disabled", lane), lane, owners[lane], OUTCOME_OWNER);
+    for (int lane = 0; lane < LANES; lane++)
+      if (model.count_low[CAUSE_NO_STATION][lane] == 0)
+        fail("model check: every chamber disabled", $sformatf("no-station drops on lane %0d", lane), "none");
+    if (model.history_live()) fail("model check: history with every chamber disabled", "empty", "a live key");
+    check_status(4'h0, 1'b1, "every chamber disabled");
+    for (int s = 0; s < STATIONS; s++)
+      if (station_transfers(s) != count_start[s] || st_valid[s] !== 1'b0)
+        fail($sformatf("st%0d_valid with every chamber disabled", s), "no transfer", $sformatf("%0d transfers", station_transfers(s) - count_start[s]));
+    if (gates_armed) begin
+      for (int s = 0; s < STATIONS; s++) begin
+        if (watched[REGION_STATION + s] && pulses[REGION_STATION + s] != counts[REGION_STATION + s])
+          fail($sformatf("clock gate %s with every chamber disabled", region_name(REGION_STATION + s)), "closed",
+               $sformatf("%0d pulses", pulses[REGION_STATION + s] - counts[REGION_STATION + s]));
+        if (watched[REGION_READ + s] && pulses[REGION_READ + s] != counts[REGION_READ + s])
+          fail($sformatf("clock gate %s with every chamber disabled", region_name(REGION_READ + s)), "closed",
+               $sformatf("%0d pulses", pulses[REGION_READ + s] - counts[REGION_READ + s]));
+      end
+      note("station gates closed while every chamber was disabled");
+    end else begin
+      note("station gates with every chamber disabled not checked: no gate probes");
+    end
+    check_counters("every chamber disabled");
+
+    // Enable station 0 first and resend its key within the lifetime that a push would have given it
+    note("every chamber enabled again");
+    mask_write(0, 32'h0);
+    plan_track(1, single);
+    wait_plans();
+    wait_core(8);
+    expect_outcome("key that was disabled on lane 0", 1, single, OUTCOME_PUSH);
+    for (int s = 1; s < STATIONS; s++) mask_write(s, 32'h0);
+    for (int s = 0; s < STATIONS; s++) reg_expect(8'(REG_CHAMBER_MASK + s), 32'h0, $sformatf("CHAMBER_MASK[%0d] cleared", s));
+    for (int s = 0; s < STATIONS; s++) count_start[s] = station_transfers(s);
+    foreach (sent[lane]) send_at(lane, sent[lane][0], 2 * lane + 1);
+    wait_drained("every chamber enabled again");
+    foreach (sent[lane]) expect_outcome($sformatf("lane %0d request with the masks cleared", lane), lane, sent[lane][0], OUTCOME_PUSH);
+    for (int s = 0; s < STATIONS; s++)
+      if (station_transfers(s) == count_start[s]) fail($sformatf("st%0d_req with the masks cleared", s), "transfers", "none");
+    check_counters("masks cleared");
+  endtask
+
   // Override the clock gates
   task automatic run_override();
     int list [$];
@@ -2625,6 +3182,7 @@
       check_status(4'h0, 1'b1, "idle");
       check_counters($sformatf("override pass %0d", pass));
     end
+    traffic_masks();
   endtask
 
   // Start the selected run
@@ -2663,6 +3221,9 @@
     window_on = 1'b0;
     measure_latency = 1'b0;
     order_on = 1'b0;
+    bc_log_on = 1'b0;
+    mask_write_edge = -1;
+    ack_rise_ps = -1;
     core_low_rd_edges = 0;
     core_low_cfg_edges = 0;
     rd_edges = 0;
@@ -2692,6 +3253,7 @@
         xoff_on[s][c] = 1'b0;
         xoff_after[s][c] = 0;
         chamber_transfers[s][c] = 0;
+        port_transfers[s][c] = 0;
       end
     end
     tf_id = '{0, 0};
diff -ruN a/tb/router_model.sv b/tb/router_model.sv
--- a/tb/router_model.sv
+++ b/tb/router_model.sv
@@ -39,7 +39,8 @@
   localparam logic [7:0]  REG_MAP_RDATA_LO = 8'h08;
   localparam logic [7:0]  REG_MAP_RDATA_HI = 8'h09;
   localparam logic [7:0]  REG_DROP_LANE_FULL = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'h5252_0001;
+  localparam logic [7:0]  REG_CHAMBER_MASK = 8'h28;
+  localparam logic [31:0] ID_VALUE = 32'h5252_0002;
 
   localparam int CAUSES = 6;
   localparam int COUNTER_MAX = 16'hFFFF;
@@ -89,6 +90,12 @@
     int          lane;
   } history_t;
 
+  typedef struct {
+    longint      write_edge;
+    int          station;
+    logic [7:0]  value;
+  } mask_write_t;
+
   // Saturate a bound
   function automatic logic [5:0] saturate(int value, int high);
     if (value < 0) return '0;
@@ -157,6 +164,7 @@
     request_t    req;
     outcome_e    outcome;
     longint      decide_edge;
+    int          fifo_before;
   endclass
 
   // Hold one lane FIFO entry
@@ -167,10 +175,12 @@
 
   class router_model;
 
-    // Keep the map and RUN
+    // Keep the map, RUN and the chamber masks
     logic [63:0] map_word [512];
     bit          map_written [512];
     bit          run;
+    logic [7:0]  chamber_mask [STATIONS];
+    mask_write_t mask_writes [$];
 
     // Keep each counter as a range
     longint      count_low [CAUSES][4];
@@ -216,6 +226,8 @@
     function void reset_core();
       run = 1'b0;
       clear_counters();
+      for (int s = 0; s < STATIONS; s++) chamber_mask[s] = 8'h00;
+      mask_writes.delete();
       history.delete();
       pipeline.delete();
       neighbor_wait.delete();
@@ -272,6 +284,26 @@
       run = value;
     endfunction
 
+    // Write a chamber mask at core edge write_edge
+    // Requests decided at that edge still see the old mask.
+    function void write_chamber_mask(int s, logic [7:0] value, longint write_edge);
+      mask_write_t item;
+      item.write_edge = write_edge;
+      item.station = s;
+      item.value = value;
+      mask_writes.push_back(item);
+    endfunction
+
+    function void apply_masks(longint n);
+      for (int i = 0; i < mask_writes.size(); i++) begin
+        if (mask_writes[i].write_edge < n) begin
+          chamber_mask[mask_writes[i].station] = mask_writes[i].value;
+          mask_writes.delete(i);
+          i--;
+        end
+      end
+    endfunction
+
     // Flush one station
     function void flush_station(int s);
       for (int c = 0; c < CHAMBERS; c++) begin
@@ -377,6 +409,7 @@
       write_queues(n);
       write_staging(n, stage_size);
       grant(n);
+      apply_masks(n);
       decide(n, fifo_size);
       admit_neighbors(n);
     endfunction
@@ -512,6 +545,10 @@
         int match;
         item.req = build_request(item.cand, map_word[item.cand[27:19]]);
         item.decide_edge = n;
+        item.fifo_before = fifo_size[item.lane];
+
+        // Keep only the enabled chambers
+        for (int s = 0; s < STATIONS; s++) item.req.mask[s] &= ~chamber_mask[s];
 
         match = -1;
         foreach (history[h]) begin
