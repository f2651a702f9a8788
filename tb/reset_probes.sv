// Reset probes

package reset_watch_pkg;

  localparam int LANES = router_pkg::LANES;
  localparam int PRINT_LIMIT = 16;
  localparam int KIND_LIMIT = 4;

  int     access_checkers = 0;
  int     pin_checkers [LANES] = '{default: 0};
  int     stray_checkers = 0;
  int     port_checkers = 0;
  int     pointer_checkers = 0;
  longint edge_changes = 0;
  longint taken = 0;
  longint performed = 0;
  longint abandoned = 0;
  longint pin_changes = 0;
  longint core_edges = 0;
  int     failures = 0;
  int     printed = 0;
  int     shown [string];

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  // Count a failure and decide whether it is printed
  // Only the first few of each kind are printed and added to the bench's errors. Every $error
  // counts towards the simulator's error limit, which ends the run, and the bench prints only
  // its first 60 errors.
  function automatic bit count_failure(string kind);
    failures++;
    if (!shown.exists(kind)) shown[kind] = 0;
    if (printed < PRINT_LIMIT && shown[kind] < KIND_LIMIT) begin
      shown[kind]++;
      printed++;
      return 1'b1;
    end
    if (failures == printed + 1) $display("reset probes: further failures are counted, not shown");
    return 1'b0;
  endfunction

endpackage

// Hold the access fields from the take to the access edge W
// The window closes early if the core side enters reset first, because the access is then
// abandoned. A take while the core side is already in reset opens none, because the port's
// own side follows it into reset within two cfg_clk edges and clears the request.
module access_hold_checker
  import router_pkg::REG_ADDR_BITS;
  import router_pkg::REG_DATA_BITS;
