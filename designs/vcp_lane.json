{
  "top": "vcp_lane",
  "files": [
    "rtl/common/vcp_clock_mux.sv",
    "rtl/common/vcp_icg.sv",
    "rtl/common/vcp_lockup.sv",
    "rtl/common/vcp_reset_sync.sv",
    "rtl/common/vcp_sync.sv",
    "rtl/lane/vcp_lane_assemble.sv",
    "rtl/lane/vcp_lane_config.sv",
    "rtl/lane/vcp_lane_counters.sv",
    "rtl/lane/vcp_lane_coverage.sv",
    "rtl/lane/vcp_lane_cull.sv",
    "rtl/lane/vcp_lane_facing.sv",
    "rtl/lane/vcp_lane_link.sv",
    "rtl/lane/vcp_lane_queue.sv",
    "rtl/lane/vcp_lane_record.sv",
    "rtl/lane/vcp_lane_reset_handshake.sv",
    "rtl/lane/vcp_lane_resets.sv",
    "rtl/lane/vcp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sc",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcp_lane_tb",
    "files": [
      "tb/lane/vcp_lane_ref_pkg.sv",
      "tb/lane/vcp_lane_stim_pkg.sv",
      "tb/lane/vcp_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=5",
      "+test=cull +seed=4",
      "+test=cull +seed=11",
      "+test=flags +seed=5",
      "+test=config +seed=7",
      "+test=queue +seed=7",
      "+test=reset_sc +seed=8",
      "+test=reset_core +seed=1",
      "+test=r7 +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lane/vcp_lane_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vcp_lane/settings.tcl",
    "sdc": [
      "constraints/vcp_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_triangle",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
