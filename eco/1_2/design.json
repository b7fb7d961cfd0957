{
  "top": "tiber_kem",
  "files": [
    "build/eco_1_2/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tiber_kem_tb",
    "files": [
      "build/eco_1_2/src/tb/kem_tb_pkg.sv",
      "build/eco_1_2/src/tb/tiber_kem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=tamper",
      "+test=padding",
      "+test=range",
      "+test=framing",
      "+test=ports",
      "+test=resets",
      "+test=phases",
      "+test=csr",
      "+test=irq",
      "+test=irq_wait"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_1_2/src/model/hqc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decap_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HQC specification",
      "An Efficient Hardware Design for Fast Implementation of HQC"
    ]
  }
}
