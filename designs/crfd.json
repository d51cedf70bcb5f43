{
  "top": "crfd",
  "files": [
    "rtl/crfd_lse2.sv",
    "rtl/crfd_lane.sv",
    "rtl/crfd_posterior.sv",
    "rtl/crfd_clock_gate.sv",
    "rtl/crfd_bank.sv",
    "rtl/crfd_ingress.sv",
    "rtl/crfd_column_store.sv",
    "rtl/crfd_sequencer.sv",
    "rtl/crfd_emission.sv",
    "rtl/crfd_traceback.sv",
    "rtl/crfd_chain.sv",
    "rtl/crfd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crfd_tb",
    "files": [
      "tb/crfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +upstream_frame=108",
      "+test=lengths",
      "+test=backpressure",
      "+test=chain_reset",
      "+test=reset_transfer",
      "+test=errors",
      "+test=status",
      "+test=saturation",
      "+test=ties",
      "+test=random",
      "+test=random +seed=2",
      "+test=workload +order=beat +upstream_frame=108"
    ],
    "defines": {
      "CRFD_TOP": "crfd"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/crfd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/crfd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_timestep",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
