--- a/rtl/readout_router.sv
+++ b/rtl/readout_router.sv
@@ -108,6 +108,7 @@
   logic [STATIONS-1:0][CHAMBERS-1:0]            st_xoff;
   logic [STATIONS-1:0]                          slice_holding;
   logic                                         run;
+  logic [LANES-1:0]                             lane_disable;
   logic [OVR_BITS-1:0]                          gate_override;
   logic                                         map_busy;
   logic                                         map_strobe_next;
@@ -210,7 +211,7 @@
     .core_clk(core_clk),
     .lane_clk(lane_clk[0]),
     .rst_n(core_side_rst_n),
-    .run(run),
+    .run(run && !lane_disable[0]),
     .cand(lane_cand[0]),
     .cand_valid(lane_cand_valid[0]),
     .map_strobe_next(map_strobe_next),
@@ -233,7 +234,7 @@
     .core_clk(core_clk),
     .lane_clk(lane_clk[1]),
     .rst_n(core_side_rst_n),
-    .run(run),
+    .run(run && !lane_disable[1]),
     .cand(lane_cand[1]),
     .cand_valid(lane_cand_valid[1]),
     .map_strobe_next(map_strobe_next),
@@ -256,7 +257,7 @@
     .core_clk(core_clk),
     .lane_clk(lane_clk[2]),
     .rst_n(core_side_rst_n),
-    .run(run),
+    .run(run && !lane_disable[2]),
     .cand(lane_cand[2]),
     .cand_valid(lane_cand_valid[2]),
     .map_strobe_next(map_strobe_next),
@@ -279,7 +280,7 @@
     .core_clk(core_clk),
     .lane_clk(lane_clk[3]),
     .rst_n(core_side_rst_n),
-    .run(run),
+    .run(run && !lane_disable[3]),
     .cand(lane_cand[3]),
     .cand_valid(lane_cand_valid[3]),
     .map_strobe_next(map_strobe_next),
@@ -379,6 +380,7 @@
     .filter_count_clear(filter_count_clear),
     .stage_full_clear(stage_full_clear),
     .chamber_mask(chamber_mask),
+    .lane_disable(lane_disable),
     .history_live(history_live),
     .station_in_reset(~station_core_rst_n),
     .lane_input_valid(lane_input_valid),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -19,6 +19,7 @@
   output logic                              filter_count_clear,
   output logic [STATIONS-1:0]               stage_full_clear,
   output logic [STATIONS-1:0][CHAMBERS-1:0] chamber_mask,
+  output logic [LANES-1:0]                  lane_disable,
   input  logic                              history_live,
   input  logic [STATIONS-1:0]               station_in_reset,
   input  logic [LANES-1:0]                  lane_input_valid,
@@ -125,6 +126,15 @@
     end
   end
 
+  // Write the lane disables
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_disable <= '0;
+    end else if (write_fire && (access_address == REG_LANE_DISABLE)) begin
+      lane_disable <= access_write_data[LANES-1:0];
+    end
+  end
+
   // Step through a map command
   // The strobe waits for the lanes' address stage to be idle. With RUN at 0 that takes one cycle.
   assign lanes_idle = !(|lane_input_valid);
@@ -300,6 +310,9 @@
       REG_MAP_RDATA_HI: begin
         read_data = map_read_data[63:32];
       end
+      REG_LANE_DISABLE: begin
+        read_data[LANES-1:0] = lane_disable;
+      end
       default: begin
         case (group)
           REG_DROP_LANE_FULL[REG_ADDR_BITS-1:2]: begin
--- a/rtl/router_pkg.sv
+++ b/rtl/router_pkg.sv
@@ -80,7 +80,8 @@
   parameter logic [7:0] REG_DROP_STATION_RESET = 8'h20;
   parameter logic [7:0] REG_DROP_STAGE_FULL = 8'h24;
   parameter logic [7:0] REG_CHAMBER_MASK = 8'h28;
-  parameter logic [31:0] ID_VALUE = 32'h5252_0002;
+  parameter logic [7:0] REG_LANE_DISABLE = 8'h2C;
+  parameter logic [31:0] ID_VALUE = 32'h5252_0003;
   parameter int REG_ADDR_BITS = 8;
   parameter int REG_DATA_BITS = 32;
   parameter int COUNTER_BITS = 16;
