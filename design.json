{
  "top": "ubedal_cse",
  "files": [
    "rtl/cse_clock_gate.sv",
    "rtl/cse_sync.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_sram_256x128.sv",
    "rtl/cse_sram_256x64.sv",
    "rtl/cse_sram_128x64.sv",
    "rtl/cse_sram_32x46.sv",
    "rtl/cse_shift_queue.sv",
    "rtl/cse_ingest.sv",
    "rtl/cse_capbuf.sv",
    "rtl/cse_corr_lane.sv",
    "rtl/cse_correlator.sv",
    "rtl/cse_peak.sv",
    "rtl/cse_dispatch.sv",
    "rtl/cse_sss_rx.sv",
    "rtl/cse_sss_soft.sv",
    "rtl/cse_butterfly.sv",
    "rtl/cse_fht_regfile.sv",
    "rtl/cse_fht.sv",
    "rtl/cse_result.sv",
    "rtl/cse_ring.sv",
    "rtl/cse_config.sv",
    "rtl/cse_passthrough.sv",
    "rtl/ubedal_cse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ubedal_cse_tb",
    "files": [
      "tb/ubedal_cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate25",
      "+test=short",
      "+test=extreme",
      "+test=fft_reset",
      "+test=ring_reset",
      "+test=cand_stall",
      "+test=resets",
      "+test=reset_tail",
      "+test=cfg2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_32x46",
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
    "figure": "bench_lane_offset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
