{
  "top": "promontory",
  "files": [
    "rtl/promontory_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sample_input.sv",
    "rtl/lane_delay.sv",
    "rtl/circular_delay.sv",
    "rtl/golay_level.sv",
    "rtl/correlation_round.sv",
    "rtl/response_accumulator.sv",
    "rtl/response_control.sv",
    "rtl/correlator_tile.sv",
    "rtl/synchronizer.sv",
    "rtl/chain_sram.sv",
    "rtl/log2_linear.sv",
    "rtl/square_products.sv",
    "rtl/sector_update.sv",
    "rtl/statistics_engine.sv",
    "rtl/lane_accumulate.sv",
    "rtl/response_store.sv",
    "rtl/sram_arbiter.sv",
    "rtl/chain_unit.sv",
    "rtl/field_control.sv",
    "rtl/scan_sequencer.sv",
    "rtl/candidate_sorter.sv",
    "rtl/result_stream.sv",
    "rtl/engine_control.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_handshake.sv",
    "rtl/register_file.sv",
    "rtl/host_interface.sv",
    "rtl/promontory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "promontory_tb",
    "files": [
      "tb/golay_reference_pkg.sv",
      "tb/promontory_bench_pkg.sv",
      "tb/ahb_lite_master.sv",
      "tb/result_sink.sv",
      "tb/promontory_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=gaps",
      "+test=fields",
      "+test=resets",
      "+test=resets +domain=fabric",
      "+test=ahb",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/promontory_model.py",
  "macros": [
    "fakeram_256x128",
    "correlator_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/promontory/setup.tcl",
    "sdc": [
      "constraints/promontory.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