(
  input wire                     core_clk,
  input wire                     core_rst_n,
  input wire                     request,
  input wire                     access_pending,
  input wire                     access_done,
  input wire                     access_write,
  input wire [REG_ADDR_BITS-1:0] access_address,
  input wire [REG_DATA_BITS-1:0] access_write_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import reset_watch_pkg::*;

  bit                       held;
  bit [2:0]                 changed;
  longint                   take_ps;
  logic                     taken_write;
  logic [REG_ADDR_BITS-1:0] taken_address;
  logic [REG_DATA_BITS-1:0] taken_data;

  initial begin
    held = 1'b0;
    access_checkers++;
  end

  function automatic void report(string kind, string text);
    if (!count_failure(kind)) return;
    readout_router_tb.errors++;
    $error("%s", text);
  endfunction

  function automatic void check_field(int field, string pin, logic [REG_DATA_BITS-1:0] value,
                                      logic [REG_DATA_BITS-1:0] expected);
    if (!held || changed[field] || value === expected) return;
    changed[field] = 1'b1;
    report(pin, $sformatf("dut.u_cfg_port.%s changed to 0x%0h at %0d ps, before the core side performed the access taken at %0d ps with 0x%0h",
                          pin, value, now_ps(), take_ps, expected));
  endfunction

  // Open the window at the take
  always @(posedge request) begin
    taken++;
    if (core_rst_n !== 1'b1) begin
      abandoned++;
    end else begin
      held = 1'b1;
      changed = '0;
      take_ps = now_ps();
      taken_write = access_write;
      taken_address = access_address;
      taken_data = access_write_data;
    end
  end

  // Flag a change inside the window
  always @(access_write) check_field(0, "access_write", REG_DATA_BITS'(access_write), REG_DATA_BITS'(taken_write));
  always @(access_address) check_field(1, "access_address", REG_DATA_BITS'(access_address), REG_DATA_BITS'(taken_address));
  always @(access_write_data) check_field(2, "access_write_data", access_write_data, taken_data);

  // Close it at W and compare what the core side takes there
  always @(posedge core_clk) begin
    core_edges++;
    if (held && access_pending === 1'b1 && access_done === 1'b1) begin
      held = 1'b0;
      performed++;
      if (access_write !== taken_write || access_address !== taken_address || access_write_data !== taken_data)
        report("performed", $sformatf("dut.u_cfg_port performed the access at core edge W, %0d ps, with access_write %b, access_address 0x%02h, access_write_data 0x%08h, taken at %0d ps with %b, 0x%02h, 0x%08h",
                                      now_ps(), access_write, access_address, access_write_data, take_ps, taken_write,
                                      taken_address, taken_data));
    end
  end

  // Give up an access that the core side's reset abandons
  always @(negedge core_rst_n) begin
    if (held) abandoned++;
    held = 1'b0;
  end

endmodule

// Let the map SRAM pins change only at core_clk edges
// Every driver of these pins is a flop on core_clk or on one of its gates, so in zero-delay
// simulation a change at any other time comes from an asynchronous clear.
module sram_pin_checker
  import router_pkg::MAP_ADDR_BITS;
  import router_pkg::MAP_BITS;
(
  input wire                     core_clk,
  input wire                     men,
  input wire                     wen,
  input wire                     ren,
  input wire [MAP_ADDR_BITS-1:0] address,
  input wire [MAP_BITS-1:0]      data
);

  timeunit 1ns;
  timeprecision 1ps;

  import reset_watch_pkg::*;

  int     lane;
  longint edge_ps;
  string  path;

  initial begin
    edge_ps = -1;
    path = $sformatf("%m");
    lane = -1;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i + 8 <= path.len(); i++)
        if (path.substr(i, i + 7) == $sformatf("u_lane%0d.", k)) lane = k;
    if (lane < 0) stray_checkers++;
    else pin_checkers[lane]++;
  end

  function automatic void check_pin(string pin);
    longint now;
    if (!readout_router_tb.checks_armed) return;
    now = now_ps();
    pin_changes++;
    if (now == edge_ps || !count_failure(pin)) return;
    readout_router_tb.errors++;
    $error("dut.u_lane%0d.u_map_ram.u_sram.%s changed at %0d ps, between core_clk edges (last at %0d ps)",
             lane, pin, now, edge_ps);
  endfunction

  always @(posedge core_clk) edge_ps = now_ps();

  // Check every pin change
  always @(men) check_pin("A_MEN");
  always @(wen) check_pin("A_WEN");
  always @(ren) check_pin("A_REN");
  always @(address) check_pin("A_ADDR");
  always @(data) check_pin("A_DIN");

endmodule

// Let a group of signals change only at edges of a free-running clock
// Used for the queue SRAMs' write ports on core_clk and the neighbor FIFO write pointers on their
// neighbor clock. Their drivers are flops on that clock or on one of its gates, and their resets
// change at its edges even while the gate is closed. A change at any other time in zero-delay
// simulation comes from an asynchronous clear.
module edge_change_checker #(
  parameter int    WIDTH = 1,
  parameter string LABEL = ""
) (
  input wire             clk,
  input wire [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  import reset_watch_pkg::*;

  longint edge_ps;

  initial begin
    edge_ps = -1;
    if (LABEL == "u_sram write port") port_checkers++;
    else pointer_checkers++;
  end

  always @(posedge clk) edge_ps = now_ps();

  // Check every change
  always @(value) begin
    longint now;
    if (readout_router_tb.checks_armed) begin
      now = now_ps();
      edge_changes++;
      if (now != edge_ps && count_failure($sformatf("%m"))) begin
        readout_router_tb.errors++;
        $error("%m.%s changed at %0d ps, between edges of its clock (last at %0d ps)", LABEL, now, edge_ps);
      end
    end
  end

endmodule

// Check that the probes are in place, and print the summary
module reset_probe_report;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_watch_pkg::*;

  bit placed;

  function automatic void report(string port, string expected, string seen);
    if (count_failure(expected)) readout_router_tb.fail(port, expected, seen);
  endfunction

  initial begin
    placed = 1'b0;
    wait (readout_router_tb.run_started);
    // Each group of checkers is bound in full or not at all. The sign-off command's mutant runs
    // read the mutated level flattened, which leaves no submodule to bind to, so those groups are
    // probed in whole-design runs only, and make gate-activity requires every group there.
    if (access_checkers > 1) report("reset probe u_cfg_port", "one access checker or none", $sformatf("%0d", access_checkers));
    for (int k = 0; k < LANES; k++)
      if (pin_checkers[k] != pin_checkers[0])
        report($sformatf("reset probe u_lane%0d map SRAM", k), "as many pin checkers as lane 0", $sformatf("%0d", pin_checkers[k]));
    if (pin_checkers[0] > 1) report("reset probe map SRAM pins", "one pin checker per lane or none", $sformatf("%0d", pin_checkers[0]));
    if (stray_checkers > 0) report("reset probe pin checkers", "every checker in a lane", $sformatf("%0d outside", stray_checkers));
    if (port_checkers != 0 && port_checkers != 8)
      report("reset probe queue SRAM write ports", "eight checkers or none", $sformatf("%0d", port_checkers));
    if (pointer_checkers != 0 && pointer_checkers != 4)
      report("reset probe neighbor FIFO pointers", "four checkers or none", $sformatf("%0d", pointer_checkers));
    placed = 1'b1;
  end

  // Report after the verdict
  // The summary takes the simulator's "- " prefix, because the run script reads the last other
  // line as the verdict. A failure here prints an ERROR line, which fails the run.
  final begin
    if (!placed) report("reset probes", "checked when the run starts", "never checked");
    if (access_checkers == 1 && core_edges == 0) report("reset probe u_cfg_port", "core_clk edges", "none");
    if (access_checkers == 1 && taken == 0) report("reset probe u_cfg_port", "register accesses taken", "none");
    if (pin_checkers[0] == 1 && pin_changes == 0) report("reset probe map SRAM pins", "pin changes", "none");
    if (port_checkers + pointer_checkers > 0 && edge_changes == 0)
      report("reset probe queue SRAM ports and FIFO pointers", "changes", "none");
    $display("- reset probes: %0d access checker, %0d map SRAM pin checkers, %0d queue SRAM write ports and %0d FIFO pointer groups probed, %0d accesses taken, %0d performed, %0d abandoned in a core-side reset, %0d map SRAM pin changes and %0d queue SRAM port and FIFO pointer changes checked, %0d failures",
             access_checkers, LANES * pin_checkers[0], port_checkers, pointer_checkers, taken, performed, abandoned, pin_changes, edge_changes, failures);
  end

endmodule

// Built into the gate activity bench only, beside the gate probes
bind cfg_port access_hold_checker u_access_checker (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .request(request),
  .access_pending(access_pending),
  .access_done(access_done),
  .access_write(access_write),
  .access_address(access_address),
  .access_write_data(access_write_data)
);
bind lookup_lane sram_pin_checker u_pin_checker (
  .core_clk(core_clk),
  .men(u_map_ram.u_sram.A_MEN),
  .wen(u_map_ram.u_sram.A_WEN),
  .ren(u_map_ram.u_sram.A_REN),
  .address(u_map_ram.u_sram.A_ADDR),
  .data(u_map_ram.u_sram.A_DIN)
);
bind readout_router_tb reset_probe_report u_reset_report ();
bind queue_ram edge_change_checker #(
  .WIDTH(2 + 9 + router_pkg::PAYLOAD_BITS),
  .LABEL("u_sram write port")
) u_write_port_checker (
  .clk(readout_router_tb.core_clk),
  .value({u_sram.A_MEN, u_sram.A_WEN, u_sram.A_ADDR, u_sram.A_DIN})
);
bind neighbor_link edge_change_checker #(
  .WIDTH(2 * ($clog2(router_pkg::NEIGHBOR_FIFO_DEPTH) + 1)),
  .LABEL("write_pointer and write_gray")
) u_pointer_checker (
  .clk(write_clk),
  .value({write_pointer, write_gray})
);
bind neighbor_link edge_change_checker #(
  .WIDTH($clog2(router_pkg::NEIGHBOR_FIFO_DEPTH) + 1),
  .LABEL("read_gray_seen")
) u_read_seen_checker (
  .clk(write_clk),
  .value(read_gray_seen)
);

