{
  "top": "rigaudon_lta",
  "files": [
    "rtl/lta_pkg.sv",
    "rtl/lta_clock_gate.sv",
    "rtl/lta_reset_sync.sv",
    "rtl/lta_clock_divider.sv",
    "rtl/lta_bank_ram.sv",
    "rtl/lta_lane.sv",
    "rtl/lta_control.sv",
    "rtl/lta_drain.sv",
    "rtl/lta_normalizer.sv",
    "rtl/lta_record_out.sv",
    "rtl/lta_counters.sv",
    "rtl/lta_csr.sv",
    "rtl/rigaudon_lta.sv"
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
      "tb/models/fakeregfile_128x64.sv",
      "tb/rigaudon_lta_tb.sv"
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lta_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
