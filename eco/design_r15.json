{
  "top": "meknes_lce",
  "files": [
    "build/r15/rtl/lce_clock_gate.v",
    "build/r15/rtl/lce_sync.v",
    "build/r15/rtl/lce_reset_sync.v",
    "build/r15/rtl/lce_evict_input.v",
    "build/r15/rtl/lce_match_array.v",
    "build/r15/rtl/lce_classifier.v",
    "build/r15/rtl/lce_length_scan.v",
    "build/r15/rtl/lce_packer.v",
    "build/r15/rtl/lce_compressor.v",
    "build/r15/rtl/lce_directory.v",
    "build/r15/rtl/lce_store_ctrl.v",
    "build/r15/rtl/lce_drain.v",
    "build/r15/rtl/lce_sram.v",
    "build/r15/rtl/lce_store.v",
    "build/r15/rtl/lce_fetch.v",
    "build/r15/rtl/lce_return_input.v",
    "build/r15/rtl/lce_header_decode.v",
    "build/r15/rtl/lce_unpacker.v",
    "build/r15/rtl/lce_dict_resolve.v",
    "build/r15/rtl/lce_fill_buffer.v",
    "build/r15/rtl/lce_decompressor.v",
    "build/r15/rtl/lce_regfile.v",
    "build/r15/rtl/lce_ring_node.v",
    "build/r15/rtl/meknes_lce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meknes_lce_tb",
    "files": [
      "build/r15/tb/lce_tb_ring_master.sv",
      "build/r15/tb/meknes_lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=3",
      "+test=latency +seed=3",
      "+test=formats +seed=3",
      "+test=ordering +seed=3",
      "+test=scatter +seed=3",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=3",
      "+test=returns +seed=3",
      "+test=ring +seed=3",
      "+test=backpressure +seed=3",
      "+test=reuse +seed=3",
      "+test=rates +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
