{
  "top": "readout_router",
  "files": [
    "build/readout_router_eco2/src/rtl/router_pkg.sv",
    "build/readout_router_eco2/src/rtl/clock_gate.sv",
    "build/readout_router_eco2/src/rtl/sync_2ff.sv",
    "build/readout_router_eco2/src/rtl/reset_sync.sv",
    "build/readout_router_eco2/src/rtl/chamber_stage.sv",
    "build/readout_router_eco2/src/rtl/queue_writer.sv",
    "build/readout_router_eco2/src/rtl/queue_ram.sv",
    "build/readout_router_eco2/src/rtl/queue_reader.sv",
    "build/readout_router_eco2/src/rtl/station_queue.sv",
    "build/readout_router_eco2/src/rtl/drop_counter.sv",
    "build/readout_router_eco2/src/rtl/map_ram.sv",
    "build/readout_router_eco2/src/rtl/lookup_lane.sv",
    "build/readout_router_eco2/src/rtl/neighbor_link.sv",
    "build/readout_router_eco2/src/rtl/ownership_filter.sv",
    "build/readout_router_eco2/src/rtl/fanout_xbar.sv",
    "build/readout_router_eco2/src/rtl/clock_control.sv",
    "build/readout_router_eco2/src/rtl/reg_file.sv",
    "build/readout_router_eco2/src/rtl/cfg_port.sv",
    "build/readout_router_eco2/src/rtl/port_slice.sv",
    "build/readout_router_eco2/src/rtl/readout_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "rd_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "nbrw_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "nbre_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "cfg_clk",
      "period_ns": 49.9,
      "target_ns": 49.9
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "nbrw_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "nbre_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "readout_router_tb",
    "files": [
      "build/readout_router_eco2/src/tb/router_model.sv",
      "build/readout_router_eco2/src/tb/readout_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=lane_edge",
      "+test=lane_reset",
      "+test=lane_idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/readout_router_eco2/src/tb/router_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "station_queue"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/readout_router.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
