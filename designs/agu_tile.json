{
  "top": "agu_tile",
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
    "rtl/agu_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "agu_tile_tb",
    "files": [
      "model/agu_model_pkg.sv",
      "tb/agu_bank_scoreboard.sv",
      "tb/agu_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=contexts +seed=1",
      "+test=staging +seed=1",
      "+test=errors +seed=1",
      "+test=rearm +seed=1",
      "+test=readport +seed=1",
      "+test=reset +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/agu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
