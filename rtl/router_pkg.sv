// Router package

package router_pkg;

  // Sizing
  parameter int STAGE_DEPTH = 12;
  parameter int LANES = 4;
  parameter int STATIONS = 4;
  parameter int CHAMBERS = 8;
  parameter int HISTORY_DEPTH = 16;
  parameter int HISTORY_LIFETIME = 256;
  parameter int LANE_FIFO_DEPTH = 4;
  parameter int NEIGHBOR_FIFO_DEPTH = 8;
  parameter int QUEUE_ENTRIES = 128;

  // Scan chains
  parameter int TOP_SCAN_CHAINS = 11;
  parameter int STATION_SCAN_CHAINS = 2;

  // Candidate fields
  parameter int CAND_BITS = 40;
  parameter int CAND_BC_MSB = 39;
  parameter int CAND_BC_LSB = 28;
  parameter int CAND_INDEX_MSB = 27;
  parameter int CAND_INDEX_LSB = 19;
  parameter int CAND_STATION_MSB = 18;
  parameter int CAND_STATION_LSB = 15;
  parameter int CAND_STRIP_SHIFT_MSB = 14;
  parameter int CAND_STRIP_SHIFT_LSB = 9;
  parameter int CAND_STRIP_WIDEN_MSB = 8;
  parameter int CAND_STRIP_WIDEN_LSB = 6;
  parameter int CAND_WIRE_SHIFT_MSB = 5;
  parameter int CAND_WIRE_SHIFT_LSB = 2;
  parameter int CAND_WIRE_WIDEN_MSB = 1;
  parameter int CAND_WIRE_WIDEN_LSB = 0;
  parameter int BC_BITS = 12;
  parameter int MAP_ADDR_BITS = 9;
  parameter int KEY_BITS = BC_BITS + MAP_ADDR_BITS;

  // Map word fields
  parameter int MAP_BITS = 64;
  parameter int MAP_FIRST_STRIP_LSB = 32;
  parameter int MAP_LAST_STRIP_LSB = 38;
  parameter int MAP_FIRST_WIRE_LSB = 44;
  parameter int MAP_LAST_WIRE_LSB = 48;
  parameter int MAP_OWNER_LSB = 52;
  parameter int STRIP_BITS = 6;
  parameter int WIRE_BITS = 4;

  // Owner codes
  parameter logic [1:0] OWNER_THIS = 2'd0;
  parameter logic [1:0] OWNER_WEST = 2'd1;
  parameter logic [1:0] OWNER_EAST = 2'd2;
  parameter logic [1:0] OWNER_NONE = 2'd3;

  // Station request fields
  parameter int REQ_BITS = 40;
  parameter int PAYLOAD_BITS = 32;
  parameter int REQ_MASK_LSB = 32;
  parameter int REQ_FIRST_STRIP_LSB = 26;
  parameter int REQ_LAST_STRIP_LSB = 20;
  parameter int REQ_FIRST_WIRE_LSB = 16;
  parameter int REQ_LAST_WIRE_LSB = 12;

  // Register addresses
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_CTRL = 8'h01;
  parameter logic [7:0] REG_GATE_OVERRIDE = 8'h02;
  parameter logic [7:0] REG_STATUS = 8'h03;
  parameter logic [7:0] REG_MAP_INDEX = 8'h04;
  parameter logic [7:0] REG_MAP_WDATA_LO = 8'h05;
  parameter logic [7:0] REG_MAP_WDATA_HI = 8'h06;
  parameter logic [7:0] REG_MAP_CMD = 8'h07;
  parameter logic [7:0] REG_MAP_RDATA_LO = 8'h08;
  parameter logic [7:0] REG_MAP_RDATA_HI = 8'h09;
  parameter logic [7:0] REG_DROP_LANE_FULL = 8'h10;
  parameter logic [7:0] REG_DROP_OWNER = 8'h14;
  parameter logic [7:0] REG_DROP_DUPLICATE = 8'h18;
  parameter logic [7:0] REG_DROP_NO_STATION = 8'h1C;
  parameter logic [7:0] REG_DROP_STATION_RESET = 8'h20;
  parameter logic [7:0] REG_DROP_STAGE_FULL = 8'h24;
  parameter logic [7:0] REG_CHAMBER_MASK = 8'h28;
  parameter logic [7:0] REG_LANE_DISABLE = 8'h2C;
  parameter logic [31:0] ID_VALUE = 32'h5252_0003;
  parameter int REG_ADDR_BITS = 8;
  parameter int REG_DATA_BITS = 32;
  parameter int COUNTER_BITS = 16;

  // Gate override bits
  parameter int OVR_STATION_CORE = 0;
  parameter int OVR_LANE = 4;
  parameter int OVR_FILTER = 8;
  parameter int OVR_REGS = 9;
  parameter int OVR_STATION_RD = 10;
  parameter int OVR_NBRW = 14;
  parameter int OVR_NBRE = 15;
  parameter int OVR_BITS = 16;

endpackage
