// Lane and neighbor FIFO gate probes

package fifo_watch_pkg;

  import router_pkg::LANES;
  import router_pkg::LANE_FIFO_DEPTH;
  import router_pkg::NEIGHBOR_FIFO_DEPTH;

  localparam int LINKS = 2;
  localparam int SLOT_GATES = LANES * LANE_FIFO_DEPTH;
  localparam int GATES = SLOT_GATES + LINKS * NEIGHBOR_FIFO_DEPTH;
  localparam int FIFOS = LANES + LINKS;
  localparam int PRINT_LIMIT = 20;
  localparam int KIND_LIMIT = 4;

  // Raw pulses per gate, counted at the cell output
  longint pulses [GATES] = '{default: 0};
  longint pulse_ps [GATES] = '{default: -1};
  int     gate_probes [GATES] = '{default: 0};
  int     stray_gates = 0;
  int     slot_checkers = 0;
  int     link_checkers [LINKS] = '{default: 0};
  int     stray_checkers = 0;
  bit     probes_checked = 1'b0;

  // Tallies of the checkers, taken half a cycle after each edge
  longint pulses_at_check [GATES] = '{default: 0};
  longint writes [GATES] = '{default: 0};
  longint pushes [GATES] = '{default: 0};
  int     gates_written [FIFOS] = '{default: 0};
  longint slot_edges = 0;
  longint link_edges = 0;
  longint reset_edges = 0;
  longint shift_edges = 0;
  longint pulses_checked = 0;
  longint full_offers = 0;
  longint full_writes = 0;
  int     failures = 0;
  int     printed = 0;
  int     shown [string];

  // Read the number that follows a tag in a path, -1 if the tag is missing
  function automatic int index_after(string path, string tag);
    int value;
    int digits;
    for (int i = 0; i + tag.len() <= path.len(); i++) begin
      if (path.substr(i, i + tag.len() - 1) == tag) begin
        value = 0;
        digits = 0;
        for (int k = i + tag.len(); k < path.len() && path[k] >= "0" && path[k] <= "9"; k++) begin
          value = 10 * value + int'(path[k] - "0");
          digits++;
        end
        return digits > 0 ? value : -1;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int link_of(string path);
    if (contains(path, "u_link_west.")) return 0;
    if (contains(path, "u_link_east.")) return 1;
    return -1;
  endfunction

  function automatic int slot_gate(int lane, int slot);
    return lane * LANE_FIFO_DEPTH + slot;
  endfunction

  function automatic int entry_gate(int link, int entry);
    return SLOT_GATES + link * NEIGHBOR_FIFO_DEPTH + entry;
  endfunction

  function automatic int fifo_of(int gate);
    if (gate < SLOT_GATES) return gate / LANE_FIFO_DEPTH;
    return LANES + (gate - SLOT_GATES) / NEIGHBOR_FIFO_DEPTH;
  endfunction

  function automatic int fifo_size(int fifo);
    return fifo < LANES ? LANE_FIFO_DEPTH : NEIGHBOR_FIFO_DEPTH;
  endfunction

  function automatic string fifo_name(int fifo);
    if (fifo < LANES) return $sformatf("lane %0d", fifo);
    return fifo == LANES ? "west link" : "east link";
  endfunction

  function automatic string gate_name(int gate);
    if (gate < SLOT_GATES)
      return $sformatf("fifo gate lane %0d slot %0d", gate / LANE_FIFO_DEPTH, gate % LANE_FIFO_DEPTH);
    return $sformatf("fifo gate %s entry %0d", fifo_name(fifo_of(gate)), (gate - SLOT_GATES) % NEIGHBOR_FIFO_DEPTH);
  endfunction

  // Place a gate cell by its path
  // Only the slot gates of the crossbar's lane FIFOs and the entry gates of the two neighbor links
  // are placed. The staging entry gates and the regional gates have probes of their own.
  function automatic int register_gate(string path);
    int lane;
    int slot;
    int link;
    int entry;
    lane = index_after(path, "g_lane[");
    slot = index_after(path, "g_slot[");
    link = link_of(path);
    entry = index_after(path, "g_entry[");
    if (lane >= 0 && slot >= 0) begin
      if (lane < LANES && slot < LANE_FIFO_DEPTH) begin
        gate_probes[slot_gate(lane, slot)]++;
        return slot_gate(lane, slot);
      end
      stray_gates++;
    end else if (link >= 0 && entry >= 0) begin
      if (entry < NEIGHBOR_FIFO_DEPTH) begin
        gate_probes[entry_gate(link, entry)]++;
        return entry_gate(link, entry);
      end
      stray_gates++;
    end
    return -1;
  endfunction

  function automatic bit register_slot_checker();
    slot_checkers++;
    return 1'b1;
  endfunction

  function automatic int register_link_checker(string path);
    int link;
    link = link_of({path, "."});
    if (link < 0) stray_checkers++;
    else link_checkers[link]++;
    return link;
  endfunction

  // Count a failure and decide whether the bench prints it
  // Only the first few of each kind are passed on, so that one gate stuck open neither hides the
  // other kinds nor fills the bench's own print limit.
  function automatic bit count_failure(string kind);
    failures++;
    if (!shown.exists(kind)) shown[kind] = 0;
    if (printed < PRINT_LIMIT && shown[kind] < KIND_LIMIT) begin
      shown[kind]++;
      printed++;
      return 1'b1;
    end
    if (failures == printed + 1) $display("fifo gates: further failures are counted, not shown");
    return 1'b0;
  endfunction

  // Book a checked write, and tell whether it was the last gate of its FIFO to see its first one
  function automatic bit take_write(int gate, bit pushed);
    writes[gate]++;
    if (pushed) pushes[gate]++;
    if (writes[gate] != 1) return 1'b0;
    gates_written[fifo_of(gate)]++;
    return gates_written[fifo_of(gate)] == fifo_size(fifo_of(gate));
  endfunction

