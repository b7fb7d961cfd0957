{
  "top": "tiber_kem",
  "files": [
    "rtl/*.sv"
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
      "tb/kem_tb_pkg.sv",
      "tb/tiber_kem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+7",
      "+test=errors +verilator+rand+reset+2 +verilator+seed+86",
      "+test=tamper +verilator+rand+reset+2 +verilator+seed+138",
      "+test=padding +verilator+rand+reset+2 +verilator+seed+155",
      "+test=range +verilator+rand+reset+2 +verilator+seed+176",
      "+test=framing +verilator+rand+reset+2 +verilator+seed+239",
      "+test=ports +verilator+rand+reset+2 +verilator+seed+264",
      "+test=resets +verilator+rand+reset+1",
      "+test=phases +verilator+rand+reset+1",
      "+test=csr +verilator+rand+reset+2 +verilator+seed+265",
      "+test=irq +verilator+rand+reset+2 +verilator+seed+266",
      "+test=irq_wait +verilator+rand+reset+2 +verilator+seed+269"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hqc_model.py",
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
