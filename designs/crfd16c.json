{
  "top": "crfd16",
  "files": [
    "build/revc/src/rtl/crfd_lse2.sv",
    "build/revc/src/rtl/crfd_lane.sv",
    "build/revc/src/rtl/crfd_gated_register.sv",
    "build/revc/src/rtl/crfd_posterior.sv",
    "build/revc/src/rtl/crfd_clock_gate.sv",
    "build/revc/src/rtl/crfd_bank.sv",
    "build/revc/src/rtl/crfd_ingress.sv",
    "build/revc/src/rtl/crfd_column_store.sv",
    "build/revc/src/rtl/crfd_sequencer.sv",
    "build/revc/src/rtl/crfd_emission.sv",
    "build/revc/src/rtl/crfd_traceback.sv",
    "build/revc/src/rtl/crfd_chain.sv",
    "build/revc/src/rtl/crfd.sv",
    "build/revc/src/rtl/crfd16.sv"
  ],
  "inc": [],
  "defines": {
    "CRFD_REVISION": "2"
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
      "build/revc/src/tb/crfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revc/src/tests/cases"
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
      "CRFD_REVISION": "2"
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/revc/src/model/crfd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crfd16c.mk",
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