endpackage

// Count pulses at a gate cell output
module fifo_gate_probe (input wire clk);

  timeunit 1ns;
  timeprecision 1ps;

  import fifo_watch_pkg::*;

  int gate;

  initial gate = register_gate($sformatf("%m"));

  always @(posedge clk) begin
    if (gate >= 0) begin
      pulses[gate]++;
      pulse_ps[gate] = longint'($floor($realtime * 1000.0 + 0.5));
    end
  end

endmodule

// Model the write side of each lane FIFO from its offers, pushes and pops
module fifo_slot_checker
  import router_pkg::LANES;
  import router_pkg::LANE_FIFO_DEPTH;
(
  input wire             clk,
  input wire             rst_n,
  input wire             scan_en,
  input wire [LANES-1:0] offer,
  input wire [LANES-1:0] push,
  input wire [LANES-1:0] pop,
  input wire [LANES-1:0] lane_full
);

  timeunit 1ns;
  timeprecision 1ps;

  import fifo_watch_pkg::*;

  localparam int NONE = -1;

  bit     active;
  int     count [LANES];
  int     write_index [LANES];
  int     expected_slot [LANES];
  bit     expected_push [LANES];
  string  quiet_reason [LANES];
  longint edge_ps;
  bit     edge_pending;
  bit     edge_in_reset;
  bit     edge_in_shift;

  function automatic void report(string port, string expected, string seen);
    if (count_failure(expected)) readout_router_tb.fail(port, expected, seen);
  endfunction

  function automatic void clear_lanes();
    for (int l = 0; l < LANES; l++) begin
      count[l] = 0;
      write_index[l] = 0;
    end
  endfunction

  initial begin
    active = register_slot_checker();
    edge_pending = 1'b0;
    clear_lanes();
  end

  // Empty every lane while the reset is low
  always @(negedge rst_n) clear_lanes();

  // Predict the slot written at each crossbar edge
  // The slot gate opens for every offer to a lane with room, pushed or not. An offer that the
  // filter drops still writes the free slot, which the lane then overwrites with its next word.
  always @(posedge clk) begin
    if (active) begin
      edge_ps = longint'($floor($realtime * 1000.0 + 0.5));
      edge_pending = 1'b1;
      edge_in_reset = rst_n !== 1'b1;
      edge_in_shift = scan_en !== 1'b0;
      slot_edges++;
      if (edge_in_reset) reset_edges++;
      if (edge_in_shift) shift_edges++;

      for (int l = 0; l < LANES; l++) begin
        bit full;
        bit write;
        expected_slot[l] = NONE;
        expected_push[l] = push[l] === 1'b1;

        if (edge_in_reset) begin
          count[l] = 0;
          write_index[l] = 0;
          quiet_reason[l] = "no pulse (edge in reset)";
          continue;
        end

        full = count[l] == LANE_FIFO_DEPTH;
        write = offer[l] === 1'b1 && !full;
        if (lane_full[l] !== full)
          report($sformatf("lane FIFO %0d", l), $sformatf("lane_full %0d (%0d words held)", full, count[l]),
                 $sformatf("%b", lane_full[l]));
        if (expected_push[l] && !write)
          report($sformatf("lane FIFO %0d", l), "a push only with an offer to a lane with room",
                 full ? "a push to a full lane" : "a push without an offer");
        if (pop[l] === 1'b1 && count[l] == 0)
          report($sformatf("lane FIFO %0d", l), "no pop from an empty lane", "a pop");

        // Name what the edge does for the slots that stay closed
        if (offer[l] === 1'b1 && full) begin
          full_offers++;
          quiet_reason[l] = "no pulse (offer to a full lane)";
        end else if (write) begin
          quiet_reason[l] = $sformatf("no pulse (slot %0d written)", write_index[l]);
        end else if (pop[l] === 1'b1) begin
          quiet_reason[l] = "no pulse (pop only)";
        end else begin
          quiet_reason[l] = "no pulse (idle edge)";
        end

        if (write) expected_slot[l] = write_index[l];
        if (expected_push[l]) write_index[l] = (write_index[l] + 1) % LANE_FIFO_DEPTH;
        if (expected_push[l] && pop[l] !== 1'b1) count[l]++;
        else if (pop[l] === 1'b1 && !expected_push[l] && count[l] > 0) count[l]--;
      end
    end
  end

  // Compare the gate outputs half a cycle later, when every probe of the edge has counted
  always @(negedge clk) begin
    if (active && edge_pending) begin
      edge_pending = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < LANE_FIFO_DEPTH; i++) begin
          int     gate;
          longint seen;
          gate = slot_gate(l, i);
          seen = pulses[gate] - pulses_at_check[gate];
          pulses_at_check[gate] = pulses[gate];

          if (seen > 0 && pulse_ps[gate] != edge_ps)
            report(gate_name(gate), $sformatf("pulses at the crossbar edge of %0d ps", edge_ps),
                   $sformatf("a pulse at %0d ps", pulse_ps[gate]));

          // Book the pulses in shift as writes, since scan_en holds every gate open
          if (edge_in_shift) begin
            for (longint k = 0; k < seen; k++) void'(take_write(gate, 1'b0));
          end else if (expected_slot[l] == i) begin
            if (take_write(gate, expected_push[l]))
              readout_router_tb.note($sformatf("fifo gates: every slot of lane %0d written", l));
            if (seen == 1) pulses_checked++;
            else report(gate_name(gate), expected_push[l] ? "1 pulse (pushed word written)"
                                                          : "1 pulse (offered word written, not pushed)",
                        $sformatf("%0d pulses", seen));
          end else if (seen != 0) begin
            report(gate_name(gate), quiet_reason[l], $sformatf("%0d pulse%s", seen, seen == 1 ? "" : "s"));
          end
        end
      end
    end
  end

endmodule

// Model the write side of a neighbor link FIFO from its input register and full flag
module fifo_entry_checker
  import router_pkg::NEIGHBOR_FIFO_DEPTH;
(
  input wire storage_clk,
  input wire write_rst_n,
  input wire scan_en,
  input wire input_valid,
  input wire full
);

  timeunit 1ns;
  timeprecision 1ps;

  import fifo_watch_pkg::*;

  localparam int NONE = -1;

  int     link;
  int     write_pointer;
  int     expected_entry;
  string  quiet_reason;
  longint edge_ps;
  bit     edge_pending;
  bit     edge_in_reset;
  bit     edge_in_shift;

  function automatic void report(string port, string expected, string seen);
    if (count_failure(expected)) readout_router_tb.fail(port, expected, seen);
  endfunction

  initial begin
    link = register_link_checker($sformatf("%m"));
    edge_pending = 1'b0;
    write_pointer = 0;
  end

  // Rewind the write pointer while the write side reset is low
  always @(negedge write_rst_n) write_pointer = 0;

  // Predict the entry written at each storage edge
  always @(posedge storage_clk) begin
    if (link >= 0) begin
      edge_ps = longint'($floor($realtime * 1000.0 + 0.5));
      edge_pending = 1'b1;
      edge_in_reset = write_rst_n !== 1'b1;
      edge_in_shift = scan_en !== 1'b0;
      expected_entry = NONE;
      link_edges++;
      if (edge_in_reset) reset_edges++;
      if (edge_in_shift) shift_edges++;

      if (edge_in_reset) begin
        write_pointer = 0;
        quiet_reason = "no pulse (edge in reset)";
      end else if (input_valid === 1'b1 && full !== 1'b0) begin
        full_writes++;
        quiet_reason = "no pulse (write refused, FIFO full)";
      end else if (input_valid === 1'b1) begin
        expected_entry = write_pointer;
        quiet_reason = $sformatf("no pulse (entry %0d written)", write_pointer);
        write_pointer = (write_pointer + 1) % NEIGHBOR_FIFO_DEPTH;
      end else begin
        quiet_reason = "no pulse (idle edge)";
      end
    end
  end

  // Compare the gate outputs half a cycle later
  always @(negedge storage_clk) begin
    if (link >= 0 && edge_pending) begin
      edge_pending = 1'b0;
      for (int i = 0; i < NEIGHBOR_FIFO_DEPTH; i++) begin
        int     gate;
        longint seen;
        gate = entry_gate(link, i);
        seen = pulses[gate] - pulses_at_check[gate];
        pulses_at_check[gate] = pulses[gate];

        if (seen > 0 && pulse_ps[gate] != edge_ps)
          report(gate_name(gate), $sformatf("pulses at the storage edge of %0d ps", edge_ps),
                 $sformatf("a pulse at %0d ps", pulse_ps[gate]));

        if (edge_in_shift) begin
          for (longint k = 0; k < seen; k++) void'(take_write(gate, 1'b0));
        end else if (expected_entry == i) begin
          if (take_write(gate, 1'b0))
            readout_router_tb.note($sformatf("fifo gates: every entry of the %s written", fifo_name(fifo_of(gate))));
          if (seen == 1) pulses_checked++;
          else report(gate_name(gate), "1 pulse (word written)", $sformatf("%0d pulses", seen));
        end else if (seen != 0) begin
          report(gate_name(gate), quiet_reason, $sformatf("%0d pulse%s", seen, seen == 1 ? "" : "s"));
        end
      end
    end
  end

endmodule

// Check the probes and totals, and print the summary
module fifo_gate_report;

  timeunit 1ns;
  timeprecision 1ps;

  import router_pkg::LANES;
  import fifo_watch_pkg::*;

  int watched;

  function automatic void report(string port, string expected, string seen);
    if (count_failure(expected)) readout_router_tb.fail(port, expected, seen);
  endfunction

  // Require one probe on every gate and one checker per FIFO bank
  initial begin
    wait (readout_router_tb.run_started);
    watched = 0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_probes[g] == 1) watched++;
      else report(gate_name(g), "one gate cell", $sformatf("%0d", gate_probes[g]));
    end
    if (stray_gates > 0)
      report("fifo gate probes", "every lane slot and link entry gate placed", $sformatf("%0d out of range", stray_gates));
    if (slot_checkers != 1)
      report("fifo gate checker lane FIFOs", "one checker", $sformatf("%0d", slot_checkers));
    for (int k = 0; k < LINKS; k++)
      if (link_checkers[k] != 1)
        report($sformatf("fifo gate checker %s", fifo_name(LANES + k)), "one checker", $sformatf("%0d", link_checkers[k]));
    if (stray_checkers > 0)
      report("fifo gate checkers", "every link checker on the west or east link", $sformatf("%0d outside", stray_checkers));
    readout_router_tb.note($sformatf("fifo gates: %0d of %0d gate cells watched", watched, GATES));
    probes_checked = 1'b1;
  end

  // Compare each gate's pulses with its writes after the verdict
  // The summary lines take the simulator's "- " prefix because the run script reads the last other
  // line as the verdict. A failure here prints an ERROR line, which the script counts as a failed run.
  final begin
    longint slot_writes;
    longint slot_pushes;
    longint entry_writes;
    slot_writes = 0;
    slot_pushes = 0;
    entry_writes = 0;
    if (!probes_checked) report("fifo gate probes", "checked when the run starts", "never checked");
    for (int g = 0; g < GATES; g++) begin
      if (g < SLOT_GATES) begin
        slot_writes += writes[g];
        slot_pushes += pushes[g];
      end else begin
        entry_writes += writes[g];
      end
      if (pulses_at_check[g] != writes[g])
        report(gate_name(g), $sformatf("%0d pulses (writes)", writes[g]), $sformatf("%0d", pulses_at_check[g]));
    end
    if (slot_edges == 0) report("fifo gate checker lane FIFOs", "crossbar clock edges", "none");
    if (link_edges == 0) report("fifo gate checkers", "link storage clock edges", "none");

    for (int g = 0; g < GATES; g++) begin
      if (g < SLOT_GATES)
        $display("- %s: %0d pulses, %0d writes (%0d pushed)", gate_name(g), pulses_at_check[g], writes[g], pushes[g]);
      else
        $display("- %s: %0d pulses, %0d writes", gate_name(g), pulses_at_check[g], writes[g]);
    end
    $display("- fifo gates: %0d of %0d gates watched, %0d pulses checked, %0d lane slot writes (%0d pushed), %0d link entry writes, %0d crossbar and %0d link edges (%0d in reset, %0d in shift), %0d offers to a full lane, %0d writes refused at a full link, %0d failures",
             watched, GATES, pulses_checked, slot_writes, slot_pushes, entry_writes, slot_edges, link_edges,
             reset_edges, shift_edges, full_offers, full_writes, failures);
  end

endmodule

// Built into the gate activity bench only, beside the regional and staging probes
bind sg13g2_slgcp_1 fifo_gate_probe u_fifo_probe (.clk(GCLK));
bind fanout_xbar fifo_slot_checker u_fifo_checker (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .offer(offer),
  .push(push),
  .pop(pop),
  .lane_full(lane_full)
);
bind neighbor_link fifo_entry_checker u_fifo_checker (
  .storage_clk(storage_clk),
  .write_rst_n(write_rst_n),
  .scan_en(scan_en),
  .input_valid(input_valid),
  .full(full)
);
bind readout_router_tb fifo_gate_report u_fifo_report ();
