{
  "top": "crfd16d",
  "files": [
    "build/revd/src/rtl/crfd_lse2.sv",
    "build/revd/src/rtl/crfd_lane.sv",
    "build/revd/src/rtl/crfd_gated_register.sv",
    "build/revd/src/rtl/crfd_posterior.sv",
    "build/revd/src/rtl/crfd_clock_gate.sv",
    "build/revd/src/rtl/crfd_bank.sv",
    "build/revd/src/rtl/crfd_ingress.sv",
    "build/revd/src/rtl/crfd_column_store.sv",
    "build/revd/src/rtl/crfd_sequencer.sv",
    "build/revd/src/rtl/crfd_emission.sv",
    "build/revd/src/rtl/crfd_traceback.sv",
    "build/revd/src/rtl/crfd_chain.sv",
    "build/revd/src/rtl/crfd.sv",
    "build/revd/src/rtl/crfd16d.sv"
  ],
  "inc": [],
  "defines": {
    "CRFD_REVISION": "3"
  },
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
      "build/revd/src/tb/crfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revd/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +upstream_frame=60",
      "+test=lengths",
      "+test=backpressure",
      "+test=chain_reset",
      "+test=reset_transfer",
      "+test=errors",
      "+test=status",
      "+test=saturation",
      "+test=ties",
      "+test=random",
      "+test=discards",
      "+test=workload +order=beat +upstream_frame=60"
    ],
    "defines": {
      "CRFD_TOP": "crfd16d",
      "CRFD_REVISION": "3"
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/revd/src/model/crfd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crfd16d.mk",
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
