{
  "top": "vcp_top",
  "files": [
    "rtl/common/vcp_clock_mux.sv",
    "rtl/common/vcp_icg.sv",
    "rtl/common/vcp_lockup.sv",
    "rtl/common/vcp_reset_sync.sv",
    "rtl/common/vcp_sram_128x64.sv",
    "rtl/common/vcp_sram_256x64.sv",
    "rtl/common/vcp_sram_64x256.sv",
    "rtl/common/vcp_sram_rf128x64.sv",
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
    "rtl/lane/vcp_lane.sv",
    "rtl/top/vcp_alloc_queue.sv",
    "rtl/top/vcp_axi_writer.sv",
    "rtl/top/vcp_fetch.sv",
    "rtl/top/vcp_front.sv",
    "rtl/top/vcp_link_port.sv",
    "rtl/top/vcp_merge.sv",
    "rtl/top/vcp_prim_blocks.sv",
    "rtl/top/vcp_regs.sv",
    "rtl/top/vcp_remap.sv",
    "rtl/top/vcp_scoreboard.sv",
    "rtl/top/vcp_top_clocks.sv",
    "rtl/top/vcp_vertex_blocks.sv",
    "rtl/top/vcp_vid_banks.sv",
    "rtl/top/vcp_write_queue.sv",
    "rtl/top/vcp_writer.sv",
    "rtl/top/vcp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_sc0",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_sc1",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_sc2",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_sc3",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_sc4",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_sc5",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_sc6",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_sc7",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sc7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcp_top_tb",
    "files": [
      "tb/top/vcp_top_tb_if.sv",
      "tb/top/vcp_top_tb_model.sv",
      "tb/top/vcp_top_tb_agents.sv",
      "tb/top/vcp_top_tb_env.sv",
      "tb/top/vcp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ids",
      "+test=backpressure",
      "+test=windows",
      "+test=resets",
      "+test=cfgreset",
      "+test=ring",
      "+test=lanes",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=closes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/top/vcp_top_tb.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "vcp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vcp_top/settings.tcl",
    "sdc": [
      "constraints/vcp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_cycles_per_triangle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
