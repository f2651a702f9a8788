// Control outputs after reset

`timescale 1ns/1ps

module x_check_tb;
  import router_pkg::*;

  localparam realtime SETTLE_NS = 400.0;
  localparam realtime WINDOW_NS = 3000.0;

  logic                       core_clk = 1'b0;
  logic                       rd_clk = 1'b0;
  logic                       nbrw_clk = 1'b0;
  logic                       nbre_clk = 1'b0;
  logic                       cfg_clk = 1'b0;
  logic                       core_rst_n;
  logic                       rd_rst_n;
  logic                       nbrw_rst_n;
  logic                       nbre_rst_n;
  logic                       cfg_rst_n;
  logic                       released;
  logic                       cfg_ack;
  logic [REG_DATA_BITS-1:0]   cfg_rdata;
  logic [REQ_BITS-1:0]        st_req [STATIONS];
  logic [STATIONS-1:0]        st_valid;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic                       checking = 1'b0;
  int                         samples = 0;
  int                         unknown = 0;
  bit                         checked [string];
  bit                         reported [string];

  // Clocks at their own periods, with unrelated phases
  initial forever #4.158 core_clk = ~core_clk;
  initial begin
    #5.001;
    forever #6.238 rd_clk = ~rd_clk;
  end
  initial begin
    #6.003;
    forever #6.238 nbrw_clk = ~nbrw_clk;
  end
  initial begin
    #9.107;
    forever #6.238 nbre_clk = ~nbre_clk;
  end
  initial begin
    #7.011;
    forever #24.95 cfg_clk = ~cfg_clk;
  end

  x_check_resets u_resets (
    .core_rst_n(core_rst_n),
    .rd_rst_n(rd_rst_n),
    .nbrw_rst_n(nbrw_rst_n),
    .nbre_rst_n(nbre_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .released(released)
  );

  // Idle inputs: no candidates, no register access, links ready
  readout_router u_dut (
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
    .tf0_cand('0),
    .tf0_valid(1'b0),
    .tf1_cand('0),
    .tf1_valid(1'b0),
    .nbrw_cand('0),
    .nbrw_valid(1'b0),
    .nbre_cand('0),
    .nbre_valid(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .st0_req(st_req[0]),
    .st0_valid(st_valid[0]),
    .st0_ready(1'b1),
    .st0_xoff('0),
    .st1_req(st_req[1]),
    .st1_valid(st_valid[1]),
    .st1_ready(1'b1),
    .st1_xoff('0),
    .st2_req(st_req[2]),
    .st2_valid(st_valid[2]),
    .st2_ready(1'b1),
    .st2_xoff('0),
    .st3_req(st_req[3]),
    .st3_valid(st_valid[3]),
    .st3_ready(1'b1),
    .st3_xoff('0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Report each unknown signal once
  function automatic void check(input logic [7:0] value, input string name);
    checked[name] = 1'b1;
    if ($isunknown(value)) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("x check: %s is unknown at %0.1f ns", name, $realtime);
      end
    end
  endfunction

  // Sample the control outputs of the top and of each partition
  always @(negedge core_clk or negedge rd_clk or negedge cfg_clk) begin
    if (checking) begin
      samples++;
      check(cfg_ack, "cfg_ack");
      check(st_valid[0], "st0_valid");
      check(st_valid[1], "st1_valid");
      check(st_valid[2], "st2_valid");
      check(st_valid[3], "st3_valid");
      check(u_dut.u_station0.busy, "u_station0.busy");
      check(u_dut.u_station0.rd_busy, "u_station0.rd_busy");
      check(u_dut.u_station0.st_valid, "u_station0.st_valid");
      check(u_dut.u_station0.drop, "u_station0.drop");
      check(u_dut.u_station1.busy, "u_station1.busy");
      check(u_dut.u_station1.rd_busy, "u_station1.rd_busy");
      check(u_dut.u_station1.st_valid, "u_station1.st_valid");
      check(u_dut.u_station1.drop, "u_station1.drop");
      check(u_dut.u_station2.busy, "u_station2.busy");
      check(u_dut.u_station2.rd_busy, "u_station2.rd_busy");
      check(u_dut.u_station2.st_valid, "u_station2.st_valid");
      check(u_dut.u_station2.drop, "u_station2.drop");
      check(u_dut.u_station3.busy, "u_station3.busy");
      check(u_dut.u_station3.rd_busy, "u_station3.rd_busy");
      check(u_dut.u_station3.st_valid, "u_station3.st_valid");
      check(u_dut.u_station3.drop, "u_station3.drop");
    end
  end

  // Stop a reset sequence that never ends
  initial begin
    #20000;
    $display("x check: the resets were not released within 20 us");
    $finish;
  end

  initial begin
    $display("x check: applying and releasing the resets");
    wait (released === 1'b1);
    $display("x check: resets released at %0.1f ns, checking from %0.1f ns", $realtime, $realtime + SETTLE_NS);
    #(SETTLE_NS);
    checking = 1'b1;
    #(WINDOW_NS);
    checking = 1'b0;
    $display("x check: %0d samples of %0d control outputs up to %0.1f ns, %0d unknown", samples, checked.size(),
             $realtime, unknown);
    if (samples == 0) $display("x check: no sample taken");
    else if (unknown == 0) $display("x check: every control output known");
    $finish;
  end

endmodule
