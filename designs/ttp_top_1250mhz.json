{
  "top": "ttp_top",
  "files": [
    "rtl/ttp_pkg.sv",
    "rtl/ttp_clock_gate.sv",
    "rtl/ttp_reset_sync.sv",
    "rtl/ttp_sram_256x64.sv",
    "rtl/ttp_sram_128x64.sv",
    "rtl/ttp_tile_table.sv",
    "rtl/ttp_tile_lookup.sv",
    "rtl/ttp_tile_sum.sv",
    "rtl/ttp_tile.sv",
    "rtl/ttp_feeder.sv",
    "rtl/ttp_collect.sv",
    "rtl/ttp_hodo_buffer.sv",
    "rtl/ttp_gate.sv",
    "rtl/ttp_int8.sv",
    "rtl/ttp_perceptron.sv",
    "rtl/ttp_decision.sv",
    "rtl/ttp_classifier.sv",
    "rtl/ttp_history_column.sv",
    "rtl/ttp_history.sv",
    "rtl/ttp_accept.sv",
    "rtl/ttp_readout_buffer.sv",
    "rtl/ttp_readout.sv",
    "rtl/ttp_config_decode.sv",
    "rtl/ttp_axi_slave.sv",
    "rtl/ttp_config_counter.sv",
    "rtl/ttp_config.sv",
    "rtl/ttp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttp_tb",
    "files": [
      "tb/ttp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config +seed=2",
      "+test=framing +seed=3",
      "+test=readout +seed=4",
      "+test=hodoscope +seed=5",
      "+test=live_writes +seed=6",
      "+test=incomplete_bin +seed=7",
      "+test=core_reset +seed=8",
      "+test=axi_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=saturation +seed=11",
      "+test=slots +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ttp_model.py",
  "macros": [
    "ttp_tile",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ttp_top_1250mhz_func.sdc",
      "constraints/ttp_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
