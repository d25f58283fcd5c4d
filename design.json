{
  "top": "gonzalesa_det",
  "files": [
    "rtl/gd_clock_gate.sv",
    "rtl/gd_acs.sv",
    "rtl/gd_sram.sv",
    "rtl/gd_alpha_store.sv",
    "rtl/gd_sync.sv",
    "rtl/gd_apb_slave.sv",
    "rtl/gd_bm_lane.sv",
    "rtl/gd_core_regs.sv",
    "rtl/gd_drain_reader.sv",
    "rtl/gd_llr_unit.sv",
    "rtl/gd_reversal_buffer.sv",
    "rtl/gd_engine.sv",
    "rtl/gd_input_writer.sv",
    "rtl/gd_llr_packer.sv",
    "rtl/gd_neighbor_reader.sv",
    "rtl/gd_output_unit.sv",
    "rtl/gd_reliability_store.sv",
    "rtl/gd_reset_sync.sv",
    "rtl/gd_sample_buffer.sv",
    "rtl/gd_sequencer.sv",
    "rtl/gonzalesa_det.sv"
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
      "tb/gonzalesa_det_tb.sv"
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
      "+test=lownoise"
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
