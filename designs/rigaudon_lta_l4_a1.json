{
  "top": "rigaudon_lta_l4",
  "files": [
    "build/l4a1/source/rtl/lta_pkg.sv",
    "build/l4a1/source/rtl/lta_clock_gate.sv",
    "build/l4a1/source/rtl/lta_reset_sync.sv",
    "build/l4a1/source/rtl/lta_clock_divider.sv",
    "build/l4a1/source/rtl/lta_bank_ram.sv",
    "build/l4a1/source/rtl/lta_lane.sv",
    "build/l4a1/source/rtl/lta_control.sv",
    "build/l4a1/source/rtl/lta_drain.sv",
    "build/l4a1/source/rtl/lta_normalizer.sv",
    "build/l4a1/source/rtl/lta_record_out.sv",
    "build/l4a1/source/rtl/lta_counters.sv",
    "build/l4a1/source/rtl/lta_csr.sv",
    "build/l4a1/source/rtl/rigaudon_lta.sv",
    "build/l4a1/source/rtl/rigaudon_lta_l4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rigaudon_lta_tb",
    "files": [
      "build/l4a1/source/tb/models/fakeregfile_128x64.sv",
      "build/l4a1/source/tb/rigaudon_lta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tvalid_wait",
      "+test=backpressure",
      "+test=autocorrelation",
      "+test=empty_integration",
      "+test=counters",
      "+test=disabled_lane",
      "+test=held_lane_enable",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "LTA_TOP": "rigaudon_lta_l4",
      "LTA_LANES": "4"
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/l4a1/source/model/lta_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l4a1/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
