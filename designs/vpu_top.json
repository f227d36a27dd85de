{
  "top": "vpu_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpu_top_tb",
    "files": [
      "model/vpu_arith_pkg.sv",
      "model/vpu_model_pkg.sv",
      "tb/vpu_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=loads_stores",
      "+test=scales",
      "+test=banks",
      "+test=illegal",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_transfer",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "vpu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpu_top/config.mk",
    "sdc": [
      "flow/sdc/vpu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fp8_macs_per_lane_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
