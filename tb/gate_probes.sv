// Regional clock gate probes

module gate_probe #(parameter bit ON_CELL = 1'b1) (input wire clk);

  timeunit 1ns;
  timeprecision 1ps;

  import gate_watch_pkg::*;

  int  region;
  int  side;
  int  entry;
  real now;

  initial begin
    region = -1;
    register_entry($sformatf("%m"), ON_CELL, side, entry);
    if (side < 0) register($sformatf("%m"), ON_CELL, region);
  end

  always @(posedge clk) begin
    if (side >= 0) nbr_entry_pulses[side][entry]++;
    if (region >= 0 && (ON_CELL || cell_probes[region] == 0)) begin
      now = $realtime;
      pulse_ps[region] = longint'($floor(now * 1000.0 + 0.5));
      pulses[region]++;
    end
  end

endmodule

// Watch the regional clock gates
// The sign-off bench may not reach inside the design, so these probes are built only into the
// gate activity bench (tb/run.sh with GATE_PROBES=1).
bind sg13g2_slgcp_1 gate_probe #(1'b1) u_gate_probe (.clk(GCLK));
bind station_queue gate_probe #(1'b0) u_core_probe (.clk(core_clk));
bind station_queue gate_probe #(1'b0) u_read_probe (.clk(rd_clk));
bind RM_IHPSG13_1P_512x64_c2_bm_bist gate_probe #(1'b0) u_lane_probe (.clk(A_CLK));
