{
  "top": "ttp_tile",
  "files": [
    "rtl/ttp_pkg.sv",
    "rtl/ttp_clock_gate.sv",
    "rtl/ttp_tile_table.sv",
    "rtl/ttp_tile_lookup.sv",
    "rtl/ttp_tile_sum.sv",
    "rtl/ttp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ttp_tb",
    "files": [
      "rtl/ttp_reset_sync.sv",
      "rtl/ttp_sram_256x64.sv",
      "rtl/ttp_sram_128x64.sv",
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
      "rtl/ttp_top.sv",
      "rtl/models/fakeram_256x64.v",
      "rtl/models/fakeram7_128x64.v",
      "tb/ttp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ttp_tile_1250mhz_func.sdc",
      "constraints/ttp_tile_shift.sdc"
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
