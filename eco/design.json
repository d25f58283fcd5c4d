{
  "top": "gonzalesa_det",
  "files": [
    "build/erasure/rtl/gd_clock_gate.sv",
    "build/erasure/rtl/gd_acs.sv",
    "build/erasure/rtl/gd_sram.sv",
    "build/erasure/rtl/gd_alpha_store.sv",
    "build/erasure/rtl/gd_sync.sv",
    "build/erasure/rtl/gd_apb_slave.sv",
    "build/erasure/rtl/gd_bm_lane.sv",
    "build/erasure/rtl/gd_core_regs.sv",
    "build/erasure/rtl/gd_drain_reader.sv",
    "build/erasure/rtl/gd_llr_unit.sv",
    "build/erasure/rtl/gd_reversal_buffer.sv",
    "build/erasure/rtl/gd_engine.sv",
    "build/erasure/rtl/gd_input_writer.sv",
    "build/erasure/rtl/gd_llr_packer.sv",
    "build/erasure/rtl/gd_neighbor_reader.sv",
    "build/erasure/rtl/gd_output_unit.sv",
    "build/erasure/rtl/gd_reliability_store.sv",
    "build/erasure/rtl/gd_reset_sync.sv",
    "build/erasure/rtl/gd_sample_buffer.sv",
    "build/erasure/rtl/gd_sequencer.sv",
    "build/erasure/rtl/gonzalesa_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gonzalesa_det_tb",
    "files": [
      "build/erasure/tb/gonzalesa_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=lazy_ready",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=saturate",
      "+test=lownoise",
      "+test=erasure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gonzalesa_det_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
