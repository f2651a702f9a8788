{
  "top": "station_queue",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/chamber_stage.sv",
    "rtl/queue_writer.sv",
    "rtl/queue_ram.sv",
    "rtl/queue_reader.sv",
    "rtl/station_queue.sv"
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
    }
  ],
  "bench": {
    "top": "readout_router_tb",
    "files": [
      "rtl/drop_counter.sv",
      "rtl/map_ram.sv",
      "rtl/lookup_lane.sv",
      "rtl/neighbor_link.sv",
      "rtl/ownership_filter.sv",
      "rtl/fanout_xbar.sv",
      "rtl/clock_control.sv",
      "rtl/reg_file.sv",
      "rtl/cfg_port.sv",
      "rtl/port_slice.sv",
      "rtl/readout_router.sv",
      "tb/router_model.sv",
      "tb/readout_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_station0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_rd",
      "+test=reset_neighbor",
      "+test=reset_cfg",
      "+test=full",
      "+test=flow",
      "+test=filter",
      "+test=map",
      "+test=override"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/router_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/station_queue.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
