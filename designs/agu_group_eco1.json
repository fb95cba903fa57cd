{
  "top": "agu_group",
  "files": [
    "build/agu_group_eco1/src/rtl/agu_sram_256x64.sv",
    "build/agu_group_eco1/src/rtl/agu_sram_128x64.sv",
    "build/agu_group_eco1/src/rtl/agu_sram_64x256.sv",
    "build/agu_group_eco1/src/rtl/agu_skid.sv",
    "build/agu_group_eco1/src/rtl/agu_landing.sv",
    "build/agu_group_eco1/src/rtl/agu_desc_table.sv",
    "build/agu_group_eco1/src/rtl/agu_tile_ingress.sv",
    "build/agu_group_eco1/src/rtl/agu_stream_select.sv",
    "build/agu_group_eco1/src/rtl/agu_window_map.sv",
    "build/agu_group_eco1/src/rtl/agu_sequencer.sv",
    "build/agu_group_eco1/src/rtl/agu_context_match.sv",
    "build/agu_group_eco1/src/rtl/agu_staging.sv",
    "build/agu_group_eco1/src/rtl/agu_context_walk.sv",
    "build/agu_group_eco1/src/rtl/agu_address.sv",
    "build/agu_group_eco1/src/rtl/agu_crossbar.sv",
    "build/agu_group_eco1/src/rtl/agu_tile_regs.sv",
    "build/agu_group_eco1/src/rtl/agu_tile.sv",
    "build/agu_group_eco1/src/rtl/agu_reset_sync.sv",
    "build/agu_group_eco1/src/rtl/agu_clock_div.sv",
    "build/agu_group_eco1/src/rtl/agu_ingress_port.sv",
    "build/agu_group_eco1/src/rtl/agu_column_station.sv",
    "build/agu_group_eco1/src/rtl/agu_sync_merge.sv",
    "build/agu_group_eco1/src/rtl/agu_axi_slave.sv",
    "build/agu_group_eco1/src/rtl/agu_bridge_cfg.sv",
    "build/agu_group_eco1/src/rtl/agu_bridge_core.sv",
    "build/agu_group_eco1/src/rtl/agu_group.sv"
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
      "build/agu_group_eco1/src/model/agu_model_pkg.sv",
      "build/agu_group_eco1/src/tb/agu_bank_scoreboard.sv",
      "build/agu_group_eco1/src/tb/agu_axi_master.sv",
      "build/agu_group_eco1/src/tb/agu_group_tb.sv"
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
  "model": "build/agu_group_eco1/src/model/agu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "agu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/eco.mk",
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
