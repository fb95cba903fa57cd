{
  "top": "agu_group",
  "files": [
    "rtl/agu_clock_gate.sv",
    "rtl/agu_sram_256x64.sv",
    "rtl/agu_sram_128x64.sv",
    "rtl/agu_sram_64x256.sv",
    "rtl/agu_skid.sv",
    "rtl/agu_landing.sv",
    "rtl/agu_desc_table.sv",
    "rtl/agu_tile_ingress.sv",
    "rtl/agu_stream_select.sv",
    "rtl/agu_window_map.sv",
    "rtl/agu_sequencer.sv",
    "rtl/agu_context_match.sv",
    "rtl/agu_staging.sv",
    "rtl/agu_context_walk.sv",
    "rtl/agu_address.sv",
    "rtl/agu_crossbar.sv",
    "rtl/agu_tile_regs.sv",
    "rtl/agu_tile.sv",
    "rtl/agu_reset_sync.sv",
    "rtl/agu_reset_sample.sv",
    "rtl/agu_clock_div.sv",
    "rtl/agu_ingress_port.sv",
    "rtl/agu_column_station.sv",
    "rtl/agu_sync_merge.sv",
    "rtl/agu_axi_slave.sv",
    "rtl/agu_bridge_cfg.sv",
    "rtl/agu_bridge_core.sv",
    "rtl/agu_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "agu_group_tb",
    "files": [
      "model/agu_model_pkg.sv",
      "tb/agu_bank_scoreboard.sv",
      "tb/agu_axi_master.sv",
      "tb/agu_group_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=start4",
      "+test=reuse",
      "+test=stalls",
      "+test=cfgreset",
      "+test=corereset",
      "+test=sync",
      "+test=errors",
      "+test=config",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=tiles"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "agu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow_group.mk",
    "sdc": [
      "constraints/agu_group_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
