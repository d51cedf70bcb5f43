{
  "top": "crfd16",
  "files": [
    "build/eco2/src/rtl/crfd_lse2.sv",
    "build/eco2/src/rtl/crfd_lane.sv",
    "build/eco2/src/rtl/crfd_posterior.sv",
    "build/eco2/src/rtl/crfd_clock_gate.sv",
    "build/eco2/src/rtl/crfd_bank.sv",
    "build/eco2/src/rtl/crfd_ingress.sv",
    "build/eco2/src/rtl/crfd_column_store.sv",
    "build/eco2/src/rtl/crfd_sequencer.sv",
    "build/eco2/src/rtl/crfd_emission.sv",
    "build/eco2/src/rtl/crfd_traceback.sv",
    "build/eco2/src/rtl/crfd_chain.sv",
    "build/eco2/src/rtl/crfd.sv",
    "build/eco2/src/rtl/crfd16.sv"
  ],
  "inc": [],
  "defines": {
    "CRFD_REVISION": "1"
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
      "build/eco2/src/tb/crfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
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
      "CRFD_TOP": "crfd16",
      "CRFD_REVISION": "1"
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/crfd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crfd16b.mk",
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
