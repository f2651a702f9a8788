diff -ruN a/rtl/lookup_lane.sv b/rtl/lookup_lane.sv
--- a/rtl/lookup_lane.sv
+++ b/rtl/lookup_lane.sv
@@ -21,7 +21,6 @@
   output logic [MAP_BITS-1:0]          word,
   output logic [KEY_BITS-1:0]          key,
   output logic [1:0]                   owner,
-  output logic [STATIONS-1:0]          stations,
   output logic [STATIONS*CHAMBERS-1:0] masks,
   output logic [PAYLOAD_BITS-1:0]      payload
 );
@@ -124,7 +123,6 @@
   always_comb begin
     for (int s = 0; s < STATIONS; s++) begin
       masks[s*CHAMBERS +: CHAMBERS] = word_cand[CAND_STATION_LSB + s] ? word[s*CHAMBERS +: CHAMBERS] : '0;
-      stations[s] = |masks[s*CHAMBERS +: CHAMBERS];
     end
   end
 
diff -ruN a/rtl/readout_router.sv b/rtl/readout_router.sv
--- a/rtl/readout_router.sv
+++ b/rtl/readout_router.sv
@@ -80,9 +80,10 @@
   logic [LANES-1:0][MAP_BITS-1:0]               lane_word;
   logic [LANES-1:0][KEY_BITS-1:0]               lane_key;
   logic [LANES-1:0][1:0]                        lane_owner;
-  logic [LANES-1:0][STATIONS-1:0]               lane_stations;
   logic [LANES-1:0]                             lane_has_station;
   logic [LANES-1:0][STATIONS-1:0][CHAMBERS-1:0] lane_masks;
+  logic [LANES-1:0][STATIONS-1:0][CHAMBERS-1:0] lane_kept_masks;
+  logic [STATIONS-1:0][CHAMBERS-1:0]            chamber_mask;
   logic [LANES-1:0][PAYLOAD_BITS-1:0]           lane_payload;
   logic [LANES-1:0]                             push;
   logic [LANES-1:0]                             lane_full;
@@ -222,7 +223,6 @@
     .word(lane_word[0]),
     .key(lane_key[0]),
     .owner(lane_owner[0]),
-    .stations(lane_stations[0]),
     .masks(lane_masks[0]),
     .payload(lane_payload[0])
   );
@@ -246,7 +246,6 @@
     .word(lane_word[1]),
     .key(lane_key[1]),
     .owner(lane_owner[1]),
-    .stations(lane_stations[1]),
     .masks(lane_masks[1]),
     .payload(lane_payload[1])
   );
@@ -270,7 +269,6 @@
     .word(lane_word[2]),
     .key(lane_key[2]),
     .owner(lane_owner[2]),
-    .stations(lane_stations[2]),
     .masks(lane_masks[2]),
     .payload(lane_payload[2])
   );
@@ -294,18 +292,21 @@
     .word(lane_word[3]),
     .key(lane_key[3]),
     .owner(lane_owner[3]),
-    .stations(lane_stations[3]),
     .masks(lane_masks[3]),
     .payload(lane_payload[3])
   );
 
-  // Filter and fan out
+  // Remove disabled chambers ahead of the filter
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
-      lane_has_station[l] = |lane_stations[l];
+      for (int s = 0; s < STATIONS; s++) begin
+        lane_kept_masks[l][s] = lane_masks[l][s] & ~chamber_mask[s];
+      end
+      lane_has_station[l] = |lane_kept_masks[l];
     end
   end
 
+  // Filter and fan out
   ownership_filter u_filter (
     .clk(filter_clk),
     .rst_n(core_side_rst_n),
@@ -327,7 +328,7 @@
     .clk(filter_clk),
     .rst_n(core_side_rst_n),
     .push(push),
-    .push_masks(lane_masks),
+    .push_masks(lane_kept_masks),
     .push_payload(lane_payload),
     .station_rst_n(station_core_rst_n),
     .lane_full(lane_full),
@@ -373,6 +374,7 @@
     .history_clear(history_clear),
     .filter_count_clear(filter_count_clear),
     .stage_full_clear(stage_full_clear),
+    .chamber_mask(chamber_mask),
     .history_live(history_live),
     .station_in_reset(~station_core_rst_n),
     .lane_input_valid(lane_input_valid),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -18,6 +18,7 @@
   output logic                              history_clear,
   output logic                              filter_count_clear,
   output logic [STATIONS-1:0]               stage_full_clear,
+  output logic [STATIONS-1:0][CHAMBERS-1:0] chamber_mask,
   input  logic                              history_live,
   input  logic [STATIONS-1:0]               station_in_reset,
   input  logic [LANES-1:0]                  lane_input_valid,
@@ -111,6 +112,19 @@
     end
   end
 
+  // Write the chamber masks
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      chamber_mask <= '0;
+    end else begin
+      for (int s = 0; s < STATIONS; s++) begin
+        if (write_fire && (group == REG_CHAMBER_MASK[REG_ADDR_BITS-1:2]) && (member == 2'(s))) begin
+          chamber_mask[s] <= access_write_data[CHAMBERS-1:0];
+        end
+      end
+    end
+  end
+
   // Step through a map command
   // The strobe waits for the lanes' address stage to be idle. With RUN at 0 that takes one cycle.
   assign lanes_idle = !(|lane_input_valid);
@@ -306,6 +320,9 @@
           REG_DROP_STAGE_FULL[REG_ADDR_BITS-1:2]: begin
             read_data[COUNTER_BITS-1:0] = stage_full_count[member];
           end
+          REG_CHAMBER_MASK[REG_ADDR_BITS-1:2]: begin
+            read_data[CHAMBERS-1:0] = chamber_mask[member];
+          end
           default: begin
           end
         endcase
diff -ruN a/rtl/router_pkg.sv b/rtl/router_pkg.sv
--- a/rtl/router_pkg.sv
+++ b/rtl/router_pkg.sv
@@ -79,7 +79,8 @@
   parameter logic [7:0] REG_DROP_NO_STATION = 8'h1C;
   parameter logic [7:0] REG_DROP_STATION_RESET = 8'h20;
   parameter logic [7:0] REG_DROP_STAGE_FULL = 8'h24;
-  parameter logic [31:0] ID_VALUE = 32'h5252_0001;
+  parameter logic [7:0] REG_CHAMBER_MASK = 8'h28;
+  parameter logic [31:0] ID_VALUE = 32'h5252_0002;
   parameter int REG_ADDR_BITS = 8;
   parameter int REG_DATA_BITS = 32;
   parameter int COUNTER_BITS = 16;
